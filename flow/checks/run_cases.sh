#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_cases.sh : physical checks against their clean and bad cases
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/checks}
cases=tests/cases
python=${PYTHON_EXE:-python3}
passed=0
failed=0
mkdir -p "$work"

# expect CODE NAME COMMAND... runs COMMAND and compares its exit code
expect() {
  local code=$1 name=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$code" ]; then
    echo "run_cases: ok    $name (exit $got)"
    passed=$((passed + 1))
  else
    echo "run_cases: FAIL  $name (exit $got, expected $code, see $work/$name.log)"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Generated inputs
# ----------------------------------------------------------------------------

"$python" $cases/make_layer_gds.py --out-dir "$work" > "$work/make_layer_gds.log" 2>&1 ||
  echo "run_cases: make_layer_gds.py failed, see $work/make_layer_gds.log"
for name in outline_clean outline_bad; do
  CASE_DEF=$cases/$name.def CASE_ODB=$work/$name.odb \
    openroad -no_init -no_splash -exit $cases/make_case_odb.tcl > "$work/make_$name.log" 2>&1 ||
    echo "run_cases: make_case_odb.tcl failed on $name, see $work/make_$name.log"
done
: > "$work/empty.def"

# ----------------------------------------------------------------------------
# Layer check
# ----------------------------------------------------------------------------

layer="$python flow/checks/layer_check.py"
expect 0 layer_def_clean  $layer --def $cases/layer_clean.def
expect 1 layer_def_bad    $layer --def $cases/layer_bad.def
expect 0 layer_lef_clean  $layer --lef $cases/layer_clean.lef
expect 1 layer_lef_bad    $layer --lef $cases/layer_bad.lef
expect 0 layer_gds_clean  $layer --gds "$work/layer_clean.gds"
expect 1 layer_gds_bad    $layer --gds "$work/layer_bad.gds"
expect 0 layer_all_clean  $layer --def $cases/layer_clean.def --gds "$work/layer_clean.gds" --lef $cases/layer_clean.lef
expect 1 layer_one_bad    $layer --def $cases/layer_clean.def --gds "$work/layer_bad.gds" --lef $cases/layer_clean.lef
expect 2 layer_def_empty  $layer --def "$work/empty.def"
expect 2 layer_missing    $layer --lef "$work/missing.lef"

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

odb_python="openroad -python -no_init -no_splash -exit"
expect 0 vt_verilog_clean python3 flow/checks/vt_share.py $cases/vt_clean.v
expect 1 vt_verilog_bad   python3 flow/checks/vt_share.py $cases/vt_bad.v
expect 0 vt_odb_clean     $odb_python flow/checks/vt_share.py "$work/outline_clean.odb"
expect 1 vt_odb_bad       $odb_python flow/checks/vt_share.py "$work/outline_bad.odb"
expect 2 vt_empty         python3 flow/checks/vt_share.py "$work/empty.def"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

bounds="--die-width 20 --die-height 20 --max-util 40"
expect 0 outline_clean    $odb_python flow/checks/outline.py "$work/outline_clean.odb" $bounds
expect 1 outline_bad      $odb_python flow/checks/outline.py "$work/outline_bad.odb" $bounds
expect 2 outline_empty    $odb_python flow/checks/outline.py "$work/empty.def"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
