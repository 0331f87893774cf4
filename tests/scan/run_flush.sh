#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_flush.sh : flush a pattern through every scan chain
# ----------------------------------------------------------------------------

set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 NETLIST CHAINS [WORK]" >&2
    exit 2
fi
netlist=$(realpath -e "$1") || { echo "flush: no netlist $1" >&2; exit 2; }
chains=$(realpath -e "$2") || { echo "flush: no chain report $2" >&2; exit 2; }
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$(realpath -m "${3:-$root/build/scan/flush}")

for tool in python3 iverilog vvp; do
    command -v "$tool" >/dev/null || { echo "flush: $tool is not installed" >&2; exit 2; }
done
if [ -z "${FLOW_HOME:-}" ]; then
    echo "flush: FLOW_HOME is not set" >&2
    exit 2
fi

rm -rf "$work"
mkdir -p "$work"
cd "$work" || exit 2

# Models and testbench
lefs=(--lef "$FLOW_HOME/platforms/asap7/lef")
while IFS= read -r directory; do
    lefs+=(--lef "$directory")
done < <(find "$root/flow" -name '*.lef' -printf '%h\n' 2>/dev/null | sort -u)
python3 "$here/flush.py" "$netlist" "$chains" "$work" "${lefs[@]}" || exit 2

# Compile and run
iverilog -g2012 -o flush.vvp -s flush_tb flush_tb.v models.v "$netlist" >compile.log 2>&1
if [ $? -ne 0 ]; then
    grep -iE 'error|sorry' compile.log | head -20 >&2
    echo "flush: compile failed, see $work/compile.log" >&2
    exit 2
fi
timeout 3600 vvp -n flush.vvp >flush.log 2>&1
status=$?
cat flush.log
if [ $status -ne 0 ]; then
    echo "flush: simulation stopped with status $status" >&2
    exit 2
fi

# Verdict
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' flush.log | tail -1)
if [ -z "$summary" ]; then
    echo "flush: no result line in $work/flush.log" >&2
    exit 2
fi
read -r passed _ failed _ <<<"$summary"
if [ "$failed" -ne 0 ] || [ "$passed" -ne 8 ]; then
    exit 1
fi
exit 0
