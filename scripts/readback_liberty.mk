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
# Arguments: corner, late model, early model, prefix of the session's files. The log collects the PASS and FAIL
# lines.
define liberty_readback
	rm -f $(4)_model.tsv $(4)_model.tsv.pins $(4)_table.tsv; \
	CORNER=$(1) HANDOFF=$(HANDOFF) VIEWS_SDC=$(VIEWS_SDC) LATE=$(2) EARLY=$(3) WRAPPER=$(4)_wrapper.v \
	  OUTPUT=$(4)_model.tsv timeout $(LIBERTY_TIMEOUT) sta -no_init -no_splash -exit -threads $(LIBERTY_THREADS) \
	  scripts/readback/liberty_model.tcl > $(4)_model.log 2>&1; \
	status=$$?; \
	{ if [ $$status -eq 124 ]; then echo "FAIL model/$(1): time-out, log in $(4)_model.log"; \
	  elif [ $$status -ne 0 ]; then echo "FAIL model/$(1): exit $$status, log in $(4)_model.log"; fi; \
	  python3 scripts/readback/liberty_compare.py --corner $(1) --block $(LIBERTY_DIR)/netlist_$(1).tsv \
	    --model $(4)_model.tsv --table $(4)_table.tsv --late $(2) --early $(3) --lef $(HANDOFF)/pavia_efe.lef; \
	} > $(4).log 2>&1
endef

# A corner passes only when the comparison exits 0 and prints a PASS line and no FAIL line.
define liberty_judge
	status=$$?; cat $(1); \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(1) || grep -q '^FAIL' $(1); then \
	  echo "FAIL readback-liberty-$(2): exit $$status, log in $(1)"; exit 1; fi
endef

liberty_late = $(HANDOFF)/pavia_efe_$(1)_late.lib
liberty_early = $(HANDOFF)/pavia_efe_$(1)_early.lib

$(addprefix readback-liberty-,$(LIBERTY_CORNERS)): readback-liberty-%: $(LIBERTY_DIR)/netlist_%.tsv
	@$(call liberty_readback,$*,$(call liberty_late,$*),$(call liberty_early,$*),$(LIBERTY_DIR)/$*); \
	$(call liberty_judge,$(LIBERTY_DIR)/$*.log,$*)

# BAD INPUTS
# Each case under tests/cases/readback/liberty is named ITEM-CORNER-VIEW-DESCRIPTION.py, VIEW being early or
# late. It reads that corner's model of that view on its input and writes a damaged copy on its output, which
# replaces the view; the readback must then print FAIL ITEM/CORNER. SKELETON names the corner's single-arc model
# of write_timing_model, for the case that puts it in the early model's place. A late model that does not exist
# must fail the model session.
LIBERTY_CASES := $(basename $(notdir $(wildcard tests/cases/readback/liberty/*.py)))
LIBERTY_BAD := $(patsubst %,$(LIBERTY_DIR)/cases/%.failed,$(LIBERTY_CASES) model-SS-absent)
LIBERTY_SKELETON = $(BUILD)/handoff_work/pavia_efe_$(1).skeleton.lib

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
liberty_case_view = $(word 3,$(subst -, ,$(notdir $(1))))

$(foreach case,$(LIBERTY_CASES),$(eval $(LIBERTY_DIR)/cases/$(case).failed: \
  $(LIBERTY_DIR)/netlist_$(call liberty_case_corner,$(case)).tsv))

$(LIBERTY_DIR)/cases/%.failed: tests/cases/readback/liberty/%.py readback-liberty-force
	@mkdir -p $(@D)
	@corner=$(call liberty_case_corner,$*); view=$(call liberty_case_view,$*); \
	case $$view in early|late) ;; *) echo "$<: the view must be early or late, not $$view"; exit 1;; esac; \
	SKELETON=$(call LIBERTY_SKELETON,$(call liberty_case_corner,$*)) \
	python3 $< < $(HANDOFF)/pavia_efe_$${corner}_$$view.lib > $(@:.failed=.lib) || \
	  { echo "$<: cannot damage $(HANDOFF)/pavia_efe_$${corner}_$$view.lib"; exit 1; }
	@corner=$(call liberty_case_corner,$*); \
	if [ $(call liberty_case_view,$*) = late ]; then late=$(@:.failed=.lib); early=$(HANDOFF)/pavia_efe_$${corner}_early.lib; \
	else late=$(HANDOFF)/pavia_efe_$${corner}_late.lib; early=$(@:.failed=.lib); fi; \
	$(call liberty_readback,$$corner,$$late,$$early,$(@:.failed=)); \
	$(call liberty_expect_failure,$(@:.failed=.log),$*)

$(LIBERTY_DIR)/cases/model-SS-absent.failed: $(LIBERTY_DIR)/netlist_SS.tsv readback-liberty-force
	@mkdir -p $(@D)
	@$(call liberty_readback,SS,$(LIBERTY_DIR)/cases/absent.lib,$(call liberty_early,SS),$(@:.failed=)); \
	$(call liberty_expect_failure,$(@:.failed=.log),model-SS-absent)
