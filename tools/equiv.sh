#!/usr/bin/env bash
# ==============================================================================
# equiv.sh  Placed netlist against the RTL with eqcheck
# ==============================================================================

set -euo pipefail

design=$1
level=$(realpath "$2")
rtl=$3
libs=$4
reset=$5
threads=${THREADS:-8}

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
work=$level/equiv
rm -rf "$work"
mkdir -p "$work/in"

# ------------------------------------------------------------------------------
# Reference and candidate
# ------------------------------------------------------------------------------

lib_args=()
for lib in $libs; do
    lib_args+=(--lib "$lib")
done

# With scan, scan_out leaves both sides and scan_en is held low.
gatesyn ref --top "$design" "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" --threads "$threads" -o "$work/in/ref.v" $rtl

# The candidate is the netlist after scan stitching.
python3 - "$level/pnr/5_stitch.v" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(');', 1)
head = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', head)
body = re.sub(r'^(\s*)output(\s*\[[^]]*\])?\s+scan_out\s*;', r'\1wire\2 scan_out;', body, count=1, flags=re.M)
open(sys.argv[2], 'w').write(head + ');' + body)
PY
cp -r "$level/synth/stages" "$work/in/stages"

# Where the reference holds x (a case without a default, an undriven net),
# any value of the netlist must pass there, so the job takes x as don't-care
# and says which findings made it do so.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "Reference findings that make x a don't-care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"
fi

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# Both sides start from four clocks of the synchronous reset, which passes a
# port register first. The clock gates stand for the enables of the flops
# behind them, since synthesis may shape an enable where the flops' value is
# not seen.

liberty_list=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [${liberty_list%, }]
mode: reset
reset: {$reset: 0}
reset_cycles: 4
clock_gates: as_enables
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "EQUIVALENT: $design placed netlist equals its RTL" ;;
    1) echo "NOT EQUIVALENT: see $work/report.json"; exit 1 ;;
    *) echo "NO ANSWER from the equivalence checker (exit $status): see $work/eqcheck.log"; exit 1 ;;
esac
