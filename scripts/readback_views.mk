# HAND-OFF VIEW READ-BACK
# The GDS, LEF and netlist of the hand-off are read back by the tools an integrator uses and held to the routed
# database and to each other. Nothing here builds a view: a missing one fails.
HANDOFF ?= build/handoff
READBACK_ODB ?= build/flow/6_final.odb
READBACK_DIR ?= build/readback
READBACK_TIMEOUT ?= 600
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
READBACK_VIEW_LAYERS := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

.PHONY: readback-views readback-lef readback-gds readback-netlist readback-views-bad readback-views-force

# Each command takes the view under test as its argument and the other views from HANDOFF.
readback_lef = LEF=$(1) ODB=$(READBACK_ODB) FLOW_HOME=$(FLOW_HOME) \
	timeout $(READBACK_TIMEOUT) openroad -exit -no_init -threads 1 scripts/readback/lef.tcl
readback_gds = timeout $(READBACK_TIMEOUT) $(PYTHON_EXE) scripts/readback/gds.py --gds $(1) \
	--lef $(HANDOFF)/pavia_efe.lef --technology $(READBACK_VIEW_LAYERS)
readback_netlist = timeout $(READBACK_TIMEOUT) $(PYTHON_EXE) scripts/readback/netlist.py --netlist $(1) \
	--lef $(HANDOFF)/pavia_efe.lef --liberty $(HANDOFF)/pavia_efe_SS_late.lib

READBACK_VIEW_lef := pavia_efe.lef
READBACK_VIEW_gds := pavia_efe.gds
READBACK_VIEW_netlist := pavia_efe.v

# A check passes only when its command exits 0 and prints a PASS line and no FAIL line.
define readback_view_judge
	status=$$?; grep -E '^(Database|GDS|Netlist|Pin label|PASS|FAIL)' $(1); \
	if [ $$status -eq 124 ]; then echo "FAIL $(2): time-out, log in $(1)"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(1) || grep -q '^FAIL' $(1); then \
	  echo "FAIL $(2): exit $$status, log in $(1)"; exit 1; fi
endef

readback-views: readback-lef readback-gds readback-netlist

readback-lef readback-gds readback-netlist: readback-%:
	@mkdir -p $(READBACK_DIR)
	@$(call readback_$*,$(HANDOFF)/$(READBACK_VIEW_$*)) > $(READBACK_DIR)/$*.log 2>&1; \
	$(call readback_view_judge,$(READBACK_DIR)/$*.log,readback-$*)

# BAD INPUTS
# A case tests/cases/readback/CHECK/ITEM-DESCRIPTION.py writes a damaged copy of the view into READBACK_DIR and
# must make the check exit non-zero with FAIL ITEM. A view that does not exist must fail every item of its check.
READBACK_VIEW_CHECKS := lef gds netlist
READBACK_VIEW_ITEMS_lef := size pins pin_shapes obstructions
READBACK_VIEW_ITEMS_gds := top_cell bbox labels
READBACK_VIEW_ITEMS_netlist := ports
READBACK_VIEW_CASES := $(patsubst tests/cases/readback/%.py,%,$(wildcard $(READBACK_VIEW_CHECKS:%=tests/cases/readback/%/*.py)))
READBACK_VIEW_BAD := $(READBACK_VIEW_CASES:%=$(READBACK_DIR)/cases/%.failed) $(READBACK_VIEW_CHECKS:%=$(READBACK_DIR)/cases/%/absent.failed)

readback-views-bad: $(READBACK_VIEW_BAD)
	@echo "All $(words $(READBACK_VIEW_BAD)) bad views failed:"
	@cat $(READBACK_VIEW_BAD)

# Bad views run on every call, since the hand-off can change under them.
readback-views-force:

define readback_view_expect
	status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "$(2): exit $$status, log in $(1)"; exit 1; fi; \
	for item in $(3); do \
	  grep -q "^FAIL $$item:" $(1) || { echo "$(2): expected FAIL $$item, log in $(1)"; exit 1; }; \
	done; \
	grep '^FAIL' $(1) | sed 's|^|$(2): |' > $@
endef

define readback_view_cases
$(READBACK_DIR)/cases/$(1)/%.failed: tests/cases/readback/$(1)/%.py readback-views-force
	@mkdir -p $$(dir $$@)
	@rm -f $$(@:.failed=)$(suffix $(READBACK_VIEW_$(1)))
	@timeout $(READBACK_TIMEOUT) $(PYTHON_EXE) $$< $(HANDOFF)/$(READBACK_VIEW_$(1)) $$(@:.failed=)$(suffix $(READBACK_VIEW_$(1))) \
	  > $$(@:.failed=.damage.log) 2>&1 || { echo "$$<: cannot damage $(HANDOFF)/$(READBACK_VIEW_$(1)), log in $$(@:.failed=.damage.log)"; exit 1; }
	@$$(call readback_$(1),$$(@:.failed=)$(suffix $(READBACK_VIEW_$(1)))) > $$(@:.failed=.log) 2>&1; \
	$$(call readback_view_expect,$$(@:.failed=.log),$(1)/$$*,$$(firstword $$(subst -, ,$$*)))

$(READBACK_DIR)/cases/$(1)/absent.failed: readback-views-force
	@mkdir -p $$(dir $$@)
	@$$(call readback_$(1),$(READBACK_DIR)/cases/absent$(suffix $(READBACK_VIEW_$(1)))) > $$(@:.failed=.log) 2>&1; \
	$$(call readback_view_expect,$$(@:.failed=.log),$(1)/absent,$(READBACK_VIEW_ITEMS_$(1)))
endef

$(foreach check,$(READBACK_VIEW_CHECKS),$(eval $(call readback_view_cases,$(check))))
