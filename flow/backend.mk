# ==============================================================================
# backend.mk  Clock tree, routing, GDS, hand-off views and sign-off runs
# ==============================================================================

# Included by the root Makefile after the placement rules, whose variables,
# stamps and stage runner it uses.

BACKEND_FILES := $(FLOW_FILES) flow/backend.tcl flow/clock_split.tcl flow/port_upsize.tcl
GDS_SCRIPT    := flow/stream_gds.py
KLAYOUT_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS      := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
SIGNOFF_JOBS  ?= 8
# --record, for a run whose figures become the run table's reference
SIGNOFF_ARGS  ?=

# ------------------------------------------------------------------------------
# Stages shared by both levels
# ------------------------------------------------------------------------------

# $(1) level folder, $(2) level name, $(3) environment, $(4) hash of the
# placement, $(5) stamp of the placement, $(6) GDS files of its blocks
define backend_rules

$(1)/cts.hash: flow/clock_tree.tcl flow/post_cts.tcl flow/scan_order.tcl flow/$(2).tcl $(BACKEND_FILES) \
               $(4) FORCE | $(5)
	$$(update_hash)
$(1)/cts.done: $(1)/cts.hash
	$$(call run_stage,$(1)/logs/10_cts,env $(3) $(PNR_RUN) flow/clock_tree.tcl)
	$$(call run_stage,$(1)/logs/11_post_cts,env $(3) $(PNR_RUN) flow/post_cts.tcl)
	@touch $$@

$(1)/grt.hash: flow/route_global.tcl flow/top_cuts.tcl flow/$(2).tcl $(BACKEND_FILES) \
                  $(1)/cts.hash FORCE | $(1)/cts.done
	$$(update_hash)
$(1)/grt.done: $(1)/grt.hash
	$$(call run_stage,$(1)/logs/12_groute,env $(3) $(PNR_RUN) flow/route_global.tcl)
	@touch $$@

$(1)/route.hash: flow/route_detail.tcl flow/$(2).tcl $(BACKEND_FILES) $(1)/grt.hash FORCE | $(1)/grt.done
	$$(update_hash)
$(1)/route.done: $(1)/route.hash
	$$(call run_stage,$(1)/logs/13_route,env $(3) $(PNR_RUN) flow/route_detail.tcl)
	@touch $$@

$(1)/final.hash: flow/finish.tcl flow/vt_swap.tcl flow/$(2).tcl $(BACKEND_FILES) $(1)/route.hash FORCE | $(1)/route.done
	$$(update_hash)
$(1)/final.done: $(1)/final.hash
	$$(call run_stage,$(1)/logs/14_final,env $(3) $(PNR_RUN) flow/finish.tcl)
	@touch $$@

$(1)/gds.hash: $(GDS_SCRIPT) $(CELL_GDS) $(6) $(1)/final.hash FORCE | $(1)/final.done
	$$(update_hash)
$(1)/gds.done: $(1)/gds.hash
	$$(call run_stage,$(1)/logs/15_gds,klayout -zz -r $(GDS_SCRIPT) -rd design=$(2) \
	    -rd def=$(1)/pnr/final.def -rd out=$(1)/pnr/final.gds -rd tech=$(KLAYOUT_TECH) \
	    -rd lefs="$(CELL_LEFS) $(BLOCK_LEFS_$(2))" -rd gds="$(CELL_GDS) $(6)" -rd empty='^fakeram')
	@touch $$@

$(1)/handoff.hash: flow/handoff.tcl flow/handoff_shift.tcl $(BACKEND_FILES) $(1)/gds.hash FORCE | $(1)/gds.done
	$$(update_hash)
$(1)/handoff.done: $(1)/handoff.hash
	@rm -rf $(1)/handoff
	$$(call run_stage,$(1)/logs/16_handoff_SS,env $(3) VIEW_CORNER=SS $(PNR_RUN) flow/handoff.tcl)
	$$(call run_stage,$(1)/logs/16_handoff_TT,env $(3) VIEW_CORNER=TT $(PNR_RUN) flow/handoff.tcl)
	$$(call run_stage,$(1)/logs/16_handoff_FF,env $(3) VIEW_CORNER=FF $(PNR_RUN) flow/handoff.tcl)
	$$(call run_stage,$(1)/logs/16_handoff_shift,env $(3) $(PNR_RUN) flow/handoff_shift.tcl)
	@rm -f $(1)/handoff/$(2).spef
	@touch $$@

