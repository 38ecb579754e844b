# ============================================================================
# tb.mk  Testbench builds and runs of wcb_top
# ============================================================================

ifndef SIM
include tools/tools.mk
endif
ifndef BENCH_SIM_RUN
include tools/sim.mk
endif

TB_BUILD   := build/tb
TB_SOURCES := tb/wcb_tb_pkg.sv tb/wcb_tb.sv
TB_DEPENDS := $(wildcard tb/*.sv tb/*.svh)
TB_CELLS   := tb/ICGx1_ASAP7_75t_L.sv
TB_MACROS  := macros/fakeram_256x128.v macros/fakeram7_64x256.v
TB_RTL     ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
TB_RUNS    := tests/cases/wcb_tb_runs.txt
TB_PERIOD  := +period_ns=1
TB_JOBS    ?= 4

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

TB_VERILATOR_FLAGS := --binary --timing --threads 1 -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style \
                      --top-module wcb_tb -Itb

# $(1) build folder, $(2) RTL files, $(3) extra bench files
define tb_verilate
	@mkdir -p $(1)
	@echo "== verilating the testbench into $(1)"
	@verilator $(TB_VERILATOR_FLAGS) -Mdir $(1)/obj $(2) $(TB_MACROS) $(TB_CELLS) $(TB_SOURCES) $(3) \
		> $(1)/build.log 2>&1 || { grep -E '%Error' $(1)/build.log | head -20; exit 1; }
	@cp $(1)/obj/Vwcb_tb $(1)/Vwcb_tb
endef

# Every entry of the run list, $(1) command, $(2) log folder
define tb_run_all
	@mkdir -p $(2)
	@failed=0; \
	while read -r args; do \
		[ -n "$$args" ] || continue; \
		name=$$(echo "$$args" | sed -e 's/+//g' -e 's/ /,/g'); \
		log=$(2)/$$name.log; \
		start=$$(date +%s.%N); \
		$(1) $$args $(TB_PERIOD) > $$log 2>&1 < /dev/null; \
		seconds=$$(awk -v start=$$start -v stop=$$(date +%s.%N) 'BEGIN { print stop - start }'); \
		if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then result=PASS; \
		else result=FAIL; failed=$$((failed + 1)); fi; \
		printf '%-28s %s %6.1f s  %s\n' "$$name" "$$result" "$$seconds" \
			"$$(grep '^FIGURE' $$log | grep -v 'FIGURE cycles' | sed 's/^FIGURE //' | tr '\n' ' ')"; \
	done < $(TB_RUNS); \
	if [ $$failed -ne 0 ]; then echo "$$failed runs failed, logs in $(2)"; exit 1; fi
endef

$(TB_BUILD)/verilator/Vwcb_tb: $(TB_DEPENDS) $(TB_RTL) $(TB_MACROS)
	$(call tb_verilate,$(TB_BUILD)/verilator,$(TB_RTL))

bench-verilator: $(TB_BUILD)/verilator/Vwcb_tb
	$(call tb_run_all,$(TB_BUILD)/verilator/Vwcb_tb,$(TB_BUILD)/verilator/runs)

# ----------------------------------------------------------------------------
# Response slots at the slice pins
# ----------------------------------------------------------------------------

# Every run again with a checker bound to each slice's response pins. It is
# kept out of the sign-off bench, which may not reach inside the design.
TB_SLOT_CHECKER := tb/slots/wcb_slice_port_checker.sv

$(TB_BUILD)/slots/Vwcb_tb: $(TB_DEPENDS) $(TB_SLOT_CHECKER) $(TB_RTL) $(TB_MACROS)
	$(call tb_verilate,$(TB_BUILD)/slots,$(TB_RTL),$(TB_SLOT_CHECKER))

bench-slots: $(TB_BUILD)/slots/Vwcb_tb
	$(call tb_run_all,$(TB_BUILD)/slots/Vwcb_tb,$(TB_BUILD)/slots/runs)

# ----------------------------------------------------------------------------
# Four-state simulator
# ----------------------------------------------------------------------------


$(TB_BUILD)/sim4/files.f: $(TB_DEPENDS) $(TB_RTL) $(TB_MACROS)
	@mkdir -p $(@D)
	@printf '%s\n' -Itb $(TB_RTL) $(TB_MACROS) $(TB_CELLS) $(TB_SOURCES) > $@

bench-four-state: $(TB_BUILD)/sim4/files.f
	$(call tb_run_all,$(BENCH_SIM_RUN),$(TB_BUILD)/sim4/runs)

# ----------------------------------------------------------------------------
# Throughput beyond sign-off
# ----------------------------------------------------------------------------

# The slice's default COMBINE_GROUPS is changed in a copy of the RTL, because
# the sign-off bench may not override parameters.
$(TB_BUILD)/groups%/rtl/wcb_slice.v: $(TB_RTL)
	@mkdir -p $(@D)
	@cp $(TB_RTL) $(@D)/
	@sed -i -E 's/(parameter[[:space:]]+COMBINE_GROUPS[[:space:]]*=[[:space:]]*)[0-9]+/\1$*/' $@
	@grep -Eq 'parameter[[:space:]]+COMBINE_GROUPS[[:space:]]*=[[:space:]]*$*([^0-9]|$$)' $@ \
		|| { echo "no COMBINE_GROUPS default found in rtl/wcb_slice.v"; exit 1; }

.PRECIOUS: $(TB_BUILD)/groups%/rtl/wcb_slice.v

$(TB_BUILD)/groups%/Vwcb_tb: $(TB_BUILD)/groups%/rtl/wcb_slice.v $(TB_DEPENDS) $(TB_MACROS)
	$(call tb_verilate,$(TB_BUILD)/groups$*,$(addprefix $(TB_BUILD)/groups$*/rtl/,$(notdir $(TB_RTL))))

# $(1) binary, $(2) plusargs, $(3) log name
define tb_throughput_run
	@$(1) $(2) $(TB_PERIOD) > $(TB_BUILD)/throughput/$(3).log 2>&1 < /dev/null; \
	if grep -q '^BENCH PASS$$' $(TB_BUILD)/throughput/$(3).log; then result=PASS; else result=FAIL; fi; \
	line="$$(printf '%-22s %s  %s' $(3) $$result "$$(grep '^FIGURE' $(TB_BUILD)/throughput/$(3).log \
		| grep -v 'FIGURE cycles' | sed 's/^FIGURE //' | tr '\n' ' ')")"; \
	echo "$$line"; echo "$$line" >> $(TB_BUILD)/throughput/summary.txt
endef

throughput: $(TB_BUILD)/verilator/Vwcb_tb $(TB_BUILD)/groups24/Vwcb_tb $(TB_BUILD)/groups32/Vwcb_tb
	@mkdir -p $(TB_BUILD)/throughput
	@rm -f $(TB_BUILD)/throughput/summary.txt
	$(call tb_throughput_run,$(TB_BUILD)/verilator/Vwcb_tb,+test=streams +streams=2,streams2)
	$(call tb_throughput_run,$(TB_BUILD)/verilator/Vwcb_tb,+test=streams +streams=3,streams3)
	$(call tb_throughput_run,$(TB_BUILD)/groups24/Vwcb_tb,+test=workload +lines=8192,workload_groups24)
	$(call tb_throughput_run,$(TB_BUILD)/groups32/Vwcb_tb,+test=workload +lines=8192,workload_groups32)
	$(call tb_throughput_run,$(TB_BUILD)/verilator/Vwcb_tb,+test=workload +lines=8192 +put_lines=1 +fabric_latency=96,one_line_puts)
	$(call tb_throughput_run,$(TB_BUILD)/verilator/Vwcb_tb,+test=workload +lines=8192 +put_lines=2 +fabric_latency=224,two_line_puts)
	@! grep -q ' FAIL ' $(TB_BUILD)/throughput/summary.txt

# ----------------------------------------------------------------------------
# Group table run at both ends of the COMBINE_GROUPS range
# ----------------------------------------------------------------------------

bench-groups: $(TB_BUILD)/groups24/Vwcb_tb $(TB_BUILD)/groups32/Vwcb_tb
	@mkdir -p $(TB_BUILD)/group_table
	@failed=0; \
	for groups in 24 32; do \
		log=$(TB_BUILD)/group_table/groups$$groups.log; \
		$(TB_BUILD)/groups$$groups/Vwcb_tb +test=groups $(TB_PERIOD) > $$log 2>&1 < /dev/null; \
		if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then result=PASS; \
		else result=FAIL; failed=$$((failed + 1)); fi; \
		printf '%-22s %s  %s\n' "groups$$groups" "$$result" "$$(grep -o 'tables of [0-9]* groups' $$log)"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$$failed runs failed, logs in $(TB_BUILD)/group_table"; exit 1; fi

.PHONY: bench-verilator bench-slots bench-four-state throughput bench-groups
