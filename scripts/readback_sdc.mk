# HAND-OFF CONSTRAINTS READBACK
# Each written mode is timed on the hand-off netlist and SPEF in OpenSTA, in a mount namespace where the sign-off
# install is hidden, and held to its source mode timed on the database with the install, at SS and at FF.
# unshare needs root. A session that cannot start fails.
HANDOFF ?= build/handoff
READBACK_ODB ?= build/flow/6_final.odb
READBACK_DIR ?= build/readback
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_INSTALL ?= /opt/signoff
SDC_DIR := $(READBACK_DIR)/sdc
SDC_MODES := func shift views
SDC_CORNERS := SS FF
SDC_THREADS ?= 4
SDC_TIMEOUT ?= 900
SDC_SOURCE_func := constraints/func.sdc
SDC_SOURCE_shift := constraints/shift.sdc
SDC_SOURCE_views := $(BUILD)/views_source.sdc
SDC_CHECKS := $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),readback-sdc-$(mode)-$(corner)))

.PHONY: readback-sdc readback-sdc-bad readback-sdc-force $(SDC_CHECKS)

readback-sdc: $(SDC_CHECKS)

readback-sdc-force:

# SESSIONS
# Arguments: corner, constraints, prefix of the session's files.
define sdc_source_session
	CORNER=$(1) OUTPUT=$(3).tsv FLOW_HOME=$(FLOW_HOME) DATABASE=$(READBACK_ODB) SPEF=$(HANDOFF)/pavia_efe_$(1).spef \
	  SDC=$(2) timeout $(SDC_TIMEOUT) openroad -no_init -exit -threads $(SDC_THREADS) scripts/readback/sdc_session.tcl \
	  > $(3).log 2>&1
endef

define sdc_written_session
	CORNER=$(1) OUTPUT=$(3).tsv NETLIST=$(HANDOFF)/pavia_efe.v SPEF=$(HANDOFF)/pavia_efe_$(1).spef SDC=$(2) \
	unshare --mount sh -c 'mount -t tmpfs none $(SIGNOFF_INSTALL) && exec env -i PATH=/usr/local/bin:/usr/bin:/bin \
	  HOME=/tmp HIDDEN=$(SIGNOFF_INSTALL)/sdc.tcl FLOW_HOME=$(FLOW_HOME) CORNER="$$CORNER" OUTPUT="$$OUTPUT" \
	  NETLIST="$$NETLIST" SPEF="$$SPEF" SDC="$$SDC" timeout $(SDC_TIMEOUT) \
	  sta -no_init -no_splash -exit -threads $(SDC_THREADS) scripts/readback/sdc_session.tcl' > $(3).log 2>&1
endef

# Arguments: label, source prefix, written prefix, result log.
define sdc_compare
	python3 scripts/readback/sdc_compare.py --label $(1) --source $(2) --written $(3) > $(4) 2>&1
endef

# Both sessions run on every call and build nothing: a missing view or database fails them.
define sdc_source_rule
$(SDC_DIR)/source-$(1)-$(2).tsv: readback-sdc-force
	@mkdir -p $$(@D)
	@rm -f $$@; $$(call sdc_source_session,$(2),$(SDC_SOURCE_$(1)),$$(basename $$@)); status=$$$$?; \
	if [ $$$$status -ne 0 ] || [ ! -s $$@ ]; then \
	  echo "FAIL source/$(1)/$(2): exit $$$$status, log in $$(basename $$@).log"; rm -f $$@; exit 1; fi
endef
$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(eval $(call sdc_source_rule,$(mode),$(corner)))))

sdc_mode = $(word 3,$(subst -, ,$(1)))
sdc_corner = $(word 4,$(subst -, ,$(1)))

