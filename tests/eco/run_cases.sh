#!/bin/bash
# The ECO route's small cases: every wiring construct of hold_constructs.def must keep its metal as
# special wiring, the mapped case must route, splice and compare clean, the blocked one must fail in
# the route, and the comparison must fail on a moved net and a moved cell.
# tests/eco/run_cases.sh FOLDER, with PNR_TOOL naming the router.
set -uo pipefail
: "${PNR_TOOL:?PNR_TOOL must name the router}"
dir=$1
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
export LAYOUT_VTS="R L" CLOCK_VT=SL MACROS="fakeram_256x128 fakeram_256x64 fakeregfile_64x64"
export SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M5-M6
tech_lef=$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
route_cases=tests/cases/eco_route
compare_cases=tests/cases/compare_def_nets
failed=0

expect() {
  local want=$1 name=$2
  shift 2
  "$@" > "$dir/$name.log" 2>&1
  local status=$?
  if [ "$want" = pass ] && [ $status -ne 0 ]; then
    echo "FAIL $name did not pass"; tail -5 "$dir/$name.log"; failed=1
  elif [ "$want" = fail ] && [ $status -eq 0 ]; then
    echo "FAIL $name passed a bad input"; failed=1
  else
    echo "ok $name: $want"
  fi
}

route_case() {
  local case=$1
  mkdir -p "$dir/$case"
  python3 scripts/def_hold.py --tech-lef "$tech_lef" "$route_cases/$case.def" "$route_cases/touched.txt" \
    "$dir/$case/scratch.def" &&
  ECO_SCRATCH_DEF=$dir/$case/scratch.def ECO_ROUTED_DEF=$dir/$case/routed.def ECO_REPORTS=$dir/$case/reports \
    "$PNR_TOOL" -exit -no_splash -threads 4 -log "$dir/$case/eco_route.log" flow/eco_route.tcl > /dev/null &&
  python3 scripts/def_splice.py "$route_cases/$case.def" "$dir/$case/routed.def" "$route_cases/touched.txt" \
    "$dir/$case/final.def" &&
  python3 scripts/compare_def_nets.py "$route_cases/base.def" "$dir/$case/final.def" \
    --allowed "$route_cases/touched.txt" --report "$dir/$case/compare.rpt"
}

compare_case() {
  python3 scripts/compare_def_nets.py "$compare_cases/base.def" "$compare_cases/$1.def" \
    --allowed "$compare_cases/allowed.txt" --report "$dir/compare_$1.rpt"
}

hold_case() {
  : > "$dir/nothing_touched.txt"
  python3 scripts/def_hold.py --tech-lef "$tech_lef" tests/eco/hold_constructs.def "$dir/nothing_touched.txt" \
    "$dir/constructs_scratch.def" &&
  "${PYTHON_EXE:-python3}" tests/eco/compare_metal.py --tech-lef "$tech_lef" tests/eco/hold_constructs.def "$dir/constructs_scratch.def"
}

mkdir -p "$dir"
expect pass hold_constructs hold_case
expect fail metal_differs "${PYTHON_EXE:-python3}" tests/eco/compare_metal.py --tech-lef "$tech_lef" tests/eco/hold_constructs.def \
  "$compare_cases/base.def"
expect pass route_mapped route_case mapped
expect fail route_blocked route_case blocked
grep -q "DRC violations: 1" "$dir/blocked/reports/eco_route.rpt" || { echo "FAIL the blocked case failed, but not on its short"; failed=1; }
expect pass compare_good compare_case good
expect fail compare_moved_net compare_case moved_net
expect fail compare_moved_cell compare_case moved_cell
grep -q "^FAIL net n2 changed" "$dir/compare_moved_net.rpt" || { echo "FAIL moved_net failed for another reason"; failed=1; }
grep -q "^FAIL component moved: FILLER_0_1" "$dir/compare_moved_cell.rpt" || { echo "FAIL moved_cell failed for another reason"; failed=1; }
exit $failed
