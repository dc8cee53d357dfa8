#!/usr/bin/env bash
# ============================================================================
# xcheck_icarus.sh    four-state reset check of control outputs
# ============================================================================

set -euo pipefail

out=${XCHECK_OUT:-build/xcheck}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$out"

# Elaborate with Yosys
# Icarus 13 stops on the crossbar's arrays of packed structs (an internal
# assertion in elab_expr.cc), so it simulates the RTL as Yosys elaborates it:
# processes become muxes and flip-flops, with no optimization beyond opt_clean.
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_liberty -lib $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -lib $platform/lib/NLDM/fakeram7_128x64.lib
  read_slang --ignore-assertions $files
  hierarchy -top dundeen_cbc
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/dundeen_cbc_rtl.v
" || { tail -n 20 "$out/yosys.log"; echo "XCHECK FAIL elaboration"; exit 1; }

# Build and run
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  tb/cbc_fault_pkg.sv "$out/dundeen_cbc_rtl.v" tb/models/*.sv \
  "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" tb/xcheck_tb.sv > "$out/build.log" 2>&1 \
  || { grep -v "sorry:" "$out/build.log" | tail -n 20; echo "XCHECK FAIL build"; exit 1; }
timeout 300 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
tail -n 3 "$out/run.log"

# Verdict
if grep -q "XCHECK FAIL" "$out/run.log" || ! grep -q "^XCHECK PASS" "$out/run.log"; then
  exit 1
fi
