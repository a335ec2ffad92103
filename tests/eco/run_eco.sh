#!/bin/bash
# The ECO route end to end on a copy of a routed DEF, with a synthetic change and the time of each
# step: tests/eco/run_eco.sh ROUTED_DEF FOLDER, with PNR_TOOL naming the router.
set -euo pipefail
: "${PNR_TOOL:?PNR_TOOL must name the router}"
base=$1
dir=$2
threads=4
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
export LAYOUT_VTS="R L" CLOCK_VT=SL MACROS="fakeram_256x128 fakeram_256x64 fakeregfile_64x64"
export SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M5-M6
tech_lef=$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef

mkdir -p "$dir"
cp "$base" "$dir/base.def"
: > "$dir/times.txt"

quiet() {
  "$@" > /dev/null
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  if ! "$@"; then
    echo "FAIL $name"
    exit 1
  fi
  echo "$name $((SECONDS - start)) s" | tee -a "$dir/times.txt"
}

CHANGE_BASE_DEF=$dir/base.def CHANGE_LOG=$dir/change.log CHANGE_TOUCHED=$dir/touched_nets.txt \
  CHANGE_MAPPED_DEF=$dir/mapped.def \
  step change quiet openroad -exit -no_splash -threads $threads -log "$dir/change_run.log" tests/eco/synthetic_change.tcl

step hold python3 scripts/def_hold.py --tech-lef "$tech_lef" "$dir/mapped.def" "$dir/touched_nets.txt" "$dir/scratch.def"

ECO_SCRATCH_DEF=$dir/scratch.def ECO_ROUTED_DEF=$dir/routed.def ECO_REPORTS=$dir/reports \
  step route quiet "$PNR_TOOL" -exit -no_splash -threads $threads -log "$dir/eco_route.log" flow/eco_route.tcl

step splice python3 scripts/def_splice.py "$dir/mapped.def" "$dir/routed.def" "$dir/touched_nets.txt" "$dir/final.def"

step compare python3 scripts/compare_def_nets.py "$dir/base.def" "$dir/final.def" --allowed "$dir/touched_nets.txt" \
  --report "$dir/compare.rpt"

# the router's own view of the held nets must be the mapped DEF's wiring, shape for shape
step metal quiet python3 tests/eco/compare_metal.py --tech-lef "$tech_lef" "$dir/final.def" "$dir/routed.def"

READ_BACK_DEF=$dir/final.def READ_BACK_SPEF=$dir/final.spef \
  step read_back quiet openroad -exit -no_splash -threads $threads -log "$dir/read_back.log" tests/eco/read_back.tcl

cat "$dir/reports/eco_route.rpt"
