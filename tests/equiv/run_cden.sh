#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_cden.sh : SAT proof that the similarity unit's carry-save contrast
# denominator equals ((vs + vt) << 1) + c2 modulo 2^32 for every input
# ----------------------------------------------------------------------------
# Usage: run_cden.sh WORK [CANDIDATE.v]
# Without a candidate, the block from "wire [31:0] cden_a" to the end of the
# u_cden_add instance is cut from rtl/paq_similarity.v. The proof fails on a
# difference, on a missing or unparsed block, and on a solver that does not
# finish.
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
work="$1"
candidate="${2:-}"
mkdir -p "$work"

if [ -z "$candidate" ]; then
  candidate="$work/cden_candidate.v"
  block="$(sed -n '/wire \[31:0\] cden_a /,/^    );/p' "$root/rtl/paq_similarity.v")"
  if [ -z "$block" ]; then
    echo "run_cden: no carry-save block in rtl/paq_similarity.v"
    exit 1
  fi
  {
    echo 'module cden_candidate (input wire [31:0] moment_vs, input wire [31:0] moment_vt,'
    echo '                       input wire [22:0] moment_c2, output wire [31:0] cden);'
    echo "$block"
    echo '    assign cden = cden_sum;'
    echo 'endmodule'
  } > "$candidate"
fi

cat > "$work/cden.ys" <<YS
read_verilog $root/tests/cases/cden_reference.v
read_verilog $candidate
read_verilog $root/rtl/paq_select_add.v
hierarchy -check
proc; flatten; opt
miter -equiv -flatten -make_outputs cden_reference cden_candidate cden_miter
hierarchy -top cden_miter
sat -verify -prove trigger 0 cden_miter
YS
if timeout 300 yosys -q -l "$work/cden.log" "$work/cden.ys" >/dev/null 2>&1 \
   && grep -q "SAT proof finished - no model found: SUCCESS" "$work/cden.log"; then
  echo "run_cden: $(basename "$candidate") equals the reference for every input"
  exit 0
fi
echo "run_cden: $(basename "$candidate") differs from the reference or the proof did not finish (see $work/cden.log)"
exit 1
