# ==============================================================================
# eco_stage.mk  Kit update by ECO on each routed level
# ==============================================================================

# Included by the root Makefile after the back-end rules. Each ECO starts
# from the closed database of its level, which the unchanged flow rebuilds,
# and runs on the updated kit in place of the platform.

ECO_KIT      ?= $(BUILD)/kit
ECO_PLATFORM := $(CURDIR)/$(ECO_KIT)
ECO_FILES    := eco/eco_steps.tcl $(BACKEND_FILES) flow/finish.tcl flow/vt_swap.tcl
ECO_RULES    := $(addprefix $(ECO_KIT)/,dont_use.tcl setRC.tcl rcx_patterns.rules)
ECO_LEFS     := $(addprefix $(ECO_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef)
ECO_GDS      := $(addprefix $(ECO_PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

# The kit's files come from make kit, so a clean build makes the kit before
# any stage that lists one of them.
$(ECO_RULES) $(ECO_GDS) $(ECO_LEFS): $(ECO_KIT)/kit.done ;

SLICE_ECO     := $(BUILD)/wcb_slice_eco
TOP_ECO       := $(BUILD)/wcb_top_eco
ECO_VIEWS     := $(CURDIR)/$(SLICE_ECO)/handoff
SLICE_ECO_ENV := DESIGN=wcb_slice PLATFORM_DIR=$(ECO_PLATFORM) RESULTS_DIR=$(CURDIR)/$(SLICE_ECO)/pnr \
                 REPORTS_DIR=$(CURDIR)/$(SLICE_ECO)/reports
TOP_ECO_ENV   := DESIGN=wcb_top PLATFORM_DIR=$(ECO_PLATFORM) RESULTS_DIR=$(CURDIR)/$(TOP_ECO)/pnr \
                 REPORTS_DIR=$(CURDIR)/$(TOP_ECO)/reports BLOCK_VIEWS=$(ECO_VIEWS)

# Layouts repeat exactly only at one thread count, and the ECOs were made
# at 4.
$(SLICE_ECO)/%.done $(TOP_ECO)/%.done: THREADS = 4

# ------------------------------------------------------------------------------
# Stages of one level
# ------------------------------------------------------------------------------

# $(1) ECO folder, $(2) level name, $(3) environment, $(4) routed level
# folder, $(5) stamps the level waits for, $(6) block LEFs, $(7) block GDS
define eco_rules

$(1)/route.hash: eco/eco_$(patsubst wcb_%,%,$(2)).tcl flow/$(2).tcl $(ECO_FILES) $(ECO_RULES) \
                 $(4)/final.hash FORCE | $(5) $(ECO_KIT)/kit.done
	$$(update_hash)
$(1)/route.done: $(1)/route.hash
	@mkdir -p $(1)/pnr
	@ln -sf $(CURDIR)/$(4)/pnr/final.odb $(1)/pnr/0_start.odb
	$$(call run_stage,$(1)/logs/0_eco,env $(3) $$(PNR_RUN) eco/eco_$(patsubst wcb_%,%,$(2)).tcl)
	@touch $$@

$(1)/final.hash: flow/finish.tcl $(1)/route.hash FORCE | $(1)/route.done
	$$(update_hash)
$(1)/final.done: $(1)/final.hash
	$$(call run_stage,$(1)/logs/1_final,env $(3) $$(PNR_RUN) flow/finish.tcl)
	@touch $$@

$(1)/gds.hash: $(GDS_SCRIPT) $(ECO_GDS) $(7) $(1)/final.hash FORCE | $(1)/final.done
	$$(update_hash)
$(1)/gds.done: $(1)/gds.hash
	$$(call run_stage,$(1)/logs/2_gds,klayout -zz -r $(GDS_SCRIPT) -rd design=$(2) \
	    -rd def=$(1)/pnr/final.def -rd out=$(1)/pnr/final.gds -rd tech=$(ECO_KIT)/KLayout/asap7.lyt \
	    -rd lefs="$(ECO_LEFS) $(6)" -rd gds="$(ECO_GDS) $(7)" -rd empty='^fakeram')
	@touch $$@

$(1)/handoff.hash: flow/handoff.tcl flow/handoff_shift.tcl $(BACKEND_FILES) $(1)/gds.hash FORCE | $(1)/gds.done
	$$(update_hash)
$(1)/handoff.done: $(1)/handoff.hash
	@rm -rf $(1)/handoff
	$$(call run_stage,$(1)/logs/3_handoff_SS,env $(3) VIEW_CORNER=SS $$(PNR_RUN) flow/handoff.tcl)
	$$(call run_stage,$(1)/logs/3_handoff_TT,env $(3) VIEW_CORNER=TT $$(PNR_RUN) flow/handoff.tcl)
	$$(call run_stage,$(1)/logs/3_handoff_FF,env $(3) VIEW_CORNER=FF $$(PNR_RUN) flow/handoff.tcl)
	$$(call run_stage,$(1)/logs/3_handoff_shift,env $(3) $$(PNR_RUN) flow/handoff_shift.tcl)
	@rm -f $(1)/handoff/$(2).spef
	@touch $$@

endef

# The top waits for the slice's post-update views and GDS.
$(SLICE_ECO)/pnr/final.gds: $(SLICE_ECO)/gds.done ;

$(eval $(call eco_rules,$(SLICE_ECO),wcb_slice,$(SLICE_ECO_ENV),$(SLICE),$(SLICE)/final.done,,))
$(eval $(call eco_rules,$(TOP_ECO),wcb_top,$(TOP_ECO_ENV),$(TOP),$(TOP)/final.done $(SLICE_ECO)/handoff.done,\
    $(ECO_VIEWS)/wcb_slice.lef,$(SLICE_ECO)/pnr/final.gds))

$(TOP_ECO)/route.hash: $(SLICE_ECO)/handoff.hash

# The levels after the update get the same views and the same check.
$(eval $(call handoff_spef_rule,$(SLICE_ECO),wcb_slice))
$(eval $(call handoff_spef_rule,$(TOP_ECO),wcb_top))

eco-slice: $(SLICE_ECO)/handoff.done $(call handoff_spefs,$(SLICE_ECO),wcb_slice)
	@$(call check_handoff,$(SLICE_ECO),wcb_slice)
eco-top: $(TOP_ECO)/handoff.done $(call handoff_spefs,$(TOP_ECO),wcb_top)
	@$(call check_handoff,$(TOP_ECO),wcb_top)
eco: eco-slice eco-top
handoff-update: eco

.PHONY: eco eco-slice eco-top handoff-update

# ------------------------------------------------------------------------------
# Checks of the update
# ------------------------------------------------------------------------------

# Each level after its ECO against the kit's banned list and against its
# own pre-update layout: outline, core rows, SRAMs or slices, and every pin.
ECO_BANNED := $(ECO_KIT)/banned.json
ECO_CASES  := $(CHECKS_DIR)/eco_cases

check-banned:
	python3 scripts/check_banned.py --banned $(ECO_BANNED) \
	    --netlist wcb_slice=$(SLICE_ECO)/pnr/final.v --netlist wcb_top=$(TOP_ECO)/pnr/final.v

check-kept-slice:
	python3 scripts/check_kept.py --level wcb_slice --start $(SLICE)/pnr/final.def --final $(SLICE_ECO)/pnr/final.def \
	    --macros 'fakeram*' --abstracts $(SLICE)/handoff/wcb_slice.lef $(SLICE_ECO)/handoff/wcb_slice.lef

check-kept-top:
	python3 scripts/check_kept.py --level wcb_top --start $(TOP)/pnr/final.def --final $(TOP_ECO)/pnr/final.def \
	    --macros wcb_slice

check-eco: check-banned check-kept-slice check-kept-top

# The project's flat timing, clock arrival and scan shift checks run on the
# levels after the update, with the updated kit. The ECO keeps every scan
# connection, so the chain listings are those of the pre-update levels. The
# flat sessions read the extraction of the update's own sign-off runs, since
# that of the pre-update runs has other nets.
ECO_SIGNOFF_SLICE ?= build/signoff/wcb_slice_eco
ECO_SIGNOFF_TOP   ?= build/signoff/wcb_top_eco

ECO_CHECK = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECK_SLICE=$(SLICE_ECO) \
            CHECK_TOP=$(TOP_ECO) PLATFORM_DIR=$(ECO_PLATFORM) CHECKS_DIR=$(CHECKS_DIR)/eco \
            SCAN_CHAINS=$(SLICE)/reports/scan_chains.txt SCAN_TOP_CHAINS=$(TOP)/reports/scan_chains.txt \
            FLAT_BLOCK_PARASITICS=$(ECO_SIGNOFF_SLICE)/parasitics FLAT_TOP_PARASITICS=$(ECO_SIGNOFF_TOP)/parasitics

check-flat-timing-eco:
	@$(ECO_CHECK) check-flat-timing
check-insertion-eco:
	@$(ECO_CHECK) check-insertion
check-scan-eco:
	@$(ECO_CHECK) check-scan-slice check-scan-top
check-slvt-eco:
	@$(ECO_CHECK) check-slvt
check-reset-x-eco:
	@$(ECO_CHECK) check-reset-x-routed

# ------------------------------------------------------------------------------
# Bad inputs of the update's checks
# ------------------------------------------------------------------------------

check-banned-case:
	@mkdir -p $(ECO_CASES)
	@sed -f tests/cases/banned_one_flop.sed $(SLICE_ECO)/pnr/final.v > $(ECO_CASES)/banned.v
	@! cmp -s $(SLICE_ECO)/pnr/final.v $(ECO_CASES)/banned.v || \
		{ echo "CASE WRONG: banned_one_flop.sed changed nothing"; exit 1; }
	@if python3 scripts/check_banned.py --banned $(ECO_BANNED) --netlist wcb_slice=$(ECO_CASES)/banned.v \
			> $(ECO_CASES)/banned.log 2>&1; then \
		cat $(ECO_CASES)/banned.log; echo "CASE WRONG: the banned-cell check passed"; exit 1; \
	elif grep -q '^  banned SDFHx1_ASAP7_75t_L 1$$' $(ECO_CASES)/banned.log; then \
		grep -E '^(wcb_|  banned|BANNED)' $(ECO_CASES)/banned.log; \
		echo "CASE OK: the banned-cell check finds the one SDFHx1 flop"; \
	else \
		cat $(ECO_CASES)/banned.log; echo "CASE WRONG: the banned-cell check failed for another reason"; exit 1; \
	fi

# $(1) case, $(2) level, $(3) pre-update DEF, $(4) final DEF, $(5) macro
# master, $(6) change, $(7) part of the check that must fail
define kept_case
check-kept-case-$(1):
	@mkdir -p $(ECO_CASES)
	@python3 tests/cases/kept_changes.py --def $(4) --out $(ECO_CASES)/$(1).def --change $(6) \
	    --master '$(5)' > $(ECO_CASES)/$(1).case
	@cat $(ECO_CASES)/$(1).case
	@name=$$$$(sed -n 's/^Changed [a-z]* \([^ ]*\) .*/\1/p' $(ECO_CASES)/$(1).case); \
	if python3 scripts/check_kept.py --level $(2) --start $(3) --final $(ECO_CASES)/$(1).def --macros '$(5)' \
			> $(ECO_CASES)/$(1).log 2>&1; then \
		cat $(ECO_CASES)/$(1).log; echo "CASE WRONG: the layout check passed"; exit 1; \
	elif [ -n "$$$$name" ] && grep -q '^$(7) .* FAIL$$$$' $(ECO_CASES)/$(1).log && \
			grep -qF "  $$$$name: was" $(ECO_CASES)/$(1).log; then \
		grep -E '^($(7)|KEPT)' $(ECO_CASES)/$(1).log; \
		echo "CASE OK: the layout check fails $(7) on $$$$name"; \
	else \
		cat $(ECO_CASES)/$(1).log; echo "CASE WRONG: the layout check failed for another reason"; exit 1; \
	fi
endef

$(eval $(call kept_case,sram_turned,wcb_slice,$(SLICE)/pnr/final.def,$(SLICE_ECO)/pnr/final.def,fakeram*,macro-turn,macros))
$(eval $(call kept_case,pin_layer,wcb_slice,$(SLICE)/pnr/final.def,$(SLICE_ECO)/pnr/final.def,fakeram*,pin-layer,pins))
$(eval $(call kept_case,slice_shifted,wcb_top,$(TOP)/pnr/final.def,$(TOP_ECO)/pnr/final.def,wcb_slice,macro-shift,macros))

check-eco-cases: drc-windows-case check-banned-case check-kept-case-sram_turned check-kept-case-pin_layer check-kept-case-slice_shifted
check-cases: check-eco-cases

# ------------------------------------------------------------------------------
# Sign-off of the updated levels
# ------------------------------------------------------------------------------

# One whole run a level, the slice first, since the top's run reads the
# slice's verdict.
signoff-slice_eco: $(SLICE_ECO)/gds.done
	@mkdir -p build/signoff
	signoff run signoff/wcb_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/wcb_slice_eco.log 2>&1; \
	    status=$$?; tail -3 build/signoff/wcb_slice_eco.log; exit $$status

signoff-top_eco: $(TOP_ECO)/gds.done $(SLICE_ECO)/handoff.done
	@mkdir -p build/signoff
	signoff run signoff/wcb_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/wcb_top_eco.log 2>&1; \
	    status=$$?; tail -3 build/signoff/wcb_top_eco.log; exit $$status

# Two further draws of the updated top's DRC windows, each into its own
# folder, and the windows that they and the whole sign-off run checked
# together. One run checks a sample of the top's windows (its drc note), and
# --seed draws another sample. The seeds' runs are --only drc, so each one
# ends SIGNOFF PARTIAL; the target passes only where the drc check passed.
DRC_SEEDS     ?= 2 3
DRC_SEED_JOBS ?= 4
DRC_PYTHON    ?= $(or $(PYTHON_EXE),python3)
DRC_RUNS      ?= build/signoff/wcb_top_eco/drc $(foreach seed,$(DRC_SEEDS),build/signoff/drc_seed$(seed)/drc)

drc-seeds: $(TOP_ECO)/gds.done $(SLICE_ECO)/handoff.done
	@mkdir -p build/signoff
	@for seed in $(DRC_SEEDS); do \
		signoff run signoff/wcb_top_eco.toml --only drc --seed $$seed --out build/signoff/drc_seed$$seed \
		    -j $(DRC_SEED_JOBS) > build/signoff/drc_seed$$seed.log 2>&1 & \
	done; wait; failed=0; \
	for seed in $(DRC_SEEDS); do \
		line=$$(grep -E '^(PASS|FAIL|N/A) +drc ' build/signoff/drc_seed$$seed.log | tail -1); \
		echo "seed $$seed: $${line:-no drc line in build/signoff/drc_seed$$seed.log}"; \
		case "$$line" in PASS*) ;; *) failed=1 ;; esac; \
	done; exit $$failed

drc-windows:
	$(DRC_PYTHON) scripts/drc_windows.py --report build/signoff/wcb_top_eco/report.json $(DRC_RUNS)

# A folder with no windows
drc-windows-case:
	@mkdir -p $(CHECKS_DIR)/drc_case/empty
	@echo '{"checks": {"drc": {"notes": ["the deck ran on 1 of the die'"'"'s 10 windows"]}}}' > $(CHECKS_DIR)/drc_case/report.json
	@if $(DRC_PYTHON) scripts/drc_windows.py --report $(CHECKS_DIR)/drc_case/report.json \
	        $(CHECKS_DIR)/drc_case/empty > $(CHECKS_DIR)/drc_case/check.log 2>&1; then \
		cat $(CHECKS_DIR)/drc_case/check.log; echo "CASE WRONG: the window count passed"; exit 1; \
	elif grep -q 'no window\*.gds in' $(CHECKS_DIR)/drc_case/check.log; then \
		cat $(CHECKS_DIR)/drc_case/check.log; echo "CASE OK: the window count fails on a folder without windows"; \
	else \
		cat $(CHECKS_DIR)/drc_case/check.log; echo "CASE WRONG: the window count failed for another reason"; exit 1; \
	fi

.PHONY: drc-seeds drc-windows drc-windows-case

# make signoff runs the update after the pre-update levels: the ECO builds
# after the pre-update builds, the updated levels' whole sign-off after the
# pre-update runs, and the update's checks after the pre-update checks.
SIGNOFF_BUILDS += eco-slice eco-top
SIGNOFF_RUNS   += signoff-slice_eco signoff-top_eco
SIGNOFF_CHECKS += check-banned check-kept-slice check-kept-top check-flat-timing-eco check-insertion-eco check-scan-eco \
                  check-slvt-eco check-reset-x-eco check-recovery
SIGNOFF_LEVELS += wcb_slice_eco wcb_top_eco

# make signoff-update runs the update's parts alone, on pre-update levels
# that are already built and signed off.
UPDATE_PARTS := eco-slice eco-top signoff-slice_eco signoff-top_eco \
                check-banned check-kept-slice check-kept-top check-flat-timing-eco check-insertion-eco check-scan-eco \
                check-slvt-eco check-reset-x-eco check-recovery
signoff-update:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/update.txt
	@failed=""; \
	for part in $(UPDATE_PARTS); do \
		log=$(SIGNOFF_LOGS)/$$part.log; \
		echo "== $$part"; \
		if $(MAKE) --no-print-directory $$part > $$log 2>&1; then status=PASS; else status=FAIL; fi; \
		case $$part in signoff-*) \
			verdict=$$(grep '^SIGNOFF ' build/signoff/wcb_$${part#signoff-}.log 2>/dev/null | tail -1); \
			case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=FAIL ;; esac; \
			line="$$verdict" ;; \
		*) line=$$(grep -E '(PASS|FAIL)' $$log | tail -1) ;; \
		esac; \
		[ $$status = PASS ] || failed="$$failed $$part"; \
		printf '%-5s %-22s %s\n' $$status $$part "$${line:-see $$log}" >> $(SIGNOFF_LOGS)/update.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "Some parts failed:$$failed" >> $(SIGNOFF_LOGS)/update.txt; \
	else echo "All parts passed" >> $(SIGNOFF_LOGS)/update.txt; fi; \
	echo; cat $(SIGNOFF_LOGS)/update.txt; \
	test -z "$$failed"

.PHONY: check-banned check-kept-slice check-kept-top check-eco check-flat-timing-eco check-insertion-eco check-scan-eco \
        check-slvt-eco check-reset-x-eco \
        check-banned-case check-kept-case-sram_turned \
        check-kept-case-pin_layer check-kept-case-slice_shifted check-eco-cases signoff-slice_eco signoff-top_eco signoff-update
