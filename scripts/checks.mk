# ==============================================================================
# checks.mk  Reset, SLVT, scan, flat timing, class and release checks
# ==============================================================================

ifndef SIM
include tools/tools.mk
endif
ifndef SIM_CHECK
include tools/sim.mk
endif

FLOW_HOME     ?= /opt/orfs/flow
CHECKS_DIR    := build/checks
CHECK_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_MAKE     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECK_MACROS  := macros/fakeram_256x128.v macros/fakeram7_64x256.v

# The checks of routed levels read the build folder named here, and write
# only under CHECKS_DIR, so that another build can be judged in place.
CHECK_BUILD ?= build
CHECK_SLICE  = $(CHECK_BUILD)/wcb_slice
CHECK_TOP    = $(CHECK_BUILD)/wcb_top

# Output of the sign-off runs of that build, whose extraction the flat
# sessions read
CHECK_SIGNOFF ?= $(CHECK_BUILD)/signoff

# ------------------------------------------------------------------------------
# Cell models from Liberty
# ------------------------------------------------------------------------------

# The kit has Verilog models for the R flavour only, so the L and SL cells
# get models written from their slow Liberty files. The clock gate has only a
# state table there and comes from tb/ICGx1_ASAP7_75t_L.sv instead, with its
# larger sizes in scripts/clock_gates.sv.
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
CHECK_LIBS  := $(foreach family,SEQ INVBUF SIMPLE AO OA,$(foreach vt,LVT SLVT, \
                 $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
GATE_MODELS := $(CELL_MODELS) tb/ICGx1_ASAP7_75t_L.sv scripts/clock_gates.sv $(CHECK_MACROS)

$(CELL_MODELS): $(CHECK_LIBS)
	@test $(words $(CHECK_LIBS)) -eq 10 || { echo "expected 10 Liberty files in $(CHECK_LIB_DIR), found $(words $(CHECK_LIBS))"; exit 1; }
	@mkdir -p $(@D)
	@echo "== cell models from $(words $(CHECK_LIBS)) Liberty files"
	@yosys -q -p "$(foreach lib,$(CHECK_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	@mv $@.new $@

# ------------------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------------------

RESET_X_RTL   ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
RESET_X_BENCH := scripts/check_reset_x.sv tb/ICGx1_ASAP7_75t_L.sv $(CHECK_MACROS)
RESET_X_LINES := ^(ing_ready rose|traffic|unknown|scan_out not judged|RESET-X)

# $(1) work folder, $(2) design files, $(3) plusargs. Passes only on exit 0
# with a PASS line.
# The run is stopped after 10 minutes, far beyond its usual few seconds.
define reset_x_run
	@mkdir -p $(1)
	@status=0; timeout 600 $(SIM_CHECK) $(1)/sim wcb_reset_x_check $(RESET_X_BENCH) $(2) $(3) > $(1)/sim.log 2>&1 || status=$$?; \
	grep -E '$(RESET_X_LINES)' $(1)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^RESET-X PASS' $(1)/sim.log; then \
		grep -q '^RESET-X' $(1)/sim.log || echo "RESET-X FAIL: no verdict, exit $$status, log $(1)/sim.log"; \
		exit 1; \
	fi
endef

check-reset-x:
	$(call reset_x_run,$(CHECKS_DIR)/reset_x,$(RESET_X_RTL))

# Gate netlists of both levels from synthesis, before scan
RESET_X_NETLISTS := build/wcb_top/synth/synth.v build/wcb_slice/synth/synth.v

check-reset-x-gates: $(CELL_MODELS)
	@for file in $(RESET_X_NETLISTS); do \
		test -f $$file || { echo "RESET-X FAIL: $$file is missing, synthesis has not run"; exit 1; }; \
	done
	$(call reset_x_run,$(CHECKS_DIR)/reset_x_gates,$(GATE_MODELS) $(RESET_X_NETLISTS))

# Routed netlists of both levels, scan chains stitched, so scan_out is not
# judged (scripts/check_reset_x.sv)
RESET_X_ROUTED ?= $(CHECK_TOP)/pnr/final.v $(CHECK_SLICE)/pnr/final.v

check-reset-x-routed: $(CELL_MODELS)
	@for file in $(RESET_X_ROUTED); do \
		test -f $$file || { echo "RESET-X FAIL: $$file is missing, the level is not routed"; exit 1; }; \
	done
	$(call reset_x_run,$(CHECKS_DIR)/reset_x_routed,$(GATE_MODELS) $(RESET_X_ROUTED),+scan_out_free)

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

SLVT_SLICE_DEF ?= $(firstword $(wildcard $(CHECK_SLICE)/pnr/final.def $(CHECK_SLICE)/pnr/7_place.def))
SLVT_TOP_DEF   ?= $(firstword $(wildcard $(CHECK_TOP)/pnr/final.def $(CHECK_TOP)/pnr/7_place.def))

check-slvt:
	@test -n "$(SLVT_SLICE_DEF)" -a -n "$(SLVT_TOP_DEF)" || { echo "SLVT FAIL: no placed DEF of both levels"; exit 1; }
	python3 scripts/check_slvt.py --slice $(SLVT_SLICE_DEF) --top $(SLVT_TOP_DEF) --limit 25

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

# The routed slice is judged from its final database, and the top from its
# final netlist with the routed slice's netlist under every copy, so that each
# top chain shifts through the slice chains that it strings.
SCAN_DATABASE     ?= $(CHECK_SLICE)/pnr/final.odb
SCAN_CHAINS       ?= $(CHECK_SLICE)/reports/scan_chains.txt
SCAN_TOP_NETLIST  ?= $(CHECK_TOP)/pnr/final.v
SCAN_TOP_CHAINS   ?= $(CHECK_TOP)/reports/scan_chains.txt
SCAN_BLOCK        ?= $(CHECK_SLICE)/pnr/final.v

# The netlist is written from the database by the router, on 4 threads.
check-scan-slice check-scan-case: THREADS = 4

check-scan-slice: $(CELL_MODELS)
	python3 scripts/check_scan.py --database $(SCAN_DATABASE) --pnr-run "$(PNR_RUN)" \
		--chains $(SCAN_CHAINS) --models $(GATE_MODELS) --sim "$(SIM_CHECK)" --work $(CHECKS_DIR)/scan_slice

check-scan-top: $(CELL_MODELS)
	python3 scripts/check_scan.py --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
		--block $(SCAN_BLOCK) --block-chains $(SCAN_CHAINS) \
		--models $(GATE_MODELS) --sim "$(SIM_CHECK)" --work $(CHECKS_DIR)/scan_top

check-scan: check-scan-slice check-scan-top

# ------------------------------------------------------------------------------
# Flat timing of both levels
# ------------------------------------------------------------------------------

# Both routed netlists are linked as one design, one corner a session, on 4
# threads. Each session reads the sign-off extraction of its corner for both
# levels (<level>/parasitics/SS.spef or FF.spef under CHECK_SIGNOFF), and
# the check fails where one is missing. The router's SPEF is not read.
FLAT_DIR              ?= $(CHECKS_DIR)/flat
FLAT_MODES            ?= func shift
FLAT_CORNERS          ?= SS FF
FLAT_TOP_PARASITICS   ?= $(CHECK_SIGNOFF)/wcb_top/parasitics
FLAT_BLOCK_PARASITICS ?= $(CHECK_SIGNOFF)/wcb_slice/parasitics
FLAT_EXTRA            ?=
FLAT_RUN = python3 scripts/check_flat.py --pnr-run "$(PNR_RUN)" --script scripts/flat_timing.tcl \
           --top-netlist $(CHECK_TOP)/pnr/final.v --top-parasitics $(FLAT_TOP_PARASITICS) \
           --block-netlist $(CHECK_SLICE)/pnr/final.v --block-parasitics $(FLAT_BLOCK_PARASITICS) \
           --corners $(FLAT_CORNERS) $(if $(FLAT_EXTRA),--extra $(FLAT_EXTRA))

check-flat-timing check-insertion check-flat-timing-case check-flat-spef-case check-insertion-case: THREADS = 4

check-flat-timing:
	$(FLAT_RUN) --check timing --modes $(FLAT_MODES) --work $(FLAT_DIR)/timing

# Over the core_clk registers and SRAMs of both levels. The skew is the
# specification's limit (section 8.1), and the latest arrival is held 40 ps
# under its 600 ps, as release 1.1's margin for a rebuilt or updated top.
INSERTION_LIMIT_PS ?= 560
SKEW_LIMIT_PS      ?= 100

check-insertion:
	$(FLAT_RUN) --check insertion --clock core_clk \
		--insertion-limit $(INSERTION_LIMIT_PS) --skew-limit $(SKEW_LIMIT_PS) --work $(FLAT_DIR)/insertion

# ------------------------------------------------------------------------------
# Hold buffers and power by class
# ------------------------------------------------------------------------------

# Each routed level's hold buffers by path class, read by the router from its
# final database on 4 threads. The tables go to HOLD_DIR.
HOLD_DIR        ?= $(CHECKS_DIR)/hold
CHECK_SLICE_ECO  = $(CHECK_BUILD)/wcb_slice_eco
CHECK_TOP_ECO    = $(CHECK_BUILD)/wcb_top_eco

# $(1) level, $(2) level folder, $(3) kit
hold_classes = env DESIGN=$(1) RESULTS_DIR=$(abspath $(2))/pnr REPORTS_DIR=$(abspath $(HOLD_DIR))/$(notdir $(2)) \
               PLATFORM_DIR=$(abspath $(3)) STAGE=final $(PNR_RUN) scripts/hold_buffers.tcl

hold-classes-slice hold-classes-top hold-classes-slice-eco hold-classes-top-eco hold-classes-case: THREADS = 4

hold-classes-slice:
	$(call hold_classes,wcb_slice,$(CHECK_SLICE),$(PLATFORM_DIR))
hold-classes-top:
	$(call hold_classes,wcb_top,$(CHECK_TOP),$(PLATFORM_DIR))
hold-classes-slice-eco:
	$(call hold_classes,wcb_slice,$(CHECK_SLICE_ECO),$(CHECK_BUILD)/kit)
hold-classes-top-eco:
	$(call hold_classes,wcb_top,$(CHECK_TOP_ECO),$(CHECK_BUILD)/kit)
hold-classes: hold-classes-slice hold-classes-top hold-classes-slice-eco hold-classes-top-eco

# Hold of the top's data inputs, as the post-tree repair saw it (the
# placement estimate after that repair) and on the routed extraction, with
# the hold buffers of each port's worst path and those that could go.
HOLD_PORTS_TOP ?= ^(ing_valid|ing_hdr|ing_data|hrsp_ready|fput_credit|fcmp_valid|fcmp_data)
HOLD_KEEP_PS   ?= 3
hold_ports = env DESIGN=wcb_top RESULTS_DIR=$(abspath $(CHECK_TOP))/pnr REPORTS_DIR=$(abspath $(HOLD_DIR))/ports \
             BLOCK_VIEWS=$(abspath $(CHECK_SLICE))/handoff STAGE=$(1) PARASITICS=$(2) \
             HOLD_PORTS='$(HOLD_PORTS_TOP)' HOLD_KEEP=$(HOLD_KEEP_PS) $(PNR_RUN) scripts/hold_ports.tcl
hold-ports-top: THREADS = 4
hold-ports-top:
	$(call hold_ports,9_post_cts,placement)
	$(call hold_ports,final,extracted)

# Power and area by cell class from the power table of each level's sign-off
# run. The top's slices draw the power of the slice's own run.
POWER_SLICE     ?= $(CHECK_SIGNOFF)/wcb_slice
POWER_TOP       ?= $(CHECK_SIGNOFF)/wcb_top
POWER_SLICE_ECO ?= $(CHECK_SIGNOFF)/wcb_slice_eco
POWER_TOP_ECO   ?= $(CHECK_SIGNOFF)/wcb_top_eco
POWER_CELLS     := asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef
POWER_LEFS      := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(POWER_CELLS))
POWER_ECO_LEFS   = $(addprefix $(CHECK_BUILD)/kit/lef/,$(POWER_CELLS))

# $(1) label, $(2) sign-off output, then further options
power_classes = python3 scripts/power_breakdown.py --label $(1) --instances $(2)/power/instances.tsv \
                --report $(2)/report.json --limits signoff/$(patsubst %_eco,%,$(1)).limits.toml

power-classes-slice:
	$(call power_classes,wcb_slice,$(POWER_SLICE)) --lef $(POWER_LEFS)
power-classes-top:
	$(call power_classes,wcb_top,$(POWER_TOP)) --block wcb_slice=$(POWER_SLICE)/report.json \
	    --lef $(POWER_LEFS) $(CHECK_SLICE)/handoff/wcb_slice.lef
power-classes-slice-eco:
	$(call power_classes,wcb_slice_eco,$(POWER_SLICE_ECO)) --lef $(POWER_ECO_LEFS)
power-classes-top-eco:
	$(call power_classes,wcb_top_eco,$(POWER_TOP_ECO)) --block wcb_slice=$(POWER_SLICE_ECO)/report.json \
	    --lef $(POWER_ECO_LEFS) $(CHECK_SLICE_ECO)/handoff/wcb_slice.lef
power-classes: power-classes-slice power-classes-top power-classes-slice-eco power-classes-top-eco

# ------------------------------------------------------------------------------
# Release 1.1 targets
# ------------------------------------------------------------------------------

# The project's own tightening for release 1.1. Release 1.0 had 61,745 hold
# buffers in the updated block and a narrowest slice port window of +5.0 ps.
RECOVERY_HOLD_LIMIT           ?= 30870
RECOVERY_WINDOW_LIMIT_PS      ?= 5.0
RECOVERY_DIR                  ?= $(CHECKS_DIR)/recovery
RECOVERY_SLICE_HOLD            = $(HOLD_DIR)/wcb_slice_eco/final_hold_buffers.txt
RECOVERY_TOP_HOLD              = $(HOLD_DIR)/wcb_top_eco/final_hold_buffers.txt
RECOVERY_SLICE_PARASITICS     ?= $(CHECK_SIGNOFF)/wcb_slice/parasitics
RECOVERY_SLICE_ECO_PARASITICS ?= $(CHECK_SIGNOFF)/wcb_slice_eco/parasitics

# The port windows are timed by the router on the level's final database with
# the sign-off command's SS extraction, one session a level on 4 threads.
# $(1) hold table of the updated slice, $(2) work folder
recovery_run = python3 scripts/check_recovery.py --pnr-run "$(PNR_RUN)" --script scripts/port_window.tcl \
               --slice-hold $(1) $(CHECK_SLICE_ECO)/pnr/final.odb \
               --top-hold $(RECOVERY_TOP_HOLD) $(CHECK_TOP_ECO)/pnr/final.odb \
               --copies 8 --hold-limit $(RECOVERY_HOLD_LIMIT) \
               --window wcb_slice $(CHECK_SLICE)/pnr/final.odb $(RECOVERY_SLICE_PARASITICS) $(PLATFORM_DIR) \
               --window wcb_slice_eco $(CHECK_SLICE_ECO)/pnr/final.odb $(RECOVERY_SLICE_ECO_PARASITICS) $(CHECK_BUILD)/kit \
               --window-limit $(RECOVERY_WINDOW_LIMIT_PS) --corner SS --work $(2)

check-recovery check-recovery-case: THREADS = 4

check-recovery: hold-classes-slice-eco hold-classes-top-eco
	$(call recovery_run,$(RECOVERY_SLICE_HOLD),$(RECOVERY_DIR))

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each case makes a broken input from the current build, and its check must
# fail on it for the stated reason.
check-reset-x-case:
	@rm -rf $(CHECKS_DIR)/reset_x_case
	@mkdir -p $(CHECKS_DIR)/reset_x_case/rtl
	@cp $(RESET_X_RTL) $(CHECKS_DIR)/reset_x_case/rtl/
	@sed -f tests/cases/reset_x_hrsp_valid_unreset.sed rtl/wcb_rsp_merge.v > $(CHECKS_DIR)/reset_x_case/rtl/wcb_rsp_merge.v
	@! cmp -s rtl/wcb_rsp_merge.v $(CHECKS_DIR)/reset_x_case/rtl/wcb_rsp_merge.v || \
		{ echo "CASE WRONG: reset_x_hrsp_valid_unreset.sed changed nothing"; exit 1; }
	@if $(CHECK_MAKE) check-reset-x CHECKS_DIR=$(CHECKS_DIR)/reset_x_case \
			RESET_X_RTL="$(addprefix $(CHECKS_DIR)/reset_x_case/rtl/,$(notdir $(RESET_X_RTL)))" \
			> $(CHECKS_DIR)/reset_x_case/check.log 2>&1; then \
		cat $(CHECKS_DIR)/reset_x_case/check.log; echo "CASE WRONG: the reset check passed"; exit 1; \
	elif grep -q '^unknown hrsp_valid ' $(CHECKS_DIR)/reset_x_case/check.log; then \
		grep -E '^(unknown|RESET-X)' $(CHECKS_DIR)/reset_x_case/check.log; \
		echo "CASE OK: the reset check reports hrsp_valid unknown"; \
	else \
		cat $(CHECKS_DIR)/reset_x_case/check.log; echo "CASE WRONG: the reset check failed for another reason"; exit 1; \
	fi

# The routed check must fail on a top netlist whose hrsp_valid port has lost
# its driver.
check-reset-x-routed-case:
	@rm -rf $(CHECKS_DIR)/reset_x_routed_case
	@mkdir -p $(CHECKS_DIR)/reset_x_routed_case
	@sed 's/\.Y(hrsp_valid));/.Y(hrsp_valid_cut));/' $(CHECK_TOP)/pnr/final.v > $(CHECKS_DIR)/reset_x_routed_case/wcb_top.v
	@! cmp -s $(CHECK_TOP)/pnr/final.v $(CHECKS_DIR)/reset_x_routed_case/wcb_top.v || \
		{ echo "CASE WRONG: the hrsp_valid driver was not found"; exit 1; }
	@if $(CHECK_MAKE) check-reset-x-routed CHECKS_DIR=$(CHECKS_DIR)/reset_x_routed_case \
			RESET_X_ROUTED="$(CHECKS_DIR)/reset_x_routed_case/wcb_top.v $(CHECK_SLICE)/pnr/final.v" \
			> $(CHECKS_DIR)/reset_x_routed_case/check.log 2>&1; then \
		cat $(CHECKS_DIR)/reset_x_routed_case/check.log; echo "CASE WRONG: the routed reset check passed"; exit 1; \
	elif grep -q '^unknown hrsp_valid ' $(CHECKS_DIR)/reset_x_routed_case/check.log; then \
		grep -E '^(unknown|RESET-X)' $(CHECKS_DIR)/reset_x_routed_case/check.log; \
		echo "CASE OK: the routed reset check reports hrsp_valid unknown"; \
	else \
		cat $(CHECKS_DIR)/reset_x_routed_case/check.log; echo "CASE WRONG: the routed reset check failed for another reason"; exit 1; \
	fi

check-slvt-case:
	@test -n "$(SLVT_SLICE_DEF)" || { echo "CASE WRONG: no placed DEF of the slice"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/slvt_case
	@sed -f tests/cases/slvt_lvt_to_slvt.sed $(SLVT_SLICE_DEF) > $(CHECKS_DIR)/slvt_case/wcb_slice.def
	@if $(CHECK_MAKE) check-slvt SLVT_SLICE_DEF=$(CHECKS_DIR)/slvt_case/wcb_slice.def \
			> $(CHECKS_DIR)/slvt_case/check.log 2>&1; then \
		cat $(CHECKS_DIR)/slvt_case/check.log; echo "CASE WRONG: the SLVT check passed"; exit 1; \
	elif grep -Eq '^wcb_slice .* FAIL$$' $(CHECKS_DIR)/slvt_case/check.log; then \
		grep -E '^(wcb_|block|SLVT)' $(CHECKS_DIR)/slvt_case/check.log; \
		echo "CASE OK: the SLVT check fails the slice"; \
	else \
		cat $(CHECKS_DIR)/slvt_case/check.log; echo "CASE WRONG: the SLVT check failed for another reason"; exit 1; \
	fi

check-scan-case: $(CELL_MODELS)
	@test -f "$(SCAN_DATABASE)" || { echo "CASE WRONG: no routed database of the slice"; exit 1; }
	@python3 tests/cases/scan_skip_flop.py --database $(SCAN_DATABASE) --pnr-run "$(PNR_RUN)" \
		--out $(CHECKS_DIR)/scan_case/broken.v
	@if python3 scripts/check_scan.py --netlist $(CHECKS_DIR)/scan_case/broken.v --chains $(SCAN_CHAINS) \
			--models $(GATE_MODELS) --sim "$(SIM_CHECK)" --work $(CHECKS_DIR)/scan_case \
			> $(CHECKS_DIR)/scan_case/check.log 2>&1; then \
		cat $(CHECKS_DIR)/scan_case/check.log; echo "CASE WRONG: the scan check passed"; exit 1; \
	elif grep -Eq '^ +2 .* FAIL$$' $(CHECKS_DIR)/scan_case/check.log; then \
		grep -E '^( +[0-9]|fault|SCAN)' $(CHECKS_DIR)/scan_case/check.log; \
		echo "CASE OK: the scan simulation fails chain 2"; \
	else \
		cat $(CHECKS_DIR)/scan_case/check.log; echo "CASE WRONG: the scan check failed for another reason"; exit 1; \
	fi

check-scan-top-case: $(CELL_MODELS)
	@rm -rf $(CHECKS_DIR)/scan_top_case
	@python3 tests/cases/scan_skip_flop.py --netlist $(SCAN_TOP_NETLIST) --block $(SCAN_BLOCK) \
		--chain 0 --position 1000 --out $(CHECKS_DIR)/scan_top_case/broken.v
	@if python3 scripts/check_scan.py --netlist $(CHECKS_DIR)/scan_top_case/broken.v --chains $(SCAN_TOP_CHAINS) \
			--block $(SCAN_BLOCK) --block-chains $(SCAN_CHAINS) --models $(GATE_MODELS) --sim "$(SIM_CHECK)" \
			--work $(CHECKS_DIR)/scan_top_case > $(CHECKS_DIR)/scan_top_case/check.log 2>&1; then \
		cat $(CHECKS_DIR)/scan_top_case/check.log; echo "CASE WRONG: the top scan check passed"; exit 1; \
	elif grep -Eq '^ +0 .* FAIL$$' $(CHECKS_DIR)/scan_top_case/check.log; then \
		grep -E '^( +[0-9]|fault|SCAN)' $(CHECKS_DIR)/scan_top_case/check.log; \
		echo "CASE OK: the top scan simulation fails chain 0"; \
	else \
		cat $(CHECKS_DIR)/scan_top_case/check.log; echo "CASE WRONG: the top scan check failed for another reason"; exit 1; \
	fi

# The heavy net must show on the worst setup path, which shows that the
# block's parasitics are read at the path of each copy.
check-flat-timing-case:
	@rm -rf $(CHECKS_DIR)/flat_case
	@mkdir -p $(CHECKS_DIR)/flat_case/wcb_slice
	@python3 tests/cases/flat_heavy_net.py --spef $(FLAT_BLOCK_PARASITICS)/SS.spef \
		--out $(CHECKS_DIR)/flat_case/wcb_slice/SS.spef > $(CHECKS_DIR)/flat_case/case.log
	@cat $(CHECKS_DIR)/flat_case/case.log
	@net=$$(sed -n 's/^Net \([^:]*\):.*/\1/p' $(CHECKS_DIR)/flat_case/case.log); \
	if $(CHECK_MAKE) check-flat-timing FLAT_BLOCK_PARASITICS=$(CHECKS_DIR)/flat_case/wcb_slice \
			FLAT_MODES=func FLAT_CORNERS=SS FLAT_DIR=$(CHECKS_DIR)/flat_case \
			> $(CHECKS_DIR)/flat_case/check.log 2>&1; then \
		cat $(CHECKS_DIR)/flat_case/check.log; echo "CASE WRONG: the flat timing check passed"; exit 1; \
	elif grep -q '^fault: func_SS: setup slack -' $(CHECKS_DIR)/flat_case/check.log && \
			grep -Eq "u_slice[0-9]+/$$net \(net\)" $(CHECKS_DIR)/flat_case/check.log; then \
		grep -E '^(func|fault|FLAT)' $(CHECKS_DIR)/flat_case/check.log; \
		echo "CASE OK: the flat timing check fails setup through $$net"; \
	else \
		cat $(CHECKS_DIR)/flat_case/check.log; echo "CASE WRONG: the flat timing check failed for another reason"; exit 1; \
	fi

# With the top's FF extraction missing, the check must stop before any
# session, and never read the router's SPEF instead.
check-flat-spef-case:
	@rm -rf $(CHECKS_DIR)/flat_spef_case
	@mkdir -p $(CHECKS_DIR)/flat_spef_case/wcb_top
	@test -f $(FLAT_TOP_PARASITICS)/SS.spef || { echo "CASE WRONG: no SS extraction of the top"; exit 1; }
	@ln -s $(abspath $(FLAT_TOP_PARASITICS))/SS.spef $(CHECKS_DIR)/flat_spef_case/wcb_top/SS.spef
	@if $(CHECK_MAKE) check-flat-timing FLAT_TOP_PARASITICS=$(CHECKS_DIR)/flat_spef_case/wcb_top \
			FLAT_DIR=$(CHECKS_DIR)/flat_spef_case > $(CHECKS_DIR)/flat_spef_case/check.log 2>&1; then \
		cat $(CHECKS_DIR)/flat_spef_case/check.log; echo "CASE WRONG: the flat timing check passed"; exit 1; \
	elif grep -q '^FLAT FAIL: no sign-off extraction of wcb_top at FF: ' $(CHECKS_DIR)/flat_spef_case/check.log && \
			! grep -q '^Session ' $(CHECKS_DIR)/flat_spef_case/check.log; then \
		grep '^FLAT' $(CHECKS_DIR)/flat_spef_case/check.log; \
		echo "CASE OK: the flat timing check stops on the missing FF extraction of the top"; \
	else \
		cat $(CHECKS_DIR)/flat_spef_case/check.log; echo "CASE WRONG: the flat timing check failed for another reason"; exit 1; \
	fi

# The late copy must be named as the latest end of a spread over the limit.
check-insertion-case:
	@rm -rf $(CHECKS_DIR)/insertion_case
	@if $(CHECK_MAKE) check-insertion FLAT_EXTRA=tests/cases/insertion_late_copy.tcl FLAT_CORNERS=SS \
			FLAT_DIR=$(CHECKS_DIR)/insertion_case > $(CHECKS_DIR)/insertion_case.log 2>&1; then \
		cat $(CHECKS_DIR)/insertion_case.log; echo "CASE WRONG: the insertion check passed"; exit 1; \
	fi; \
	copy=$$(sed -n 's/^LATE COPY \([^ ]*\).*/\1/p' $(CHECKS_DIR)/insertion_case/insertion/func_SS.log); \
	if [ -n "$$copy" ] && grep -Eq "^fault: func_SS: spread .* over $(SKEW_LIMIT_PS) ps .* to $$copy/" \
			$(CHECKS_DIR)/insertion_case.log; then \
		grep -E '^(  latest|  earliest|SS|fault|INSERTION)' $(CHECKS_DIR)/insertion_case.log; \
		echo "CASE OK: the insertion check fails the spread with $$copy latest"; \
	else \
		cat $(CHECKS_DIR)/insertion_case.log; echo "CASE WRONG: the insertion check failed for another reason"; exit 1; \
	fi

# The top's classes must fail on the slice's database, whose SRAMs are no
# hard block of the top.
hold-classes-case:
	@mkdir -p $(HOLD_DIR)/case
	@if $(call hold_classes,wcb_top,$(CHECK_SLICE),$(PLATFORM_DIR)) > $(HOLD_DIR)/case/check.log 2>&1; then \
		cat $(HOLD_DIR)/case/check.log; echo "CASE WRONG: the hold classes passed"; exit 1; \
	elif grep -Eq 'cannot place hold[0-9]+: it reaches a hard block that is not one of wcb_slice' $(HOLD_DIR)/case/check.log; then \
		grep -E '^Error' $(HOLD_DIR)/case/check.log; \
		echo "CASE OK: the top's hold classes cannot place a buffer of the slice"; \
	else \
		cat $(HOLD_DIR)/case/check.log; echo "CASE WRONG: the hold classes failed for another reason"; exit 1; \
	fi

# The top's port hold with a port pattern that matches no port
hold-ports-case: THREADS = 4
hold-ports-case:
	@mkdir -p $(HOLD_DIR)/case
	@if $(MAKE) --no-print-directory hold-ports-top HOLD_PORTS_TOP='^no_such_port' > $(HOLD_DIR)/case/ports.log 2>&1; then \
		cat $(HOLD_DIR)/case/ports.log; echo "CASE WRONG: the port hold report passed"; exit 1; \
	elif grep -Eq 'no input port matches \^no_such_port' $(HOLD_DIR)/case/ports.log; then \
		grep -E '^Error' $(HOLD_DIR)/case/ports.log; \
		echo "CASE OK: the port hold report fails where no port matches"; \
	else \
		cat $(HOLD_DIR)/case/ports.log; echo "CASE WRONG: the port hold report failed for another reason"; exit 1; \
	fi

# The slice's power table with one total that is not a number
power-classes-case:
	@mkdir -p $(CHECKS_DIR)/power_case/power
	@sed '5s/\t[^\t]*$$/\tnone/' $(POWER_SLICE)/power/instances.tsv > $(CHECKS_DIR)/power_case/power/instances.tsv
	@! cmp -s $(POWER_SLICE)/power/instances.tsv $(CHECKS_DIR)/power_case/power/instances.tsv || \
		{ echo "CASE WRONG: the power table was not changed"; exit 1; }
	@cp $(POWER_SLICE)/report.json $(CHECKS_DIR)/power_case/report.json
	@if $(call power_classes,wcb_slice,$(CHECKS_DIR)/power_case) --lef $(POWER_LEFS) \
			> $(CHECKS_DIR)/power_case/check.log 2>&1; then \
		cat $(CHECKS_DIR)/power_case/check.log; echo "CASE WRONG: the power classes passed"; exit 1; \
	elif grep -q 'instances.tsv:5: a power column is not a number' $(CHECKS_DIR)/power_case/check.log; then \
		cat $(CHECKS_DIR)/power_case/check.log; \
		echo "CASE OK: the power classes stop on line 5"; \
	else \
		cat $(CHECKS_DIR)/power_case/check.log; echo "CASE WRONG: the power classes failed for another reason"; exit 1; \
	fi

# A copy of the updated slice's table with 4,000 more port input buffers,
# which alone puts the block over the limit
RECOVERY_CASE_DIR = $(CHECKS_DIR)/recovery_case

check-recovery-case: hold-classes-slice-eco hold-classes-top-eco
	@rm -rf $(RECOVERY_CASE_DIR)
	@mkdir -p $(RECOVERY_CASE_DIR)
	@python3 tests/cases/hold_table_raised.py --table $(RECOVERY_SLICE_HOLD) --class "port inputs" --add 4000 \
		--out $(RECOVERY_CASE_DIR)/final_hold_buffers.txt > $(RECOVERY_CASE_DIR)/case.log
	@cat $(RECOVERY_CASE_DIR)/case.log
	@total=$$(sed -n 's/^TOTAL //p' $(RECOVERY_CASE_DIR)/case.log); \
	if $(call recovery_run,$(RECOVERY_CASE_DIR)/final_hold_buffers.txt,$(RECOVERY_CASE_DIR)) \
			> $(RECOVERY_CASE_DIR)/check.log 2>&1; then \
		cat $(RECOVERY_CASE_DIR)/check.log; echo "CASE WRONG: the recovery check passed"; exit 1; \
	elif [ -n "$$total" ] && grep -Eq "^fault: hold: block hold buffers [0-9,]+ over [0-9,]+ \(8 x $$total \+ " \
			$(RECOVERY_CASE_DIR)/check.log; then \
		grep -E '^(  total|Block|fault|RECOVERY)' $(RECOVERY_CASE_DIR)/check.log; \
		echo "CASE OK: the recovery check fails the raised hold table over the limit"; \
	else \
		cat $(RECOVERY_CASE_DIR)/check.log; echo "CASE WRONG: the recovery check failed for another reason"; exit 1; \
	fi

check-cases: check-reset-x-case check-reset-x-routed-case check-slvt-case check-scan-case check-scan-top-case \
             check-flat-timing-case check-flat-spef-case check-insertion-case hold-classes-case hold-ports-case \
             power-classes-case check-recovery-case

.PHONY: check-reset-x check-reset-x-gates check-reset-x-routed check-reset-x-routed-case check-slvt check-scan check-scan-slice check-scan-top \
        check-flat-timing check-insertion check-reset-x-case check-slvt-case check-scan-case \
        check-scan-top-case check-flat-timing-case check-flat-spef-case check-insertion-case check-cases \
        hold-classes hold-classes-slice hold-classes-top hold-classes-slice-eco hold-classes-top-eco hold-classes-case \
        hold-ports-top hold-ports-case power-classes power-classes-slice power-classes-top power-classes-slice-eco power-classes-top-eco power-classes-case \
        check-recovery check-recovery-case
