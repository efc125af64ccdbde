# PLANTED ECO CASE
# A copy of the ECO stage's routed database with one new cell put flush against a routed pin, then routed by the
# ECO stage's recovering detailed route. It shows the recovery and its run time, and runs outside CI.
ECO_CASE := build/eco_case

$(ECO_CASE)/planted.odb: $(BUILD)/5_3_eco.odb scripts/eco_case/plant.tcl flow/common.tcl
	@mkdir -p $(ECO_CASE)
	$(STAGE_ENV) INPUT=$< OUTPUT=$@ /usr/bin/time -f 'Elapsed %e s, peak %M kB' $(OPENROAD) scripts/eco_case/plant.tcl 2>&1 | \
		tee $(ECO_CASE)/plant.log; exit $${PIPESTATUS[0]}

$(ECO_CASE)/routed.odb: $(ECO_CASE)/planted.odb scripts/eco_case/route.tcl flow/eco_route.tcl
	$(STAGE_ENV) INPUT=$< OUTPUT=$@ REPORTS=$(ECO_CASE) /usr/bin/time -f 'Elapsed %e s, peak %M kB' \
		$(OPENROAD) scripts/eco_case/route.tcl 2>&1 | tee $(ECO_CASE)/route.log; exit $${PIPESTATUS[0]}

eco-case: $(ECO_CASE)/routed.odb

# RECOVERY CASE
# Forty new cells without a free site beside them, each flush against a scan flop's routed D pin in the densest
# lane slice, so that the first incremental pass is expected to need the recovery passes.
ECO_RECOVERY := build/eco_case_recovery

$(ECO_RECOVERY)/planted.odb: $(BUILD)/5_3_eco.odb scripts/eco_case/plant.tcl flow/common.tcl
	@mkdir -p $(ECO_RECOVERY)
	$(STAGE_ENV) INPUT=$< OUTPUT=$@ PLANT_COUNT=40 /usr/bin/time -f 'Elapsed %e s, peak %M kB' \
		$(OPENROAD) scripts/eco_case/plant.tcl 2>&1 | tee $(ECO_RECOVERY)/plant.log; exit $${PIPESTATUS[0]}

$(ECO_RECOVERY)/routed.odb: $(ECO_RECOVERY)/planted.odb scripts/eco_case/route.tcl flow/eco_route.tcl
	$(STAGE_ENV) INPUT=$< OUTPUT=$@ REPORTS=$(ECO_RECOVERY) /usr/bin/time -f 'Elapsed %e s, peak %M kB' \
		$(OPENROAD) scripts/eco_case/route.tcl 2>&1 | tee $(ECO_RECOVERY)/route.log; exit $${PIPESTATUS[0]}

eco-case-recovery: $(ECO_RECOVERY)/routed.odb

# ECO ROUND CASE
# The ECO stage's hold repair on the routed database at a 12 ps margin, legalized without free sites beside the
# new cells (scripts/eco_case/plant_round.tcl), then routed by the same recovering route.
ECO_ROUND := build/eco_case_round

$(ECO_ROUND)/planted.odb: $(BUILD)/5_2_route.odb scripts/eco_case/plant_round.tcl flow/common.tcl
	@mkdir -p $(ECO_ROUND)
	$(STAGE_ENV) INPUT=$< OUTPUT=$@ /usr/bin/time -f 'Elapsed %e s, peak %M kB' \
		$(OPENROAD) scripts/eco_case/plant_round.tcl 2>&1 | tee $(ECO_ROUND)/plant.log; exit $${PIPESTATUS[0]}

$(ECO_ROUND)/routed.odb: $(ECO_ROUND)/planted.odb scripts/eco_case/route.tcl flow/eco_route.tcl
	$(STAGE_ENV) INPUT=$< OUTPUT=$@ REPORTS=$(ECO_ROUND) /usr/bin/time -f 'Elapsed %e s, peak %M kB' \
		$(OPENROAD) scripts/eco_case/route.tcl 2>&1 | tee $(ECO_ROUND)/route.log; exit $${PIPESTATUS[0]}

eco-case-round: $(ECO_ROUND)/routed.odb

# BLOCKED PIN CASE
# A routed D pin under an M1 obstruction, its net without wires (scripts/eco_case/plant_blocked.tcl): a pin that
# no pass can reach, to show each step of the recovery and how the stage ends.
ECO_BLOCKED := build/eco_case_blocked

$(ECO_BLOCKED)/planted.odb: $(BUILD)/5_3_eco.odb scripts/eco_case/plant_blocked.tcl flow/common.tcl
	@mkdir -p $(ECO_BLOCKED)
	$(STAGE_ENV) INPUT=$< OUTPUT=$@ $(OPENROAD) scripts/eco_case/plant_blocked.tcl 2>&1 | tee $(ECO_BLOCKED)/plant.log; \
		exit $${PIPESTATUS[0]}

$(ECO_BLOCKED)/routed.odb: $(ECO_BLOCKED)/planted.odb scripts/eco_case/route.tcl flow/eco_route.tcl
	$(STAGE_ENV) INPUT=$< OUTPUT=$@ REPORTS=$(ECO_BLOCKED) /usr/bin/time -f 'Elapsed %e s, peak %M kB' \
		$(OPENROAD) scripts/eco_case/route.tcl 2>&1 | tee $(ECO_BLOCKED)/route.log; exit $${PIPESTATUS[0]}

eco-case-blocked: $(ECO_BLOCKED)/routed.odb
.PHONY: eco-case eco-case-recovery eco-case-round eco-case-blocked