doc/images/$(2)_routed.png: $(1)/final.done flow/picture.tcl
	$$(call run_stage,$(1)/logs/17_picture,env QT_QPA_PLATFORM=offscreen DESIGN=$(2) \
	    DEF_FILE=$(1)/pnr/final.def LEF_FILES="$(CELL_LEFS) $(BLOCK_LEFS_$(2))" IMAGE=$$@ \
	    openroad -no_splash -exit flow/picture.tcl)

endef

# The slice's GDS is merged into the top's, so a clean build makes it first.
$(SLICE)/pnr/final.gds: $(SLICE)/gds.done ;

BLOCK_LEFS_wcb_slice :=
BLOCK_LEFS_wcb_top   := $(VIEWS)/wcb_slice.lef

$(eval $(call backend_rules,$(SLICE),wcb_slice,$(SLICE_ENV),$(SLICE)/report.hash,$(SLICE)/report.done,))
$(eval $(call backend_rules,$(TOP),wcb_top,$(TOP_ENV),$(TOP)/report.hash,$(TOP)/report.done,$(SLICE)/pnr/final.gds))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules for every corner, so each corner's
# SPEF is a copy of the one extraction. The copies follow the views' stamp,
# so that views built before there were copies are completed without a new
# session.
HANDOFF_CORNERS := SS TT FF

# $(1) level folder, $(2) level name
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(1)/handoff/$(2)_$(corner).spef)
check_handoff = bash scripts/check_handoff.sh $(2) $(1)/handoff

define handoff_spef_rule
$(call handoff_spefs,$(1),$(2)): $(1)/handoff.done
	cp $(1)/pnr/final.spef $$@
endef

$(eval $(call handoff_spef_rule,$(SLICE),wcb_slice))
$(eval $(call handoff_spef_rule,$(TOP),wcb_top))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

slice-cts:          $(SLICE)/cts.done
slice-route-global: $(SLICE)/grt.done
slice-route:        $(SLICE)/route.done
slice-final:        $(SLICE)/final.done
slice-gds:          $(SLICE)/gds.done
slice-handoff:      $(SLICE)/handoff.done $(call handoff_spefs,$(SLICE),wcb_slice)
	@$(call check_handoff,$(SLICE),wcb_slice)
slice-picture:      doc/images/wcb_slice_routed.png

top-cts:            $(TOP)/cts.done
top-route-global:   $(TOP)/grt.done
top-route:          $(TOP)/route.done
top-final:          $(TOP)/final.done
top-gds:            $(TOP)/gds.done
top-handoff:        $(TOP)/handoff.done $(call handoff_spefs,$(TOP),wcb_top)
	@$(call check_handoff,$(TOP),wcb_top)
top-picture:        doc/images/wcb_top_routed.png

cts:      slice-cts top-cts
route:    slice-route top-route
gds:      slice-gds top-gds
handoff:  slice-handoff top-handoff
pictures: slice-picture top-picture

# The view check must fail on the slice's views without their FF Liberty,
# which the case links from the routed slice.
HANDOFF_CASE := $(CHECKS_DIR)/handoff_case

