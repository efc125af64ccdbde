# LIBERTY READBACK
# Each corner's timing model is timed in its own session against the netlist with that corner's libraries and
# parasitics, since with several corners loaded the fast view takes the slow clock-to-output.
HANDOFF ?= build/handoff
READBACK_DIR ?= build/readback
FLOW_HOME ?= /opt/orfs/flow
LIBERTY_DIR := $(READBACK_DIR)/liberty
LIBERTY_CORNERS := SS TT FF
LIBERTY_THREADS ?= 4
LIBERTY_TIMEOUT ?= 1200
VIEWS_SDC ?= $(BUILD)/views_source.sdc

.PHONY: readback-liberty readback-liberty-bad readback-liberty-force $(addprefix readback-liberty-,$(LIBERTY_CORNERS))

readback-liberty: $(addprefix readback-liberty-,$(LIBERTY_CORNERS))

readback-liberty-force:

# NETLIST TIMING
# Written once a corner and kept while the hand-off views are older. A missing view fails in the session.
$(LIBERTY_DIR)/netlist_%.tsv: scripts/readback/liberty_block.tcl scripts/readback/liberty_measure.tcl
	@mkdir -p $(@D)
	@CORNER=$* HANDOFF=$(HANDOFF) VIEWS_SDC=$(VIEWS_SDC) FLOW_HOME=$(FLOW_HOME) BUILD=$(LIBERTY_DIR) THREADS=$(LIBERTY_THREADS) OUTPUT=$@.part \
	  timeout $(LIBERTY_TIMEOUT) openroad -no_init -exit -threads $(LIBERTY_THREADS) scripts/readback/liberty_block.tcl \
	  > $(@:.tsv=.log) 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "FAIL netlist/$*: time-out, log in $(@:.tsv=.log)"; rm -f $@.part; exit 1; fi; \
	if [ $$status -ne 0 ] || [ ! -s $@.part ]; then \
	  echo "FAIL netlist/$*: exit $$status, log in $(@:.tsv=.log)"; rm -f $@.part; exit 1; fi; \
	mv $@.part $@

$(foreach corner,$(LIBERTY_CORNERS),$(eval $(LIBERTY_DIR)/netlist_$(corner).tsv: \
  $(wildcard $(HANDOFF)/pavia_efe.v $(HANDOFF)/pavia_efe_$(corner).spef $(VIEWS_SDC))))

# MODEL TIMING AND COMPARISON
# Arguments: corner, Liberty file, prefix of the session's files. The log collects the PASS and FAIL lines.
define liberty_readback
	rm -f $(3)_model.tsv $(3)_model.tsv.pins $(3)_table.tsv; \
	CORNER=$(1) HANDOFF=$(HANDOFF) VIEWS_SDC=$(VIEWS_SDC) LIBERTY=$(2) WRAPPER=$(3)_wrapper.v OUTPUT=$(3)_model.tsv \
	  timeout $(LIBERTY_TIMEOUT) sta -no_init -no_splash -exit -threads $(LIBERTY_THREADS) \
	  scripts/readback/liberty_model.tcl > $(3)_model.log 2>&1; \
	status=$$?; \
	{ if [ $$status -eq 124 ]; then echo "FAIL model/$(1): time-out, log in $(3)_model.log"; \
	  elif [ $$status -ne 0 ]; then echo "FAIL model/$(1): exit $$status, log in $(3)_model.log"; fi; \
	  python3 scripts/readback/liberty_compare.py --corner $(1) --block $(LIBERTY_DIR)/netlist_$(1).tsv \
	    --model $(3)_model.tsv --table $(3)_table.tsv; } > $(3).log 2>&1
endef

# A corner passes only when the comparison exits 0 and prints a PASS line and no FAIL line.
define liberty_judge
	status=$$?; cat $(1); \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(1) || grep -q '^FAIL' $(1); then \
	  echo "FAIL readback-liberty-$(2): exit $$status, log in $(1)"; exit 1; fi
endef

$(addprefix readback-liberty-,$(LIBERTY_CORNERS)): readback-liberty-%: $(LIBERTY_DIR)/netlist_%.tsv
	@$(call liberty_readback,$*,$(HANDOFF)/pavia_efe_$*.lib,$(LIBERTY_DIR)/$*); \
	$(call liberty_judge,$(LIBERTY_DIR)/$*.log,$*)

# BAD INPUTS
# Each case under tests/cases/readback/liberty is named ITEM-CORNER-DESCRIPTION.py. It reads that corner's
# Liberty on its input, writes a damaged copy on its output, and the readback must then print FAIL ITEM/CORNER.
# A Liberty file that does not exist must fail the model session.
LIBERTY_CASES := $(basename $(notdir $(wildcard tests/cases/readback/liberty/*.py)))
LIBERTY_BAD := $(patsubst %,$(LIBERTY_DIR)/cases/%.failed,$(LIBERTY_CASES) model-SS-absent)

readback-liberty-bad: $(LIBERTY_BAD)
	@echo "All $(words $(LIBERTY_BAD)) bad Liberty inputs failed:"
	@cat $(LIBERTY_BAD)

define liberty_expect_failure
	status=$$?; item=$$(echo $(2) | cut -d- -f1)/$$(echo $(2) | cut -d- -f2); \
	if [ $$status -ne 0 ] && grep -q "^FAIL $$item:" $(1); then \
	  echo "$(2): $$(grep -m1 "^FAIL $$item:" $(1))" > $@; \
	else echo "$(2): expected FAIL $$item, exit $$status, log in $(1)"; exit 1; fi
endef

liberty_case_corner = $(word 2,$(subst -, ,$(notdir $(1))))

$(foreach case,$(LIBERTY_CASES),$(eval $(LIBERTY_DIR)/cases/$(case).failed: \
  $(LIBERTY_DIR)/netlist_$(call liberty_case_corner,$(case)).tsv))

$(LIBERTY_DIR)/cases/%.failed: tests/cases/readback/liberty/%.py readback-liberty-force
	@mkdir -p $(@D)
	@corner=$(call liberty_case_corner,$*); \
	python3 $< < $(HANDOFF)/pavia_efe_$$corner.lib > $(@:.failed=.lib) || \
	  { echo "$<: cannot damage $(HANDOFF)/pavia_efe_$$corner.lib"; exit 1; }
	@$(call liberty_readback,$(call liberty_case_corner,$*),$(@:.failed=.lib),$(@:.failed=)); \
	$(call liberty_expect_failure,$(@:.failed=.log),$*)

$(LIBERTY_DIR)/cases/model-SS-absent.failed: $(LIBERTY_DIR)/netlist_SS.tsv readback-liberty-force
	@mkdir -p $(@D)
	@$(call liberty_readback,SS,$(LIBERTY_DIR)/cases/absent.lib,$(@:.failed=)); \
	$(call liberty_expect_failure,$(@:.failed=.log),model-SS-absent)