$(SDC_CHECKS): readback-sdc-%: $(SDC_DIR)/source-%.tsv
	@mode=$(call sdc_mode,$@); corner=$(call sdc_corner,$@); prefix=$(SDC_DIR)/written-$$mode-$$corner; \
	rm -f $$prefix.tsv; $(call sdc_written_session,$$corner,$(HANDOFF)/$$mode.sdc,$$prefix); \
	status=$$?; [ $$status -eq 0 ] || echo "Written session exit $$status, log in $$prefix.log"; \
	$(call sdc_compare,$$mode/$$corner,$(SDC_DIR)/source-$$mode-$$corner,$$prefix,$$prefix.result); \
	compared=$$?; cat $$prefix.result; \
	if [ $$status -ne 0 ] || [ $$compared -ne 0 ] || ! grep -q '^PASS sdc/' $$prefix.result || grep -q '^FAIL' $$prefix.result; then \
	  echo "FAIL readback-sdc-$$mode-$$corner: log in $$prefix.log"; exit 1; fi

# BAD INPUTS
# A case tests/cases/readback/sdc/ITEM-CORNER-DESCRIPTION.py reads the written functional constraints and writes a
# damaged copy, which must fail with FAIL ITEM/func/CORNER. The source file copied unresolved, as the first hand-off
# gave it, must fail to load where the install is hidden, and an absent file must fail too.
SDC_CASES := $(basename $(notdir $(wildcard tests/cases/readback/sdc/*.py)))
SDC_BAD := $(patsubst %,$(SDC_DIR)/cases/%.failed,$(SDC_CASES) load-SS-unresolved_copy load-SS-absent)

readback-sdc-bad: $(SDC_BAD)
	@echo "All $(words $(SDC_BAD)) bad constraints failed:"
	@cat $(SDC_BAD)

# Arguments: case, corner, constraints under test.
define sdc_expect_failure
	@mkdir -p $(SDC_DIR)/cases
	@prefix=$(SDC_DIR)/cases/$(1); item=$$(echo $(1) | cut -d- -f1); rm -f $$prefix.tsv; \
	$(call sdc_written_session,$(2),$(3),$$prefix); status=$$?; \
	$(call sdc_compare,func/$(2),$(SDC_DIR)/source-func-$(2),$$prefix,$$prefix.result); compared=$$?; \
	if [ $$compared -ne 0 ] && grep -q "^FAIL $$item/func/$(2):" $$prefix.result; then \
	  echo "$(1): session exit $$status, $$(grep -m1 "^FAIL $$item/func/$(2):" $$prefix.result)" > $$prefix.failed; \
	else echo "$(1): expected FAIL $$item/func/$(2), comparison exit $$compared, log in $$prefix.result"; exit 1; fi
endef

sdc_case_corner = $(word 2,$(subst -, ,$(1)))

$(foreach case,$(SDC_CASES),$(eval $(SDC_DIR)/cases/$(case).failed: \
  $(SDC_DIR)/source-func-$(call sdc_case_corner,$(case)).tsv))

$(SDC_DIR)/cases/%.failed: tests/cases/readback/sdc/%.py readback-sdc-force
	@mkdir -p $(@D)
	@python3 $< < $(HANDOFF)/func.sdc > $(@:.failed=.sdc) || { echo "$<: cannot damage $(HANDOFF)/func.sdc"; exit 1; }
	$(call sdc_expect_failure,$*,$(call sdc_case_corner,$*),$(@:.failed=.sdc))

$(SDC_DIR)/cases/load-SS-unresolved_copy.failed: constraints/func.sdc $(SDC_DIR)/source-func-SS.tsv readback-sdc-force
	@mkdir -p $(@D)
	cp $< $(SDC_DIR)/cases/unresolved_copy.sdc
	$(call sdc_expect_failure,load-SS-unresolved_copy,SS,$(SDC_DIR)/cases/unresolved_copy.sdc)

$(SDC_DIR)/cases/load-SS-absent.failed: $(SDC_DIR)/source-func-SS.tsv readback-sdc-force
	$(call sdc_expect_failure,load-SS-absent,SS,$(SDC_DIR)/cases/absent.sdc)
