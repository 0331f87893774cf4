#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_retimed.sh : bench runs with the solver's mask checker bound in
# ----------------------------------------------------------------------------

set -uo pipefail

if [ $# -gt 2 ]; then
    echo "usage: $0 [RTL_FOLDER] [WORK]" >&2
    exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$(realpath -e "${1:-$root/rtl}") || { echo "retimed: no RTL folder ${1:-}" >&2; exit 2; }
work=$(realpath -m "${2:-$root/build/retimed}")

for tool in python3 verilator timeout; do
    command -v "$tool" >/dev/null || { echo "retimed: $tool is not installed" >&2; exit 2; }
done

# Sources
# The file lists of design.json name rtl/NAME, which is taken from the RTL
# folder, so that a changed copy of the RTL can be checked.
sources=$(python3 - "$root/design.json" "$rtl" "$root" <<'PY'
import json, os, sys
design, rtl, root = sys.argv[1], sys.argv[2], sys.argv[3]
with open(design) as handle:
    description = json.load(handle)
for name in description["files"] + description["bench"]["files"]:
    if name.startswith("rtl/"):
        path = os.path.join(rtl, name[len("rtl/"):])
    else:
        path = os.path.join(root, name)
    if not os.path.isfile(path):
        sys.exit(f"retimed: missing source {path}")
    print(path)
PY
) || exit 2
models=("$rtl"/macros/*.v)
if [ ! -f "${models[0]}" ]; then
    echo "retimed: no macro models in $rtl/macros" >&2
    exit 2
fi
checker="$here/paq_solver_retimed_check.sv"
[ -f "$checker" ] || { echo "retimed: no checker $checker" >&2; exit 2; }

rm -rf "$work"
mkdir -p "$work"

# Build
# shellcheck disable=SC2086
timeout 1800 verilator --binary -j 4 --output-groups 4 --output-split-cfuncs 1000 --timing \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DPAQ_LANES=4 \
    --top-module paq_tb --Mdir "$work/obj" -o bench -I"$root/tb" -I"$rtl" \
    "${models[@]}" $sources "$checker" >"$work/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$work/obj/bench" ]; then
    echo "retimed: build failed, see $work/build.log" >&2
    exit 2
fi

# Runs
# The runs are made from the project's root, where the bench finds its cases.
status=0
for test in workload largest framing; do
    log="$work/$test.log"
    (cd "$root" && timeout 600 "$work/obj/bench" +test=$test +period_ns=1) >"$log" 2>&1
    code=$?
    bench=$(grep -cE '^BENCH PASS$' "$log")
    verdict=$(grep -E '^RETIMED (PASS|FAIL)$' "$log" | tail -1)
    grep -E '^RETIMED' "$log"
    if [ "$verdict" = "RETIMED FAIL" ]; then
        echo "retimed: $test FAIL"
        [ $status -eq 0 ] && status=1
    elif [ $code -ne 0 ] || [ "$bench" -eq 0 ] || [ "$verdict" != "RETIMED PASS" ]; then
        echo "retimed: $test did not finish with BENCH PASS and a verdict (exit $code), see $log" >&2
        status=2
    else
        echo "retimed: $test PASS"
    fi
done

case $status in
    0) echo "RETIMED PASS" ;;
    1) echo "RETIMED FAIL" ;;
    *) echo "RETIMED ERROR" ;;
esac
exit $status
