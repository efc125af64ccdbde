SHELL := /bin/bash
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD ?= build/flow

FORCE:
.PHONY: all synth floorplan place report flow-checks check-floorplan check-cases ci-flow signoff-early clean-flow
all: place

# Stamps carry a hash of each stage's inputs, so a stage reruns when an input's content changes, not its date.
define stamp
	@mkdir -p $(dir $@)
	@sha1sum $^ | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
# The platform resets DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin, and
# synthesis maps to LVT alone so that SLVT is spent only where repair needs it.
SYNTH_WORK := $(abspath build/synth)
SYNTH_RESULTS := $(SYNTH_WORK)/results/asap7/pavia_efe/base
NETLIST := $(SYNTH_RESULTS)/1_2_yosys.v
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	WORK_HOME=$(SYNTH_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'

# Only the file list of design.json counts, not its other keys.
$(BUILD)/stamps/design_files: FORCE
	@mkdir -p $(dir $@)
	@echo $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/stamps/synth: $(BUILD)/stamps/design_files $(RTL_FILES) flow/config.mk flow/synth.tcl
	$(stamp)

# The commit and any uncommitted RTL that a netlist came from are kept beside the runs' databases.
$(NETLIST): $(BUILD)/stamps/synth
	rm -rf $(SYNTH_RESULTS) $(SYNTH_WORK)/logs $(SYNTH_WORK)/reports $(SYNTH_WORK)/objects
	{ git log -1 --format='%h %ad %s' --date=iso; git status --short -- $(RTL_FILES) $(DESIGN_JSON); } > $(BUILD)/synth_source.txt
	$(ORFS) $(NETLIST)

# A copy under a fixed name serves signoff's files.synth.
$(BUILD)/synth.v: $(NETLIST)
	cp $< $@

synth: $(BUILD)/synth.v

# PHYSICAL STAGES
# Each stage reads the previous database and writes its own under $(BUILD).
OPENROAD := openroad -exit -no_init -threads $(THREADS)
STAGE_ENV = FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) NETLIST=$(NETLIST) THREADS=$(THREADS)

define physical_stage
$(BUILD)/stamps/$(1): $(2) flow/$(3).tcl flow/common.tcl constraints/func.sdc
	$$(stamp)

$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(STAGE_ENV) INPUT=$(2) OUTPUT=$$@ $(OPENROAD) flow/$(3).tcl 2>&1 | tee $(BUILD)/logs/$(1).log; exit $$$${PIPESTATUS[0]}
endef

$(eval $(call physical_stage,2_1_floorplan,$(NETLIST),floorplan))
$(eval $(call physical_stage,2_2_macros,$(BUILD)/2_1_floorplan.odb,macros))
$(eval $(call physical_stage,2_3_rows,$(BUILD)/2_2_macros.odb,rows))
$(eval $(call physical_stage,2_4_pins,$(BUILD)/2_3_rows.odb,pins))
$(eval $(call physical_stage,2_5_pdn,$(BUILD)/2_4_pins.odb,pdn))
$(eval $(call physical_stage,2_6_scan,$(BUILD)/2_5_pdn.odb,scan))
$(eval $(call physical_stage,3_1_slices,$(BUILD)/2_6_scan.odb,slices))
$(eval $(call physical_stage,3_2_place,$(BUILD)/3_1_slices.odb,place))
$(eval $(call physical_stage,3_3_repair,$(BUILD)/3_2_place.odb,repair))
$(eval $(call physical_stage,3_4_detail,$(BUILD)/3_3_repair.odb,detail))

floorplan: $(BUILD)/2_6_scan.odb
place: $(BUILD)/3_4_detail.odb $(BUILD)/synth.v

# PLACED REPORTS
# Timing, slack by unit, congestion from a global route, and a small picture.
report: $(BUILD)/3_4_detail.odb
	@mkdir -p $(BUILD)/reports
	$(STAGE_ENV) INPUT=$< $(OPENROAD) flow/report.tcl 2>&1 | tee $(BUILD)/logs/report.log; exit $${PIPESTATUS[0]}
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/reports/boxes.txt $(BUILD)/reports/placement.png

# CHECKS
# flow/checks.tcl holds the constraints, macros and supplies of a placed database, and scripts/check_floorplan.tcl
# holds it to the floorplan and scan targets. Both read the legalized placement, since keep-outs mean little
# before it.
CHECK_STAGE ?= 3_4_detail
CHECK_DB := $(BUILD)/$(CHECK_STAGE).odb

flow-checks: $(CHECK_DB)
	$(STAGE_ENV) INPUT=$< $(OPENROAD) flow/checks.tcl

check-floorplan: $(CHECK_DB)
	$(STAGE_ENV) INPUT=$< $(OPENROAD) scripts/check_floorplan.tcl

# Each bad input under tests/cases/flow, named SCRIPT-CHECK or SCRIPT-CHECK-DETAIL, must make that check fail.
# The cases are independent: make -j 4 THREADS=2 check-cases.
CASES := $(wildcard tests/cases/flow/*)
CASE_RESULTS := $(patsubst tests/cases/flow/%,$(BUILD)/cases/%.failed,$(CASES))

check-cases: $(CASE_RESULTS)

$(BUILD)/cases/%.failed: tests/cases/flow/% $(CHECK_DB) flow/checks.tcl scripts/check_floorplan.tcl
	@mkdir -p $(dir $@)
	@name=$(basename $*); check=$${name#*-}; check=$${check%%-*}; \
	script=$$([[ $$name == checks-* ]] && echo flow/checks.tcl || echo scripts/check_floorplan.tcl); \
	input=$$([[ $* == *.sdc ]] && echo SDC || echo CASE); \
	$(STAGE_ENV) INPUT=$(CHECK_DB) env $$input=$< $(OPENROAD) $$script > $@.log 2>&1; \
	if grep -q "^FAIL $$check:" $@.log; then grep "^FAIL $$check:" $@.log > $@; \
	else echo "$<: check $$check did not fail"; exit 1; fi

# CI runs the flow through placement and its checks, about 10 minutes at 8 threads from a clean build. The
# bad-input cases of check-cases take another 3 to 4 minutes and run apart from it.
ci-flow: place
	$(MAKE) flow-checks check-floorplan signoff-early

signoff-early: $(CHECK_DB)
	signoff run signoff/pavia_efe.toml --early $< --out build/signoff_early

# MODEL, BENCH AND CI
include tests/verify.mk

# BACK END AND PROJECT CHECKS
include flow/backend.mk
include scripts/checks.mk
include scripts/readback_views.mk
include scripts/readback_liberty.mk
include scripts/readback_sdc.mk
include scripts/eco_case.mk
include scripts/analysis/analysis.mk

# HAND-OFF READ-BACK
# Every view read back by a tool, and their bad inputs. readback-liberty fails on the models' early
# clock-to-output, which write_timing_model takes from the late arc.
.PHONY: readback readback-bad
readback: readback-views readback-liberty readback-sdc
readback-bad: readback-views-bad readback-liberty-bad readback-sdc-bad

clean-flow:
	rm -rf $(BUILD) $(SYNTH_WORK)
