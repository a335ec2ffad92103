#!/bin/sh
# unit benches of the crossing FIFOs and the register ring
set -e
out=${BUILD_DIR:-build/unit/infra}
mkdir -p "$out"
common="rtl/rtx_sync.sv rtl/rtx_clock_gate.sv rtl/rtx_link_reset_hif.sv rtl/rtx_link_reset_core.sv"
models="-f rtl/models.f"
status=0

run_bench() {
  bench=$1
  shift
  verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -j 4 --Mdir "$out/$bench" $models $common "$@" \
    "tests/unit/infra/$bench.sv" --top-module "$bench" > "$out/$bench.build.log" 2>&1 || {
    echo "$bench: build failed, see $out/$bench.build.log"
    status=1
    return
  }
  "$out/$bench/V$bench" > "$out/$bench.log" 2>&1 || true
  if tail -n 5 "$out/$bench.log" | grep -q "BENCH PASS" && ! grep -q "BENCH FAIL" "$out/$bench.log"; then
    echo "$bench: pass"
  else
    echo "$bench: FAIL, see $out/$bench.log"
    status=1
  fi
}

run_bench ingress_fifo_tb rtl/rtx_regfile_64x64.sv rtl/rtx_ingress_fifo.sv
run_bench cpl_fifo_tb rtl/rtx_cpl_fifo.sv
run_bench ring_csr_tb rtl/rtx_ring_node.sv rtl/rtx_csr.sv
exit $status
