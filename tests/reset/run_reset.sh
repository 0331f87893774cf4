#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_reset.sh : four-state reset simulation of paq in Icarus
# ----------------------------------------------------------------------------

set -uo pipefail

if [ $# -gt 2 ]; then
    echo "usage: $0 [RTL_FOLDER] [WORK]" >&2
    exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$(realpath -e "${1:-$root/rtl}") || { echo "reset: no RTL folder ${1:-}" >&2; exit 2; }
work=$(realpath -m "${2:-$root/build/reset}")

for tool in python3 iverilog vvp timeout; do
    command -v "$tool" >/dev/null || { echo "reset: $tool is not installed" >&2; exit 2; }
done

# Sources
# The file list of design.json names rtl/NAME, which is taken from the
# RTL folder, so that a changed copy of the RTL can be checked.
sources=$(python3 - "$root/design.json" "$rtl" <<'EOF'
import json, os, sys
design, rtl = sys.argv[1], sys.argv[2]
with open(design) as handle:
    files = json.load(handle)["files"]
for name in files:
    path = os.path.join(rtl, name[len("rtl/"):]) if name.startswith("rtl/") else name
    if not os.path.isfile(path):
        sys.exit(f"reset: missing source {path}")
    print(path)
EOF
) || exit 2
models=("$rtl"/macros/*.v)
if [ ! -f "${models[0]}" ]; then
    echo "reset: no macro models in $rtl/macros" >&2
    exit 2
fi
bench="$here/paq_reset_tb.sv"
[ -f "$bench" ] || { echo "reset: no bench $bench" >&2; exit 2; }

rm -rf "$work"
mkdir -p "$work"
cd "$work" || exit 2

# Compile
# shellcheck disable=SC2086
iverilog -g2012 -DPAQ_LANES=4 -o reset.vvp -s paq_reset_tb "${models[@]}" $sources "$bench" \
    >compile.log 2>&1
if [ $? -ne 0 ]; then
    grep -iE 'error|sorry' compile.log | head -20 >&2
    echo "reset: compile failed, see $work/compile.log" >&2
    exit 2
fi

# Runs
# Each order is a run of its own, so that every one starts from X and none
# inherits the state that another left behind.
status=0
for order in both core_first host_first; do
    log=reset_$order.log
    timeout 600 vvp -n reset.vvp +order=$order >"$log" 2>&1
    code=$?
    cat "$log"
    if [ $code -ne 0 ]; then
        echo "reset: $order simulation stopped with status $code" >&2
        status=2
        continue
    fi

    verdict=$(grep -E '^RESET (PASS|FAIL)$' "$log" | tail -1)
    case "$verdict" in
        "RESET PASS") echo "reset: $order PASS" ;;
        "RESET FAIL")
            echo "reset: $order FAIL"
            [ $status -eq 0 ] && status=1
            ;;
        *)
            echo "reset: no verdict in $work/$log" >&2
            status=2
            ;;
    esac
done

# Verdict
case $status in
    0) echo "RESET PASS" ;;
    1) echo "RESET FAIL" ;;
    *) echo "RESET ERROR" ;;
esac
exit $status
