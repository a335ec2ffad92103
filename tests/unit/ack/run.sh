#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/unit/ack}
seed=${SEED:-1}

rtl=${RTL_DIR:-$root/rtl}

sources="$rtl/rtx_ack_table.sv $rtl/rtx_ack_unit.sv $rtl/rtx_timeout.sv
  $rtl/rtx_retx_sched.sv $rtl/rtx_completion.sv $rtl/rtx_manifest.sv"

# wrappers with the macro and clock gate simulation models
sources="$sources $rtl/rtx_clock_gate.sv $rtl/rtx_sram_256x64.sv
  $rtl/models/icg_model.sv $rtl/models/fakeram_256x64.sv"

status=0
for entries in 256 200 160; do
  dir="$work/entries_$entries"
  mkdir -p "$dir"
  verilator --binary --timing --assert -Wno-fatal -j 4 \
    --timescale 1ns/1ps --top-module tb_ack -GENTRIES=$entries \
    --Mdir "$dir/obj" -o tb_ack \
    $sources "$here/tb_ack.sv" > "$dir/build.log" 2>&1 || {
      echo "FAIL build ENTRIES=$entries (see $dir/build.log)"
      status=1
      continue
    }
  "$dir/obj/tb_ack" +seed=$seed > "$dir/run.log" 2>&1 || true
  tail -n 12 "$dir/run.log"
  if ! grep -q "^PASS tb_ack" "$dir/run.log" || grep -q -e "^ERROR" -e "%Error" -e "Assertion failed" "$dir/run.log"; then
    echo "FAIL run ENTRIES=$entries (see $dir/run.log)"
    status=1
  fi
done
exit $status
