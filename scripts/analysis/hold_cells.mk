# HOLD CELLS
# Count and class of the hold cells of a final database, with the unit, kind of path and stage of each
# functional one, timed at FF on the database's own SPEF. The database is never built here: a missing one
# fails. HOLD_CELLS_STAGES= leaves out the comparison with the stage databases.
HOLD_CELLS_ODB ?= $(BUILD)/6_final.odb
HOLD_CELLS_SPEF ?= $(basename $(HOLD_CELLS_ODB)).spef
HOLD_CELLS_STAGES ?= $(foreach stage,4_2_cts 5_1_grt 5_2_route 5_3_eco,$(dir $(HOLD_CELLS_ODB))$(stage).odb)
HOLD_CELLS_DIR ?= build/analysis/hold_cells
HOLD_CELLS_TIMEOUT ?= 2400
HOLD_CELLS_RUN = $(STAGE_ENV) timeout $(HOLD_CELLS_TIMEOUT) $(OPENROAD) scripts/analysis/hold_cells.tcl

.PHONY: hold-cells hold-cells-bad hold-cells-force

hold-cells:
	@mkdir -p $(HOLD_CELLS_DIR)
	@INPUT=$(HOLD_CELLS_ODB) SPEF=$(HOLD_CELLS_SPEF) STAGES="$(HOLD_CELLS_STAGES)" REPORT=$(HOLD_CELLS_DIR)/hold_cells.txt \
	  $(HOLD_CELLS_RUN) > $(HOLD_CELLS_DIR)/hold_cells.log 2>&1; \
	status=$$?; awk '/^Hold cells classified/ { shown = 1 } shown || /^FAIL/' $(HOLD_CELLS_DIR)/hold_cells.log; \
	if [ $$status -eq 124 ]; then echo "FAIL hold-cells: time-out"; exit 1; fi; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(HOLD_CELLS_DIR)/hold_cells.log; then \
	  echo "FAIL hold-cells: exit $$status, log in $(HOLD_CELLS_DIR)/hold_cells.log"; exit 1; fi

# BAD INPUTS
# Each netlist under tests/cases/analysis/hold_cells is named ITEM-DESCRIPTION.v and must make the count print
# FAIL ITEM. The count must also fail on a database that does not exist, and on the real database without its
# SPEF or one of its stage databases.
HOLD_CELLS_CASES := $(basename $(notdir $(wildcard tests/cases/analysis/hold_cells/*.v)))
HOLD_CELLS_BAD := $(patsubst %,$(HOLD_CELLS_DIR)/cases/%.failed,$(HOLD_CELLS_CASES) database-absent spef-absent \
	stage-absent)

hold-cells-bad: $(HOLD_CELLS_BAD)
	@echo "All $(words $(HOLD_CELLS_BAD)) bad inputs failed:"
	@cat $(HOLD_CELLS_BAD)

hold-cells-force:

define hold_cells_expect_failure
	status=$$?; item=$$(basename $(2)); item=$${item%%-*}; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "^FAIL $$item:" $(1); then \
	  echo "$(2): exit $$status, $$(grep -m1 "^FAIL $$item:" $(1))" > $@; \
	else echo "$(2): expected FAIL $$item, exit $$status, log in $(1)"; exit 1; fi
endef

$(HOLD_CELLS_DIR)/cases/%.failed: tests/cases/analysis/hold_cells/%.v hold-cells-force
	@mkdir -p $(@D)
	@INPUT=$< STAGES= REPORT=$(@:.failed=.txt) $(HOLD_CELLS_RUN) > $(@:.failed=.log) 2>&1; \
	$(call hold_cells_expect_failure,$(@:.failed=.log),$*)

$(HOLD_CELLS_DIR)/cases/database-absent.failed: hold-cells-force
	@mkdir -p $(@D)
	@INPUT=$(@D)/absent.odb STAGES= REPORT=$(@:.failed=.txt) $(HOLD_CELLS_RUN) > $(@:.failed=.log) 2>&1; \
	$(call hold_cells_expect_failure,$(@:.failed=.log),database-absent)

$(HOLD_CELLS_DIR)/cases/spef-absent.failed: hold-cells-force
	@mkdir -p $(@D)
	@INPUT=$(HOLD_CELLS_ODB) SPEF=$(@D)/absent.spef STAGES= REPORT=$(@:.failed=.txt) \
	  $(HOLD_CELLS_RUN) > $(@:.failed=.log) 2>&1; \
	$(call hold_cells_expect_failure,$(@:.failed=.log),spef-absent)

$(HOLD_CELLS_DIR)/cases/stage-absent.failed: hold-cells-force
	@mkdir -p $(@D)
	@INPUT=$(HOLD_CELLS_ODB) SPEF=$(HOLD_CELLS_SPEF) STAGES="$(firstword $(HOLD_CELLS_STAGES)) $(@D)/absent.odb" \
	  REPORT=$(@:.failed=.txt) $(HOLD_CELLS_RUN) > $(@:.failed=.log) 2>&1; \
	$(call hold_cells_expect_failure,$(@:.failed=.log),stage-absent)
