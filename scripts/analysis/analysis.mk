# ANALYSIS
# Nothing in the flow is built here. Each recipe checks its inputs from $(BUILD) and the sign-off run, and an
# absent one fails the target. The sessions run one at a time and take about 2 GB each.
ANALYSIS_DIR ?= build/analysis
ANALYSIS_SIGNOFF ?= build/signoff_full
ANALYSIS_TIMEOUT ?= 1800
HOLD_CELLS_DIR ?= $(ANALYSIS_DIR)/hold_cells
CLOCK_DIR := $(ANALYSIS_DIR)/clock
PARASITICS_DIR := $(ANALYSIS_DIR)/parasitics

include scripts/analysis/hold_cells.mk
include scripts/analysis/cell_kinds.mk

.PHONY: analysis analysis-bad analysis-clock analysis-parasitics

analysis: analysis-clock analysis-parasitics hold-cells cell-kinds

# Only the two cell counts have bad inputs of their own.
analysis-bad: hold-cells-bad cell-kinds-bad

# Under -j the three groups still run one after another.
ifneq ($(filter analysis,$(MAKECMDGOALS)),)
analysis-parasitics: | analysis-clock
hold-cells: | analysis-parasitics
endif

# SESSIONS
# Arguments: files, target.
define analysis_inputs
for file in $(1); do [ -f $$file ] || { echo "FAIL $(2): missing $$file"; exit 1; }; done
endef

# Arguments: log, environment, script.
define analysis_session
start=$$(date +%s); $(STAGE_ENV) $(2) timeout $(ANALYSIS_TIMEOUT) $(OPENROAD) $(3) > $(1) 2>&1; status=$$?; \
echo "$(notdir $(basename $(1))): exit $$status, $$(( $$(date +%s) - start )) s"; \
[ $$status -eq 0 ] || { echo "FAIL $(notdir $(basename $(1))): log in $(1)"; exit 1; }
endef

# Arguments: log, command.
define analysis_summary
$(2) > $(1) 2>&1 || { tail -n 5 $(1); echo "FAIL $(notdir $(basename $(1))): log in $(1)"; exit 1; }
endef

# CLOCK
# Both corners time the final database on the sign-off run's SPEF. The summary sets the arrivals against the
# sink latencies of the sign-off timing tables.
CLOCK_INPUTS := $(BUILD)/6_final.odb $(foreach corner,SS FF,$(ANALYSIS_SIGNOFF)/parasitics/$(corner).spef \
	$(ANALYSIS_SIGNOFF)/timing/func/$(corner)/sta.tsv)

analysis-clock:
	@$(call analysis_inputs,$(CLOCK_INPUTS),analysis-clock)
	@mkdir -p $(CLOCK_DIR)/logs
	@for corner in SS FF; do \
	  $(call analysis_session,$(CLOCK_DIR)/logs/clock_branches_$$corner.log,CORNER=$$corner \
	    SPEF=$(ANALYSIS_SIGNOFF)/parasitics/$$corner.spef OUTPUT=$(CLOCK_DIR),scripts/analysis/clock_branches.tcl); \
	done
	@for session in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  $(call analysis_session,$(CLOCK_DIR)/logs/worst_paths_$${mode}_$$corner.log,MODE=$$mode CORNER=$$corner \
	    SPEF=$(ANALYSIS_SIGNOFF)/parasitics/$$corner.spef OUTPUT=$(CLOCK_DIR),scripts/analysis/worst_paths.tcl); \
	done
	@$(call analysis_summary,$(CLOCK_DIR)/logs/clock_summary.log,$(PYTHON_EXE) scripts/analysis/clock_summary.py \
	  $(CLOCK_DIR) --signoff $(ANALYSIS_SIGNOFF)/timing/func)
	@echo "Clock summary: $(CLOCK_DIR)/clock_summary.txt"

# PARASITICS
# Each stage database is timed at FF for hold and at SS for setup, in both modes, on the parasitics that the
# stage itself used. The final database is timed on its SPEF and on both estimates for the wire comparison.
# The functional FF sessions of the three stages also list the cells, for the ECO classes.
SLACK_SESSIONS := $(foreach stage,5_1_grt:global_routing 5_2_route:spef 5_3_eco:spef, \
	$(foreach timing,FF:func:hold FF:shift:hold SS:func:setup SS:shift:setup,$(stage):$(timing))) \
	$(foreach parasitics,spef placement global_routing,$(foreach timing,FF:func:hold SS:func:setup,6_final:$(parasitics):$(timing)))
PARASITICS_INPUTS := $(foreach stage,5_1_grt 5_2_route 5_3_eco 6_final,$(BUILD)/$(stage).odb) \
	$(foreach stage,5_2_route 5_3_eco 6_final,$(BUILD)/$(stage).spef) $(BUILD)/6_final.def \
	$(FLOW_HOME)/platforms/asap7/setRC.tcl

analysis-parasitics:
	@$(call analysis_inputs,$(PARASITICS_INPUTS),analysis-parasitics)
	@mkdir -p $(PARASITICS_DIR)/logs $(PARASITICS_DIR)/slack
	@for session in $(SLACK_SESSIONS); do \
	  set -- $$(echo $$session | tr : ' '); name=$$(echo $$session | tr : _); \
	  cells=$$([ $$3-$$4 = FF-func ] && [ $$1 != 6_final ] && echo $(PARASITICS_DIR)/slack/cells_$$1.tsv); \
	  $(call analysis_session,$(PARASITICS_DIR)/logs/$$name.log,INPUT=$(BUILD)/$$1.odb PARASITICS=$$2 CORNER=$$3 \
	    MODE=$$4 CHECK=$$5 CELLS=$$cells SLACK=$(PARASITICS_DIR)/slack/$$name.tsv,scripts/analysis/stage_slack.tcl); \
	done
	@$(call analysis_session,$(PARASITICS_DIR)/logs/wire_parasitics.log,INPUT=$(BUILD)/6_final.odb \
	  OUTPUT_DIR=$(PARASITICS_DIR)/wires,scripts/analysis/wire_parasitics.tcl)
	@$(call analysis_summary,$(PARASITICS_DIR)/logs/stage_slack.log,$(PYTHON_EXE) scripts/analysis/stage_slack.py \
	  --build $(BUILD) --slack $(PARASITICS_DIR)/slack --output $(PARASITICS_DIR)/stage_slack.json)
	@$(call analysis_summary,$(PARASITICS_DIR)/logs/wire_parasitics_summary.log,$(PYTHON_EXE) \
	  scripts/analysis/wire_parasitics.py --build $(BUILD) --flow-home $(FLOW_HOME) --wires $(PARASITICS_DIR)/wires \
	  --slack $(PARASITICS_DIR)/slack --output $(PARASITICS_DIR)/wire_parasitics.json)
	@echo "Parasitics summaries: $(PARASITICS_DIR)/stage_slack.json, $(PARASITICS_DIR)/wire_parasitics.json"
