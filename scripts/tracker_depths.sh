#!/usr/bin/env bash
# ============================================================================
# tracker_depths.sh    tracker run of the bench at depths 16 and 48
# ============================================================================

set -euo pipefail

out=${TRACKER_DEPTHS_OUT:-build/tracker_depths}
depths=${TRACKER_DEPTHS:-"16 48"}
jobs=${TRACKER_DEPTHS_JOBS:-4}
run_seconds=${TRACKER_DEPTHS_TIMEOUT:-120}
mkdir -p "$out"

fail() {
  echo "TRACKER DEPTHS FAIL $*"
  exit 1
}

# Tools and sources
for tool in verilator make timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
read -r period_ns < <(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || fail "design.json unreadable"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
models=(tb/models/*.sv)
[ "${#rtl[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] || fail "no RTL or bench files in design.json"
for file in "${rtl[@]}" "${bench[@]}" "${models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# The kit's clock-gate model reads its inputs through the delayed nets of
# $setuphold, which Verilator leaves undriven, so the build gets a
# behavioural one.
cat > "$out/icg_model.sv" << 'EOF'
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# Verilator inlines the bench's tasks into one long process, which takes the
# compiler many minutes to optimise, so the build is not optimised. The run
# still takes only seconds.
build() {
  local depth=$1
  local dir=$2
  verilator --cc --exe --main --timing --timescale 1ns/1ps -j "$jobs" \
    --output-groups "$jobs" --output-split-cfuncs 1000 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique -DCBC_TRACKER_DEPTH="$depth" \
    --top-module dundeen_cbc_tb --prefix Vbench --Mdir "$dir/obj" -o bench \
    "${rtl[@]}" "${bench[@]}" "${models[@]}" "$out/icg_model.sv" > "$dir/build.log" 2>&1 || return 1
  make -s -C "$dir/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0 \
    >> "$dir/build.log" 2>&1 || return 1
  [ -x "$dir/obj/bench" ]
}

# Build and run each depth
status=0
for depth in $depths; do
  dir=$out/depth_$depth
  rm -rf "$dir"
  mkdir -p "$dir"
  start=$(date +%s)

  if ! build "$depth" "$dir"; then
    tail -n 20 "$dir/build.log"
    echo "depth $depth: build failed"
    status=1
    continue
  fi

  set +e
  timeout "$run_seconds" "$dir/obj/bench" +verilator+seed+1 +verilator+quiet \
    +test=tracker +period_ns="$period_ns" > "$dir/run.log" 2>&1
  code=$?
  set -e
  # Lines from the Verilator runtime start with a dash.
  last=$(grep -v '^[[:space:]]*$\|^- ' "$dir/run.log" | tail -n 1 || true)
  took=$(( $(date +%s) - start ))

  if [ "$code" = 124 ]; then
    verdict="timed out after $run_seconds s"
  elif [ "$code" != 0 ]; then
    verdict="ended with status $code"
  elif grep -q "BENCH FAIL\|%Error\|Assertion failed" "$dir/run.log"; then
    verdict="failed"
  elif [ "$last" != "BENCH PASS" ]; then
    verdict="last line is not BENCH PASS"
  else
    verdict="pass"
  fi
  echo "depth $depth: $verdict ($took s)"
  if [ "$verdict" != pass ]; then
    grep "ERROR\|%Error\|Assertion" "$dir/run.log" | head -n 10 || true
    tail -n 3 "$dir/run.log"
    status=1
  fi
done

# Verdict
if [ "$status" = 0 ]; then
  echo "TRACKER DEPTHS PASS"
else
  echo "TRACKER DEPTHS FAIL"
fi
exit "$status"
