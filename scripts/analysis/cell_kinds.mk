# CELL KINDS
# Routed cells of a final database by the name that each stage gives its cells, for the specification's Size
# section. The database is never built here: a missing one fails.
CELL_KINDS_ODB ?= $(BUILD)/6_final.odb
CELL_KINDS_DIR ?= build/analysis/cell_kinds
CELL_KINDS_RUN = $(STAGE_ENV) timeout 600 $(OPENROAD) scripts/analysis/cell_kinds.tcl

.PHONY: cell-kinds cell-kinds-bad

cell-kinds:
	@mkdir -p $(CELL_KINDS_DIR)
	@INPUT=$(CELL_KINDS_ODB) REPORT=$(CELL_KINDS_DIR)/cell_kinds.txt $(CELL_KINDS_RUN) \
	  > $(CELL_KINDS_DIR)/cell_kinds.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(CELL_KINDS_DIR)/cell_kinds.log || [ ! -s $(CELL_KINDS_DIR)/cell_kinds.txt ]; then \
	  grep '^FAIL' $(CELL_KINDS_DIR)/cell_kinds.log; echo "FAIL cell-kinds: exit $$status, log in $(CELL_KINDS_DIR)/cell_kinds.log"; exit 1; fi; \
	cat $(CELL_KINDS_DIR)/cell_kinds.txt

# BAD INPUTS
# Each netlist under tests/cases/analysis/cell_kinds is named ITEM-DESCRIPTION.v and must make the count print
# FAIL ITEM; so must a database that does not exist.
CELL_KINDS_CASES := $(basename $(notdir $(wildcard tests/cases/analysis/cell_kinds/*.v)))

cell-kinds-bad:
	@mkdir -p $(CELL_KINDS_DIR)/cases
	@failed=0; for case in $(CELL_KINDS_CASES) database-absent; do \
	  input=tests/cases/analysis/cell_kinds/$$case.v; [ $$case = database-absent ] && input=$(CELL_KINDS_DIR)/cases/absent.odb; \
	  item=$${case%%-*}; log=$(CELL_KINDS_DIR)/cases/$$case.log; \
	  INPUT=$$input REPORT=$(CELL_KINDS_DIR)/cases/$$case.txt $(CELL_KINDS_RUN) > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "^FAIL $$item:" $$log; then \
	    echo "$$case: exit $$status, $$(grep -m1 "^FAIL $$item:" $$log)"; \
	  else echo "$$case: expected FAIL $$item, exit $$status, log in $$log"; failed=1; fi; \
	done; [ $$failed -eq 0 ] && echo "All $(words $(CELL_KINDS_CASES) database-absent) bad inputs failed"
