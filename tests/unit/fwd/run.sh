#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/unit/fwd}
mkdir -p "$work"
cd "$root"
verilator --binary --timing -Wno-fatal -j 4 --threads 1 --assert -Itests/unit/fwd \
  --Mdir "$work/obj" --top-module tb_fwd -o tb_fwd \
  rtl/models/fakeram_256x128.sv rtl/models/icg_model.sv \
  rtl/rtx_clock_gate.sv rtl/rtx_sram_256x128.sv \
  rtl/rtx_slot_alloc.sv rtl/rtx_store.sv rtl/rtx_fresh_queue.sv rtl/rtx_read_recount.sv rtl/rtx_rotator.sv \
  rtl/rtx_flit_accum.sv rtl/rtx_packer.sv rtl/rtx_crc.sv rtl/rtx_egress.sv \
  tests/unit/fwd/tb_fwd.sv > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }
"$work/obj/tb_fwd" "$@"
BUILD_DIR="$work" sh "$root/tests/unit/fwd/slot_alloc.sh"