check-handoff-case: slice-handoff
	@rm -rf $(HANDOFF_CASE)
	@mkdir -p $(HANDOFF_CASE)/handoff
	@ln -s $(CURDIR)/$(SLICE)/handoff/* $(HANDOFF_CASE)/handoff/
	@rm $(HANDOFF_CASE)/handoff/wcb_slice_FF.lib
	@if $(call check_handoff,$(HANDOFF_CASE),wcb_slice) > $(HANDOFF_CASE).log 2>&1; then \
		cat $(HANDOFF_CASE).log; echo "CASE WRONG: the view check passed"; exit 1; \
	elif grep -q '^  missing or empty: wcb_slice_FF.lib$$' $(HANDOFF_CASE).log; then \
		cat $(HANDOFF_CASE).log; echo "CASE OK: the view check finds the FF Liberty missing"; \
	else \
		cat $(HANDOFF_CASE).log; echo "CASE WRONG: the view check failed for another reason"; exit 1; \
	fi

# It must also fail when the FF Liberty holds the SS view's delays, as a view
# written with several corners loaded does.
check-handoff-corner-case: slice-handoff
	@rm -rf $(HANDOFF_CASE)_corner
	@mkdir -p $(HANDOFF_CASE)_corner/handoff
	@ln -s $(CURDIR)/$(SLICE)/handoff/* $(HANDOFF_CASE)_corner/handoff/
	@rm $(HANDOFF_CASE)_corner/handoff/wcb_slice_FF.lib
	@sed 's/^library (wcb_slice_SS)/library (wcb_slice_FF)/' $(SLICE)/handoff/wcb_slice_SS.lib \
	    > $(HANDOFF_CASE)_corner/handoff/wcb_slice_FF.lib
	@if $(call check_handoff,$(HANDOFF_CASE)_corner,wcb_slice) > $(HANDOFF_CASE)_corner.log 2>&1; then \
		cat $(HANDOFF_CASE)_corner.log; echo "CASE WRONG: the view check passed"; exit 1; \
	elif grep -q '^  timing views not ordered by corner: VIEWS FAIL wcb_slice' $(HANDOFF_CASE)_corner.log; then \
		grep -E '^(  timing|HANDOFF)' $(HANDOFF_CASE)_corner.log; \
		echo "CASE OK: the view check finds the FF Liberty with the SS delays"; \
	else \
		cat $(HANDOFF_CASE)_corner.log; echo "CASE WRONG: the view check failed for another reason"; exit 1; \
	fi

# And when the shift SDC is the repository's file, which sources the helper.
check-handoff-sdc-case: slice-handoff
	@rm -rf $(HANDOFF_CASE)_sdc
	@mkdir -p $(HANDOFF_CASE)_sdc/handoff
	@ln -s $(CURDIR)/$(SLICE)/handoff/* $(HANDOFF_CASE)_sdc/handoff/
	@rm $(HANDOFF_CASE)_sdc/handoff/wcb_slice.shift.sdc
	@cp constraints/wcb_slice.shift.sdc $(HANDOFF_CASE)_sdc/handoff/wcb_slice.shift.sdc
	@if $(call check_handoff,$(HANDOFF_CASE)_sdc,wcb_slice) > $(HANDOFF_CASE)_sdc.log 2>&1; then \
		cat $(HANDOFF_CASE)_sdc.log; echo "CASE WRONG: the view check passed"; exit 1; \
	elif grep -q '^  wcb_slice.shift.sdc sources a script$$' $(HANDOFF_CASE)_sdc.log; then \
		grep -E '^(  wcb_slice|HANDOFF)' $(HANDOFF_CASE)_sdc.log; \
		echo "CASE OK: the view check finds the shift SDC sourcing a script"; \
	else \
		cat $(HANDOFF_CASE)_sdc.log; echo "CASE WRONG: the view check failed for another reason"; exit 1; \
	fi

check-cases: check-handoff-case check-handoff-corner-case check-handoff-sdc-case

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# Feed points of the top's supply bumps for the [power] table of its sign-off
# configuration. The table is pasted from this file whenever the die or the
# M9 straps move.
$(TOP)/reports/bump_sources.toml: $(TOP)/final.done flow/bump_sources.tcl flow/wcb_top.tcl
	$(call run_stage,$(TOP)/logs/18_bumps,env $(TOP_ENV) $(PNR_RUN) flow/bump_sources.tcl)

top-bumps: $(TOP)/reports/bump_sources.toml

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# One whole run a level, the slice first, since the top's run reads the
# slice's verdict. Each run writes its own log beside its report.
signoff-slice: $(SLICE)/gds.done
	@mkdir -p build/signoff
	signoff run signoff/wcb_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/wcb_slice.log 2>&1; \
	    status=$$?; tail -3 build/signoff/wcb_slice.log; exit $$status

signoff-top: $(TOP)/gds.done $(SLICE)/handoff.done
	@mkdir -p build/signoff
	signoff run signoff/wcb_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/wcb_top.log 2>&1; \
	    status=$$?; tail -3 build/signoff/wcb_top.log; exit $$status

signoff-levels: signoff-slice
	$(MAKE) --no-print-directory signoff-top

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# Every level is built to GDS and hand-off views, each level's sign-off runs
# whole, the slice first, and then the project's own checks of both levels.
# The kit update (eco/eco_stage.mk) adds its ECO builds, the whole sign-off
# of both updated levels after the pre-update runs, and its own checks.
# Every part runs even when an earlier one fails, each into its own log, and
# the target fails unless every part passed. A sign-off run passes only with
# SIGNOFF PASS, because SIGNOFF OPEN also exits with 0. The summary ends with
# each level's last SIGNOFF line, copied from the sign-off command's output,
# and then a line on the parts, which is not a sign-off verdict.
SIGNOFF_LOGS   := build/signoff/parts
SIGNOFF_BUILDS := slice-handoff top-handoff
SIGNOFF_RUNS   := signoff-slice signoff-top
SIGNOFF_CHECKS := check-flat-timing check-insertion check-scan-slice check-scan-top check-slvt \
                  check-floorplan-slice check-floorplan-top check-reset-x check-reset-x-routed
SIGNOFF_LEVELS := wcb_slice wcb_top

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/summary.txt $(foreach level,$(SIGNOFF_LEVELS),build/signoff/$(level).log)
	@failed=""; \
	for part in $(SIGNOFF_BUILDS) $(SIGNOFF_RUNS) $(SIGNOFF_CHECKS); do \
		log=$(SIGNOFF_LOGS)/$$part.log; \
		echo "== $$part"; \
		if $(MAKE) --no-print-directory $$part > $$log 2>&1; then status=PASS; else status=FAIL; fi; \
		case $$part in signoff-*) \
			level=$${part#signoff-}; \
			verdict=$$(grep '^SIGNOFF ' build/signoff/wcb_$$level.log 2>/dev/null | tail -1); \
			case "$$status $$verdict" in "PASS SIGNOFF PASS"*) ;; "PASS SIGNOFF OPEN"*) status=OPEN ;; *) status=FAIL ;; esac; \
			line="$$verdict" ;; \
		*) line=$$(grep -E '(PASS|FAIL)' $$log | tail -1) ;; \
		esac; \
		[ $$status = PASS ] || failed="$$failed $$part"; \
		printf '%-5s %-22s %s\n' $$status $$part "$${line:-see $$log}" >> $(SIGNOFF_LOGS)/summary.txt; \
	done; \
	echo >> $(SIGNOFF_LOGS)/summary.txt; \
	for level in $(SIGNOFF_LEVELS); do \
		verdict=$$(grep '^SIGNOFF ' build/signoff/$$level.log 2>/dev/null | tail -1); \
		printf '%-10s %s\n' $$level "$${verdict:-no SIGNOFF line in build/signoff/$$level.log}" >> $(SIGNOFF_LOGS)/summary.txt; \
	done; \
	if [ -n "$$failed" ]; then \
		echo "Some parts failed:$$failed (logs in $(SIGNOFF_LOGS))" >> $(SIGNOFF_LOGS)/summary.txt; \
	else \
		echo "All parts passed" >> $(SIGNOFF_LOGS)/summary.txt; \
	fi; \
	echo; cat $(SIGNOFF_LOGS)/summary.txt; \
	test -z "$$failed"

.PHONY: slice-cts slice-route-global slice-route slice-final slice-gds slice-handoff slice-picture \
        top-cts top-route-global top-route top-final top-gds top-handoff top-picture \
        cts route gds handoff pictures check-handoff-case check-handoff-corner-case check-handoff-sdc-case top-bumps signoff-slice signoff-top signoff-levels signoff
