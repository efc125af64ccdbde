# BACK END
# Included after the Makefile's placement stages, whose stamp and stage macros it reuses. Each stage below
# reads the previous database and writes its own.
.PHONY: stitch cts route eco final gds picture handoff signoff clock-report

define backend_stage
$(BUILD)/stamps/$(1): $(2) flow/$(3).tcl flow/common.tcl constraints/func.sdc
	$$(stamp)

$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(STAGE_ENV) $(4) INPUT=$(2) OUTPUT=$$@ /usr/bin/time -f 'Elapsed %e s, peak %M kB' \
		$(OPENROAD) flow/$(3).tcl 2>&1 | tee $(BUILD)/logs/$(1).log; exit $$$${PIPESTATUS[0]}
endef

$(eval $(call backend_stage,4_1_stitch,$(BUILD)/3_4_detail.odb,stitch))
$(eval $(call backend_stage,4_2_cts,$(BUILD)/4_1_stitch.odb,cts))
$(eval $(call backend_stage,5_1_grt,$(BUILD)/4_2_cts.odb,route,STEP=global))
$(eval $(call backend_stage,5_2_route,$(BUILD)/5_1_grt.odb,route,STEP=detail))
$(eval $(call backend_stage,5_3_eco,$(BUILD)/5_2_route.odb,eco))
$(eval $(call backend_stage,6_final,$(BUILD)/5_3_eco.odb,finish))
$(BUILD)/stamps/5_3_eco: flow/eco_route.tcl
$(BUILD)/stamps/4_2_cts: flow/scan_order.tcl

stitch: $(BUILD)/4_1_stitch.odb
cts: $(BUILD)/4_2_cts.odb $(BUILD)/reports/clock_4_2_cts.txt
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb

# CLOCK REPORT
# Skew and insertion delay at the port registers and across the lanes, at both corners.
$(BUILD)/reports/clock_%.txt: $(BUILD)/%.odb scripts/clock_report.tcl
	$(STAGE_ENV) INPUT=$< REPORT=$@ $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/logs/clock_$*.log; \
		exit $${PIPESTATUS[0]}

clock-report: $(BUILD)/reports/clock_6_final.txt

# GDS
# The KLayout technology file names its LEFs relative to the DEF's folder, so it is written next to the DEF.
# All three Vt libraries are merged, since repair uses each of them. The fake SRAMs have no layout.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb ;

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD)

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=pavia_efe -rd in_def=$< -rd in_files="$(CELL_GDS)" \
		-rd seal_file= -rd out_file=$(BUILD)/6_final_partial.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/6_gds.log; exit $${PIPESTATUS[0]}
	mv $(BUILD)/6_final_partial.gds $@

gds: $(BUILD)/6_final.gds $(BUILD)/reports/layout.png

$(BUILD)/reports/layout.png: $(BUILD)/6_final.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@

# FLOORPLAN PICTURE
# Macros, lane bands, units and pin edges of the final database, without wires, for the README.
$(BUILD)/reports/floorplan.png: $(BUILD)/6_final.odb scripts/floorplan_boxes.tcl scripts/floorplan_picture.py
	$(STAGE_ENV) INPUT=$< BOXES=$(BUILD)/reports/floorplan_boxes.txt $(OPENROAD) scripts/floorplan_boxes.tcl 2>&1 | \
		tee $(BUILD)/logs/floorplan_picture.log; exit $${PIPESTATUS[0]}
	$(PYTHON_EXE) scripts/floorplan_picture.py $(BUILD)/reports/floorplan_boxes.txt $@

picture: $(BUILD)/reports/floorplan.png

# HAND-OFF VIEWS
# Each corner's timing models and SPEF come from a session with that corner alone loaded, because with several
# loaded the fast view takes the slow clock-to-output. The session writes the SPEF, write_timing_model's skeleton
# and the block's own arcs (flow/handoff.tcl, flow/handoff_arcs.tcl); scripts/handoff/liberty_pair.py then writes
# the early model (hold, read_liberty -min) and the late model (setup, read_liberty -max).
HANDOFF := build/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODEL_SOURCES := flow/handoff.tcl flow/handoff_arcs.tcl scripts/handoff/liberty_pair.py scripts/readback/views.py

