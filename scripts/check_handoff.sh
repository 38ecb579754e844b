#!/usr/bin/env bash
# ==============================================================================
# check_handoff.sh  Every hand-off view of one level is present and ordered
# ==============================================================================

set -uo pipefail

level=${1:?usage: check_handoff.sh LEVEL FOLDER}
folder=${2:?usage: check_handoff.sh LEVEL FOLDER}
corners="SS TT FF"
faults=0
views=0

fault() {
    echo "  $1"
    faults=$((faults + 1))
}

# A view must exist, hold data, and name the level in its first lines.
expect() {
    local file=$folder/$1 pattern=$2
    views=$((views + 1))
    if [ ! -s "$file" ]; then
        fault "missing or empty: $1"
    elif ! grep -qE "$pattern" < <(head -c 65536 "$file"); then
        fault "no '$pattern' in the head of $1"
    fi
}

if [ ! -d "$folder" ]; then
    echo "HANDOFF FAIL $level: no folder $folder"
    exit 1
fi

# ------------------------------------------------------------------------------
# Views of every corner
# ------------------------------------------------------------------------------

for corner in $corners; do
    expect "${level}_$corner.lib"  "^library \(${level}_$corner\)"
    expect "${level}_$corner.spef" "^\*DESIGN \"$level\""
done

# ------------------------------------------------------------------------------
# Views without a corner
# ------------------------------------------------------------------------------

expect "$level.lef"       "^MACRO $level\$"
expect "$level.v"         "^module $level \("
expect "$level.func.sdc"  "create_clock -name core_clk"
expect "$level.shift.sdc" "create_clock -name core_clk"

# The hand-off constraints must read in any timer, so they source no script.
for mode in func shift; do
    if [ -s "$folder/$level.$mode.sdc" ] && grep -q '^[[:space:]]*source[[:space:]]' "$folder/$level.$mode.sdc"; then
        fault "$level.$mode.sdc sources a script"
    fi
done

# The GDS starts with its stream header, and the level's structure comes
# after its cells, so its name is searched for in the whole file.
gds=$folder/$level.gds
views=$((views + 1))
if [ ! -s "$gds" ]; then
    fault "missing or empty: $level.gds"
elif [ "$(od -A n -t x1 -N 4 "$gds" | tr -d ' ')" != 00060002 ]; then
    fault "no stream header at the start of $level.gds"
elif ! grep -aqF "$level" "$gds"; then
    fault "no structure $level in $level.gds"
fi

# ------------------------------------------------------------------------------
# Timing views ordered by corner
# ------------------------------------------------------------------------------

# A view written with several corners loaded can carry the slow corner's
# clock-to-output in its fast view, which hides hold misses at the next level.
libs=$(for corner in $corners; do echo "$folder/${level}_$corner.lib"; done)
if ls $libs > /dev/null 2>&1; then
    views=$((views + 1))
    if order=$(python3 "$(dirname "$0")/check_view_corners.py" "$level" $libs 2>&1); then
        echo "$order" | head -1
    else
        echo "$order"
        fault "timing views not ordered by corner: $(echo "$order" | tail -1)"
    fi
fi

if [ $faults -ne 0 ]; then
    echo "HANDOFF FAIL $level: $faults of $views views wrong in $folder"
    exit 1
fi
echo "HANDOFF PASS $level: $views views in $folder"
