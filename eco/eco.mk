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
# Estimate of the update on a routed build
# ------------------------------------------------------------------------------

# The routed layouts are read where they lie, and all that the estimate
# writes goes under ESTIMATE. The cases are original (the kit's rules),
# updated (the updated rules), swapped (the updated rules with every banned
# cell on its replacement) and repaired (swapped, then a trial setup repair,
# at the slow corner and for each level alone).
ESTIMATE_BUILD ?= build
ESTIMATE       := $(BUILD)/estimate
ESTIMATE_FROM  := $(abspath $(ESTIMATE_BUILD))
KIT_LEVELS     := wcb_slice wcb_top
KIT_CASES      := original updated swapped
KIT_CORNERS    := SS FF
KIT_DONT_USE   := $(CURDIR)/$(KIT)/dont_use.tcl

rules_original := $(PLATFORM_DIR)/rcx_patterns.rules
rules_updated  := $(KIT)/rcx_patterns.rules
spef_original  := original
spef_updated   := updated
spef_swapped   := updated
spef_repaired  := updated
swap_swapped   := eco/kit_swap.tcl
swap_repaired  := eco/kit_swap.tcl
views_wcb_top  := BLOCK_VIEWS=$(ESTIMATE_FROM)/wcb_slice/handoff

# $(1) level, $(2) parasitics
define kit_extract_rule
$(ESTIMATE)/$(2)/$(1)/pnr/final.spef: $(ESTIMATE_FROM)/$(1)/pnr/final.odb eco/kit_extract.tcl $(KIT)/kit.done
	$$(call run_stage,$(ESTIMATE)/logs/extract_$(1)_$(2),env KIT_DATABASE=$$< KIT_RULES=$(rules_$(2)) \
	    KIT_SPEF=$$@ $(PNR_RUN) eco/kit_extract.tcl)
	@ln -sf $(ESTIMATE_FROM)/$(1)/pnr/final.v $(ESTIMATE)/$(2)/$(1)/pnr/final.v
endef

# $(1) level, $(2) case, $(3) corner
define kit_timing_rule
$(ESTIMATE)/timing/$(1)_$(2)_$(3).txt: $(ESTIMATE)/$(spef_$(2))/$(1)/pnr/final.spef eco/kit_timing.tcl eco/kit_swap.tcl \
                                       $(FLOW_FILES) $(KIT)/kit.done
	@mkdir -p $$(@D)
	$$(call run_stage,$(ESTIMATE)/logs/timing_$(1)_$(2)_$(3),env DESIGN=$(1) \
	    RESULTS_DIR=$(CURDIR)/$(ESTIMATE)/scratch REPORTS_DIR=$(CURDIR)/$(ESTIMATE)/scratch $(views_$(1)) \
	    KIT_CORNER=$(3) KIT_DATABASE=$(ESTIMATE_FROM)/$(1)/pnr/final.odb KIT_SPEF=$$< KIT_SWAP=$(swap_$(2)) \
	    KIT_REPAIR=$(if $(filter repaired,$(2)),1,0) KIT_DONT_USE=$(KIT_DONT_USE) KIT_REPORT=$$@ \
	    $(PNR_RUN) eco/kit_timing.tcl)
endef

# $(1) level
define kit_area_rule
$(ESTIMATE)/area/$(1).txt: $(ESTIMATE_FROM)/$(1)/pnr/final.odb eco/kit_area.tcl $(KIT)/kit.done
	@mkdir -p $$(@D)
	$$(call run_stage,$(ESTIMATE)/logs/area_$(1),env KIT_DATABASE=$$< KIT_DONT_USE=$(KIT_DONT_USE) \
	    KIT_REPORT=$$@ $(PNR_RUN) eco/kit_area.tcl)
endef

$(foreach level,$(KIT_LEVELS),$(foreach spef,original updated,$(eval $(call kit_extract_rule,$(level),$(spef)))))
$(foreach level,$(KIT_LEVELS),$(foreach case,$(KIT_CASES),$(foreach corner,$(KIT_CORNERS), \
    $(eval $(call kit_timing_rule,$(level),$(case),$(corner))))))
$(foreach level,$(KIT_LEVELS),$(eval $(call kit_timing_rule,$(level),repaired,SS)))
$(foreach level,$(KIT_LEVELS),$(eval $(call kit_area_rule,$(level))))

KIT_TIMING := $(foreach level,$(KIT_LEVELS),$(foreach case,$(KIT_CASES),$(foreach corner,$(KIT_CORNERS), \
                $(ESTIMATE)/timing/$(level)_$(case)_$(corner).txt)) $(ESTIMATE)/timing/$(level)_repaired_SS.txt)
KIT_AREA   := $(foreach level,$(KIT_LEVELS),$(ESTIMATE)/area/$(level).txt)

# Flat timing and clock arrival over both levels, by the project's own
# check, once for each case. A missed limit is a result here, so the check's
# verdict is kept in its log and judged by the summary.
KIT_CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(1) case
define kit_flat_rule
$(ESTIMATE)/flat/$(1).done: $(ESTIMATE)/$(spef_$(1))/wcb_slice/pnr/final.spef $(ESTIMATE)/$(spef_$(1))/wcb_top/pnr/final.spef \
                            scripts/flat_timing.tcl scripts/check_flat.py eco/kit_swap.tcl
	@mkdir -p $$(@D)
	@echo "== flat $(1)"
	-env KIT_DONT_USE=$(KIT_DONT_USE) $$(KIT_CHECK_MAKE) -k check-flat-timing check-insertion \
	    CHECK_BUILD=$(ESTIMATE)/$(spef_$(1)) FLAT_MODES=func FLAT_DIR=$(ESTIMATE)/flat/$(1) \
	    FLAT_EXTRA=$(swap_$(1)) > $(ESTIMATE)/flat/$(1).log 2>&1
	@touch $$@
endef

$(foreach case,$(KIT_CASES),$(eval $(call kit_flat_rule,$(case))))

KIT_FLAT := $(foreach case,$(KIT_CASES),$(ESTIMATE)/flat/$(case).done)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

kit: $(KIT)/kit.done

kit-estimate: $(KIT_TIMING) $(KIT_AREA) $(KIT_FLAT)
	python3 eco/kit_summary.py --estimate $(ESTIMATE) --levels $(KIT_LEVELS) --cases $(KIT_CASES) \
	    --corners $(KIT_CORNERS) > $(ESTIMATE)/summary.txt || { cat $(ESTIMATE)/summary.txt; exit 1; }
	@cat $(ESTIMATE)/summary.txt

.PHONY: kit kit-estimate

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