$(BUILD)/views_source.sdc: constraints/func.sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/pavia_efe_%_late.lib: $(BUILD)/6_final.odb $(BUILD)/views_source.sdc $(HANDOFF_MODEL_SOURCES)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(STAGE_ENV) INPUT=$< CORNER=$* HANDOFF=$(HANDOFF) WORK=$(HANDOFF_WORK) VIEWS_SDC=$(BUILD)/views_source.sdc \
		$(OPENROAD) flow/handoff.tcl 2>&1 | tee $(BUILD)/logs/handoff_$*.log; exit $${PIPESTATUS[0]}
	@def=$$(sha256sum $(BUILD)/6_final.def | cut -c1-64); commit=$$(git rev-parse --short=12 HEAD); \
	if git status --porcelain -- flow scripts constraints | grep -q .; then commit="$$commit with uncommitted changes"; fi; \
	libraries="with this corner's kit libraries,"; \
	views="the parasitics of pavia_efe_$*.spef and the constraints of views.sdc."; \
	python3 scripts/handoff/liberty_pair.py write --skeleton $(HANDOFF_WORK)/pavia_efe_$*.skeleton.lib \
		--arcs $(HANDOFF_WORK)/pavia_efe_$*.arcs.tsv --early $(HANDOFF)/pavia_efe_$*_early.lib --late $@ \
		--source "Timing model of pavia_efe at the $* corner, from the final database (6_final.def SHA-256\n$$def) at commit $$commit, $$libraries\n$$views"

$(HANDOFF)/pavia_efe_%_early.lib: $(HANDOFF)/pavia_efe_%_late.lib ;
$(HANDOFF)/pavia_efe_%.spef: $(HANDOFF)/pavia_efe_%_late.lib ;
$(HANDOFF)/pavia_efe.lef: $(HANDOFF)/pavia_efe_SS_late.lib ;

$(HANDOFF)/pavia_efe.gds: $(BUILD)/6_final.gds
	cp $< $@

$(HANDOFF)/pavia_efe.v: $(BUILD)/6_final.v
	cp $< $@

# The constraints go out as the timer holds them on the final database, with every corner loaded, so that they
# load without the sign-off install and keep each port delay's reference register.
define handoff_sdc
$(HANDOFF)/$(1).sdc: $(2) $(BUILD)/6_final.odb flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF)
	$(STAGE_ENV) INPUT=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef SOURCE=$(2) OUTPUT=$$@ $(OPENROAD) \
		flow/handoff_sdc.tcl 2>&1 | tee $(BUILD)/logs/handoff_$(1)_sdc.log; exit $$$${PIPESTATUS[0]}
endef
$(eval $(call handoff_sdc,func,constraints/func.sdc))
$(eval $(call handoff_sdc,shift,constraints/shift.sdc))
$(eval $(call handoff_sdc,views,$(BUILD)/views_source.sdc))

handoff: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/pavia_efe_$(corner)_late.lib \
	$(HANDOFF)/pavia_efe_$(corner)_early.lib $(HANDOFF)/pavia_efe_$(corner).spef) \
	$(HANDOFF)/pavia_efe.lef $(HANDOFF)/pavia_efe.gds $(HANDOFF)/pavia_efe.v $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc \
	$(HANDOFF)/views.sdc

# SIGN-OFF
# Every stage from synthesis to GDS, the project's own checks on the routed database, and the whole sign-off
# run. Both parts run whatever the other gives, and either one failing fails the target. It takes hours and
# runs outside CI. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: $(BUILD)/6_final.gds $(BUILD)/synth.v $(BUILD)/reports/clock_6_final.txt
	status=0; $(MAKE) -k checks || status=1; \
	signoff run signoff/pavia_efe.toml --out build/signoff_full $(SIGNOFF_ARGS) || status=1; exit $$status
