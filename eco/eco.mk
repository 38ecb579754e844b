# ==============================================================================
# eco.mk  Updated kit and the estimate of its effect
# ==============================================================================

# Included by the root Makefile, whose paths, stage runner and router
# command it uses.

KIT        := $(BUILD)/kit
KIT_SCRIPT := eco/kit.py
KIT_INPUTS := $(wildcard $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
                $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_*_$(vt)_*_nldm_*.lib*))

# ------------------------------------------------------------------------------
# Updated kit
# ------------------------------------------------------------------------------

$(KIT)/kit.done: $(KIT_SCRIPT) $(KIT_INPUTS)
	$(call run_stage,$(KIT)/logs/kit,python3 $(KIT_SCRIPT) --platform $(PLATFORM_DIR) --out $(KIT))
	@touch $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

kit: $(KIT)/kit.done

.PHONY: kit

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The kit script must stop on a Liberty cell that can't be parsed and on
# rules that lack a table of M1 to M7. Each case damages one file of a copy
# of the platform whose other files link to the installed ones.
KIT_CASE := $(BUILD)/kit_case
SEQ_SS   := $(notdir $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)))

define kit_case_run
	@rm -rf $(KIT_CASE)/$(1)
	@mkdir -p $(KIT_CASE)/$(1)
	@cp -rs $(PLATFORM_DIR) $(KIT_CASE)/$(1)/platform
	@rm $(KIT_CASE)/$(1)/platform/$(2)
	@sed '$(3)' $(PLATFORM_DIR)/$(2) > $(KIT_CASE)/$(1)/platform/$(2)
	@! cmp -s $(PLATFORM_DIR)/$(2) $(KIT_CASE)/$(1)/platform/$(2) || { echo "CASE WRONG: $(1) changed nothing"; exit 1; }
	@if python3 $(KIT_SCRIPT) --platform $(KIT_CASE)/$(1)/platform --out $(KIT_CASE)/$(1)/kit \
			> $(KIT_CASE)/$(1).log 2>&1; then \
		cat $(KIT_CASE)/$(1).log; echo "CASE WRONG: the kit script passed $(1)"; exit 1; \
	elif grep -q '^KIT FAIL: .*$(4)' $(KIT_CASE)/$(1).log; then \
		grep '^KIT FAIL' $(KIT_CASE)/$(1).log; echo "CASE OK: the kit script stops on $(1)"; \
	else \
		cat $(KIT_CASE)/$(1).log; echo "CASE WRONG: the kit script failed for another reason"; exit 1; \
	fi
endef

kit-case:
	$(call kit_case_run,open_cell,lib/NLDM/$(SEQ_SS),/cell (DFFHQNx2_ASAP7_75t_L) {/d,top-level group cell is not a library)
	$(call kit_case_run,no_m5_rules,rcx_patterns.rules,s/^Metal 5 /Metal 15 /,no capacitance table found for M5)

.PHONY: kit-case
