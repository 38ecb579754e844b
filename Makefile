# ==============================================================================
# Makefile  Denebola-WCB build from RTL to placed database
# ==============================================================================

include tools/tools.mk

.DEFAULT_GOAL := place

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
BUILD        := build

export PLATFORM_DIR THREADS SYNTH_THREADS FLOW_HOOKS
export FLOW_DIR        := $(CURDIR)/flow
export CONSTRAINTS_DIR := $(CURDIR)/constraints

RTL_FILES  := $(sort $(wildcard rtl/*.v rtl/*.sv))
FLOW_FILES := flow/setup.tcl $(wildcard tools/hooks/*.tcl)

# ------------------------------------------------------------------------------
# Libraries for synthesis, slow corner
# ------------------------------------------------------------------------------

SS_LIBS := \
	$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib
CELL_LEFS  := \
	$(LEF_DIR)/asap7_tech_1x_201209.lef \
	$(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(LEF_DIR)/fakeram_256x128.lef \
	$(LEF_DIR)/fakeram7_64x256.lef

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates. Each
# stage has a .hash file that is rewritten only when the digest of its inputs
# differs, and the stage's .done stamp depends on it.
define update_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE %.done,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "Inputs of $(@F) changed"; fi
endef

# Run time and peak memory of every stage go beside its log.
define run_stage
	@mkdir -p $(dir $(1))
	@echo "== $(notdir $(1))"
	@/usr/bin/time -f "%e s %M kB" -o $(1).time $(2) > $(1).log 2>&1 || { tail -30 $(1).log; exit 1; }
	@cat $(1).time
endef

FORCE:

# ------------------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------------------

SLICE     := $(BUILD)/wcb_slice
SLICE_ENV := DESIGN=wcb_slice RESULTS_DIR=$(CURDIR)/$(SLICE)/pnr REPORTS_DIR=$(CURDIR)/$(SLICE)/reports \
             NETLIST=$(CURDIR)/$(SLICE)/synth/synth.v

$(SLICE)/synth.hash: $(RTL_FILES) $(SYNTH_SCRIPT) constraints/wcb_slice.func.sdc tools/tools.mk FORCE
	$(update_hash)
$(SLICE)/synth.done: $(SLICE)/synth.hash
	$(call run_stage,$(SLICE)/logs/0_synth,env RTL_FILES="$(RTL_FILES)" LIB_FILES="$(SS_LIBS) $(MACRO_LIBS)" \
	    LEF_FILES="$(CELL_LEFS)" SDC_FILE=constraints/wcb_slice.func.sdc BLACKBOXES="" \
	    $(SYNTH_RUN) wcb_slice $(SLICE)/synth)
	@touch $@

$(SLICE)/floorplan.hash: flow/floorplan.tcl flow/slice_macros.tcl flow/slice_pins.tcl flow/pdn.tcl flow/slice_grid.tcl flow/scan_swap.tcl \
                         flow/wcb_slice.tcl $(FLOW_FILES) constraints/wcb_slice.func.sdc constraints/wcb_slice.shift.sdc \
                         $(SLICE)/synth.hash FORCE | $(SLICE)/synth.done
	$(update_hash)
$(SLICE)/floorplan.done: $(SLICE)/floorplan.hash
	$(call run_stage,$(SLICE)/logs/1_floorplan,env $(SLICE_ENV) $(PNR_RUN) flow/floorplan.tcl)
	$(call run_stage,$(SLICE)/logs/2_pdn,env $(SLICE_ENV) $(PNR_RUN) flow/pdn.tcl)
	$(call run_stage,$(SLICE)/logs/3_scan,env $(SLICE_ENV) $(PNR_RUN) flow/scan_swap.tcl)
	@touch $@

$(SLICE)/global.hash: flow/global_place.tcl flow/scan_stitch.tcl flow/wcb_slice.tcl $(FLOW_FILES) \
                      $(SLICE)/floorplan.hash FORCE | $(SLICE)/floorplan.done
	$(update_hash)
$(SLICE)/global.done: $(SLICE)/global.hash
	$(call run_stage,$(SLICE)/logs/4_global,env $(SLICE_ENV) $(PNR_RUN) flow/global_place.tcl)
	$(call run_stage,$(SLICE)/logs/5_stitch,env $(SLICE_ENV) $(PNR_RUN) flow/scan_stitch.tcl)
	@touch $@

$(SLICE)/place.hash: flow/detail_place.tcl flow/repair_timing.tcl flow/wcb_slice.tcl $(FLOW_FILES) \
                     $(SLICE)/global.hash FORCE | $(SLICE)/global.done
	$(update_hash)
$(SLICE)/place.done: $(SLICE)/place.hash
	$(call run_stage,$(SLICE)/logs/6_detail,env $(SLICE_ENV) $(PNR_RUN) flow/detail_place.tcl)
	$(call run_stage,$(SLICE)/logs/7_repair,env $(SLICE_ENV) $(PNR_RUN) flow/repair_timing.tcl)
	@touch $@

$(SLICE)/report.hash: flow/report_place.tcl flow/slice_report.tcl flow/wcb_slice.tcl $(FLOW_FILES) $(SLICE)/place.hash FORCE | $(SLICE)/place.done
	$(update_hash)
$(SLICE)/report.done: $(SLICE)/report.hash
	$(call run_stage,$(SLICE)/logs/8_report,env $(SLICE_ENV) STAGE=7_place $(PNR_RUN) flow/report_place.tcl)
	@touch $@

# Timing views of the placed slice, one session a corner, for the top.
$(SLICE)/views.hash: flow/abstract.tcl $(FLOW_FILES) constraints/wcb_slice.func.sdc $(SLICE)/place.hash FORCE | $(SLICE)/place.done
	$(update_hash)
$(SLICE)/views.done: $(SLICE)/views.hash
	$(call run_stage,$(SLICE)/logs/9_views_SS,env $(SLICE_ENV) VIEW_CORNER=SS $(PNR_RUN) flow/abstract.tcl)
	$(call run_stage,$(SLICE)/logs/9_views_TT,env $(SLICE_ENV) VIEW_CORNER=TT $(PNR_RUN) flow/abstract.tcl)
	$(call run_stage,$(SLICE)/logs/9_views_FF,env $(SLICE_ENV) VIEW_CORNER=FF $(PNR_RUN) flow/abstract.tcl)
	@touch $@

slice-synth:     $(SLICE)/synth.done
slice-floorplan: $(SLICE)/floorplan.done
slice-global:    $(SLICE)/global.done
slice-place:     $(SLICE)/report.done
slice-views:     $(SLICE)/views.done

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

TOP       := $(BUILD)/wcb_top
VIEWS     := $(CURDIR)/$(SLICE)/handoff
TOP_ENV   := DESIGN=wcb_top RESULTS_DIR=$(CURDIR)/$(TOP)/pnr REPORTS_DIR=$(CURDIR)/$(TOP)/reports \
             NETLIST=$(CURDIR)/$(TOP)/synth/synth.v BLOCK_VIEWS=$(VIEWS)

# The top is built on the routed slice's hand-off views (flow/backend.mk).
$(TOP)/synth.hash: $(RTL_FILES) $(SYNTH_SCRIPT) constraints/wcb_top.func.sdc tools/tools.mk $(SLICE)/handoff.hash FORCE | $(SLICE)/handoff.done
	$(update_hash)
$(TOP)/synth.done: $(TOP)/synth.hash
	$(call run_stage,$(TOP)/logs/0_synth,env RTL_FILES="$(RTL_FILES)" LIB_FILES="$(SS_LIBS) $(MACRO_LIBS) $(VIEWS)/wcb_slice_SS.lib" \
	    LEF_FILES="$(CELL_LEFS) $(VIEWS)/wcb_slice.lef" SDC_FILE=constraints/wcb_top.func.sdc BLACKBOXES="wcb_slice" \
	    $(SYNTH_RUN) wcb_top $(TOP)/synth)
	@touch $@

$(TOP)/floorplan.hash: flow/floorplan.tcl flow/top_macros.tcl flow/top_pins.tcl flow/top_regions.tcl flow/pdn.tcl flow/top_grid.tcl flow/scan_swap.tcl \
                       flow/wcb_top.tcl $(FLOW_FILES) constraints/wcb_top.func.sdc constraints/wcb_top.shift.sdc \
                       $(TOP)/synth.hash FORCE | $(TOP)/synth.done
	$(update_hash)
$(TOP)/floorplan.done: $(TOP)/floorplan.hash
	$(call run_stage,$(TOP)/logs/1_floorplan,env $(TOP_ENV) $(PNR_RUN) flow/floorplan.tcl)
	$(call run_stage,$(TOP)/logs/2_pdn,env $(TOP_ENV) $(PNR_RUN) flow/pdn.tcl)
	$(call run_stage,$(TOP)/logs/3_scan,env $(TOP_ENV) $(PNR_RUN) flow/scan_swap.tcl)
	@touch $@

$(TOP)/global.hash: flow/global_place.tcl flow/scan_stitch.tcl flow/wcb_top.tcl $(FLOW_FILES) \
                    $(TOP)/floorplan.hash FORCE | $(TOP)/floorplan.done
	$(update_hash)
$(TOP)/global.done: $(TOP)/global.hash
	$(call run_stage,$(TOP)/logs/4_global,env $(TOP_ENV) $(PNR_RUN) flow/global_place.tcl)
	$(call run_stage,$(TOP)/logs/5_stitch,env $(TOP_ENV) SLICE_CHAINS=$(CURDIR)/$(SLICE)/reports/scan_chains.txt $(PNR_RUN) flow/scan_stitch.tcl)
	@touch $@

$(TOP)/place.hash: flow/detail_place.tcl flow/repair_timing.tcl flow/wcb_top.tcl $(FLOW_FILES) \
                   $(TOP)/global.hash FORCE | $(TOP)/global.done
	$(update_hash)
$(TOP)/place.done: $(TOP)/place.hash
	$(call run_stage,$(TOP)/logs/6_detail,env $(TOP_ENV) $(PNR_RUN) flow/detail_place.tcl)
	$(call run_stage,$(TOP)/logs/7_repair,env $(TOP_ENV) $(PNR_RUN) flow/repair_timing.tcl)
	@touch $@

$(TOP)/report.hash: flow/report_place.tcl flow/top_report.tcl flow/wcb_top.tcl $(FLOW_FILES) $(TOP)/place.hash FORCE | $(TOP)/place.done
	$(update_hash)
$(TOP)/report.done: $(TOP)/report.hash
	$(call run_stage,$(TOP)/logs/8_report,env $(TOP_ENV) STAGE=7_place $(PNR_RUN) flow/report_place.tcl)
	@touch $@

# One global route of the placed top, for its congestion and overflow.
$(TOP)/groute.hash: flow/global_route.tcl flow/wcb_top.tcl $(FLOW_FILES) $(TOP)/place.hash FORCE | $(TOP)/report.done
	$(update_hash)
$(TOP)/groute.done: $(TOP)/groute.hash
	$(call run_stage,$(TOP)/logs/9_groute,env $(TOP_ENV) $(PNR_RUN) flow/global_route.tcl)
	@touch $@

top-synth:     $(TOP)/synth.done
top-floorplan: $(TOP)/floorplan.done
top-place:     $(TOP)/report.done
top-groute:    $(TOP)/groute.done

# ------------------------------------------------------------------------------
# Levels together
# ------------------------------------------------------------------------------

synth:     slice-synth top-synth
floorplan: slice-floorplan top-floorplan
place:     slice-place top-place

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The slice through global placement, held to its constraints, macros,
# supplies and floorplan targets, then proved equal to its RTL.
ci-flow: $(SLICE)/global.done
	$(call run_stage,$(SLICE)/logs/ci_placed,env $(SLICE_ENV) STAGE=5_stitch $(PNR_RUN) scripts/check_placed.tcl)
	$(call run_stage,$(SLICE)/logs/ci_floorplan,env $(SLICE_ENV) STAGE=5_stitch $(PNR_RUN) scripts/check_floorplan.tcl)
	env $(SLICE_ENV) STAGE=5_stitch PNR_RUN="$(PNR_RUN)" bash scripts/check_selftest.sh
	$(call run_stage,$(SLICE)/logs/ci_equiv,$(EQUIV_RUN) wcb_slice $(SLICE) "$(RTL_FILES)" "$(SS_LIBS) $(MACRO_LIBS)" rst_n)

check-placed-slice: $(SLICE)/place.done
	env $(SLICE_ENV) STAGE=7_place $(PNR_RUN) scripts/check_placed.tcl
check-placed-top: $(TOP)/place.done
	env $(TOP_ENV) STAGE=7_place $(PNR_RUN) scripts/check_placed.tcl

check-floorplan-slice: $(SLICE)/place.done
	env $(SLICE_ENV) STAGE=7_place $(PNR_RUN) scripts/check_floorplan.tcl
check-floorplan-top: $(TOP)/place.done
	env $(TOP_ENV) STAGE=7_place SLICE_CHAINS=$(CURDIR)/$(SLICE)/reports/scan_chains.txt $(PNR_RUN) scripts/check_floorplan.tcl

# The checks must fail on the stored bad inputs.
check-selftest: $(SLICE)/global.done
	env $(SLICE_ENV) STAGE=5_stitch PNR_RUN="$(PNR_RUN)" bash scripts/check_selftest.sh

# Reset, SLVT and scan checks of the project, where present
-include scripts/checks.mk

# Testbench runs and throughput runs outside sign-off
-include tb/tb.mk

# Clock tree, routing, views and sign-off runs
-include flow/backend.mk

# The updated kit and the estimate of its effect
-include eco/eco.mk

# Kit update by ECO on each routed level
-include eco/eco_stage.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 12
CI_OUT       := $(BUILD)/signoff/ci

# Function checks of both levels, the slice's flow through global placement
# with its checks and equivalence proof, the early sign-off of both levels, and
# the four-state reset simulation.
ci: ci-function ci-flow ci-early check-reset-x

# The two levels run side by side, each on half the jobs.
CI_FUNCTION := lock,design,bench,coverage,mutants

ci-function:
	@mkdir -p $(CI_OUT)
	@$(SIGNOFF) run signoff/wcb_top.toml --only $(CI_FUNCTION) --out $(CI_OUT)/wcb_top \
	    -j $$(( $(SIGNOFF_JOBS) / 2 )) > $(CI_OUT)/wcb_top.log 2>&1 & top=$$!; \
	$(SIGNOFF) run signoff/wcb_slice.toml --only $(CI_FUNCTION) --out $(CI_OUT)/wcb_slice \
	    -j $$(( $(SIGNOFF_JOBS) / 2 )) > $(CI_OUT)/wcb_slice.log 2>&1 & slice=$$!; \
	status=0; wait $$top || status=1; wait $$slice || status=1; \
	cat $(CI_OUT)/wcb_top.log $(CI_OUT)/wcb_slice.log; exit $$status

# The slice is judged on its placed and stitched database, the top on a
# netlist synthesized against the placed slice's views, since CI does not
# route the slice.
CI_TOP := $(BUILD)/ci/wcb_top

$(CI_TOP)/synth.hash: $(RTL_FILES) $(SYNTH_SCRIPT) constraints/wcb_top.func.sdc tools/tools.mk $(SLICE)/views.hash FORCE | $(SLICE)/views.done
	$(update_hash)
$(CI_TOP)/synth.done: $(CI_TOP)/synth.hash
	$(call run_stage,$(CI_TOP)/logs/0_synth,env RTL_FILES="$(RTL_FILES)" \
	    LIB_FILES="$(SS_LIBS) $(MACRO_LIBS) $(CURDIR)/$(SLICE)/views/wcb_slice_SS.lib" \
	    LEF_FILES="$(CELL_LEFS) $(CURDIR)/$(SLICE)/views/wcb_slice.lef" SDC_FILE=constraints/wcb_top.func.sdc \
	    BLACKBOXES="wcb_slice" $(SYNTH_RUN) wcb_top $(CI_TOP)/synth)
	@touch $@

ci-early: $(SLICE)/global.done $(CI_TOP)/synth.done
	$(SIGNOFF) run signoff/wcb_slice.toml --early $(SLICE)/pnr/5_stitch.def \
	    --out $(CI_OUT)/wcb_slice.early -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/wcb_top.toml --early $(CI_TOP)/synth/synth.v -D slice_views=$(SLICE)/views \
	    --out $(CI_OUT)/wcb_top.early -j $(SIGNOFF_JOBS)

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

model:
	@if [ -f model/Makefile ]; then $(MAKE) -C model; \
	elif [ -f model/model.mk ]; then $(MAKE) -f model/model.mk; \
	else echo "model/Makefile or model/model.mk is missing"; exit 1; fi

clean-flow:
	rm -rf $(SLICE) $(TOP)

.PHONY: FORCE slice-synth slice-floorplan slice-global slice-place slice-views \
        top-synth top-floorplan top-place top-groute synth floorplan place \
        ci-flow check-placed-slice check-placed-top check-floorplan-slice check-floorplan-top \
        check-selftest model clean-flow ci ci-function ci-early
