#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/unit/fwd}/slot_alloc
rtl=${RTL_DIR:-$root/rtl}
cd "$root"
mkdir -p "$work"
verilator --binary --timing -Wno-fatal -j 4 --threads 1 --assert -Itests/unit/fwd \
  --Mdir "$work/obj" --top-module tb_slot_alloc -o tb_slot_alloc \
  "$rtl/rtx_slot_alloc.sv" "$root/tests/unit/fwd/tb_slot_alloc.sv" > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

# the error limit is raised so that the allocator's own assertions do not end the
# run before the bench has reported what it saw at the ports
"$work/obj/tb_slot_alloc" +verilator+error+limit+100 > "$work/run.log" 2>&1 || true
cat "$work/run.log"
grep -q "^PASS tb_slot_alloc" "$work/run.log" && ! grep -q -e "^ERROR" -e "%Error" "$work/run.log"
