# ============================================================================
# Makefile  Murphi protocol model checks
# ============================================================================

BUILD   := ../build/model
THREADS := 4
LIMIT   := 300

MODELS  := wcb_protocol wcb_slice_pipeline

# ----------------------------------------------------------------------------
# Counterexample variants and the failure each must report
# ----------------------------------------------------------------------------

VARIANTS := protocol_no_victim_park protocol_hrsp_waits_ingress pipeline_no_bypass \
            pipeline_no_bypass_counted pipeline_shared_pool

protocol_no_victim_park_SOURCE     := wcb_protocol.m
protocol_no_victim_park_EDIT       := s/^\(  VICTIM_PARK *: \)true;/\1false;/
protocol_no_victim_park_EXPECT     := invariant "one open transaction per line" failed

protocol_hrsp_waits_ingress_SOURCE := wcb_protocol.m
protocol_hrsp_waits_ingress_EDIT   := s/^\(  HRSP_WAITS_INGRESS *: \)false;/\1true;/
protocol_hrsp_waits_ingress_EXPECT := deadlock

pipeline_no_bypass_SOURCE          := wcb_slice_pipeline.m
pipeline_no_bypass_EDIT            := s/^\(  RESOLVE_BYPASS *: \)true;/\1false;/
pipeline_no_bypass_EXPECT          := EVICT for a line neither owned nor recalled

# The spurious protocol error is counted and the run goes on to the next fault.
pipeline_no_bypass_counted_SOURCE  := wcb_slice_pipeline.m
pipeline_no_bypass_counted_EDIT    := s/^\(  RESOLVE_BYPASS *: \)true;/\1false;/; s/^\( *\)error "EVICT for a line neither owned nor recalled";/\1-- counted/
pipeline_no_bypass_counted_EXPECT  := recall finished while the host holds the line

pipeline_shared_pool_SOURCE        := wcb_slice_pipeline.m
pipeline_shared_pool_EDIT          := s/^\(  SHARED_POOL *: \)false;/\1true;/
pipeline_shared_pool_EXPECT        := deadlock

.PHONY: all check counterexamples tool clean
.SECONDARY:
.SECONDEXPANSION:

all: check counterexamples

tool:
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(BUILD)/%.c: %.m | tool $(BUILD)
	rumur --quiet --threads $(THREADS) --output $@ $<

# Counterexamples run on one thread, so the trace is a shortest one.
$(BUILD)/cx_%.m: $$($$*_SOURCE) Makefile | $(BUILD)
	sed -e '$($*_EDIT)' $< > $@
	@if cmp -s $< $@; then echo "$*: edit did not apply"; rm -f $@; exit 1; fi

$(BUILD)/cx_%.c: $(BUILD)/cx_%.m | tool
	rumur --quiet --threads 1 --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

check: $(addprefix run-,$(MODELS))
counterexamples: $(addprefix cx-,$(VARIANTS))

run-%: $(BUILD)/%
	@log=$(BUILD)/$*.log; \
	timeout $(LIMIT) $< > $$log 2>&1; status=$$?; \
	summary=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $$log | sed 's/^[[:space:]]*//; s/\.$$//'); \
	covers=$$(grep -c 'cover ".*" hit' $$log); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log || [ -z "$$summary" ]; then \
	  echo "$*: FAIL, exit $$status, see $$log"; exit 1; \
	fi; \
	echo "$*: PASS, $$summary, $$covers cover points hit"

cx-%: $(BUILD)/cx_%
	@log=$(BUILD)/cx_$*.log; \
	timeout $(LIMIT) $< > $$log 2>&1; status=$$?; \
	summary=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $$log | sed 's/^[[:space:]]*//; s/\.$$//'); \
	if [ $$status -ne 1 ] || ! grep -A2 'error trace for the error' $$log | grep -qF -e '$($*_EXPECT)'; then \
	  echo "$*: FAIL, exit $$status, see $$log, expected:"; echo '    $($*_EXPECT)'; exit 1; \
	fi; \
	echo "$*: fails as expected, $$summary:"; echo '    $($*_EXPECT)'

clean:
	rm -rf $(BUILD)
