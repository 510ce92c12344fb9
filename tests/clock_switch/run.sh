#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${SIM_DIR:-build/sims/clock_switch}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
start=$SECONDS

fail() {
  echo "sim-clock-switch FAIL: $1"
  exit 1
}

# design files
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#files[@]} -gt 0 ] || fail "no design files in design.json"
out=$work/design

# a file given on the command line stands in for the design file of the same name
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "no $replacement"
  found=0
  for index in "${!files[@]}"; do
    if [ "$(basename "${files[$index]}")" = "$(basename "$replacement")" ]; then
      files[$index]=$replacement
      found=1
    fi
  done
  [ $found -eq 1 ] || fail "$replacement replaces no design file"
  out=$work/replaced
done

# kit cells under the names that the RTL instantiates
mkdir -p $work/cells
for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $kit/asap7sc7p5t_$file.v > $work/cells/${file}_SL.v
done

# build
mkdir -p $out
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-initial unique --x-assign unique --top-module clock_switch --Mdir $out/obj \
  tests/clock_switch/clock_switch.sv tb/hic_tb.sv tb/models/fakeram_256x64.sv "${files[@]}" \
  $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $work/cells/*.v \
  > $out/build.log 2>&1 || fail "verilator, see $out/build.log"

# runs
# the switch case streams both inputs between its four clk_sel changes. the later runs add random slot
# spacing and backpressure, and start clk_b at phases to clk_a across one 101.7 ps beat of the two clocks
# (edges together at 0 ps and 101.7 ps), so that the handover meets their edges at different distances.
# the switch_back runs pulse clk_sel away from mode A and from mode B and back within 5 ns.
runs=(
  "+test=switch"
  "+test=resets +verilator+rand+reset+2 +verilator+seed+7"
  "+test=resets +mode=b +verilator+rand+reset+2 +verilator+seed+7"
  "+test=switch +spacing=random +backpressure=30 +seed=3 +clock_b_phase_ps=0"
  "+test=switch +spacing=random +backpressure=30 +seed=4 +clock_b_phase_ps=1"
  "+test=switch +spacing=random +backpressure=30 +seed=5 +clock_b_phase_ps=25"
  "+test=switch +spacing=random +backpressure=30 +seed=6 +clock_b_phase_ps=51"
  "+test=switch +spacing=random +backpressure=30 +seed=7 +clock_b_phase_ps=76"
  "+test=switch +spacing=random +backpressure=30 +seed=8 +clock_b_phase_ps=100.7"
  "+test=switch_back +clock_b_phase_ps=0"
  "+test=switch_back +mode=b +clock_b_phase_ps=0"
)
failed=0
shortest=
for run in "${runs[@]}"; do
  log=$out/$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[=+]/_/g').log
  read -r -a plusargs <<< "$run"
  $out/obj/Vclock_switch "${plusargs[@]}" > "$log" 2>&1 || true
  figure=$(awk '/^FIGURE min_clock_phase_ps/ { print $3 }' "$log")
  if grep -q '^BENCH PASS' "$log" && grep -q '^CLOCK PASS' "$log" && ! grep -qE '^(BENCH|CLOCK) FAIL' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
    grep -E '^(BENCH|CLOCK) FAIL' "$log" | head -5 || true
  fi
  echo "clock_switch: $run: $verdict, shortest phase ${figure:-none} ps, $(grep -m1 -o '[0-9]* clk_sel changes.*' "$log" || echo 'no summary')"
  grep -m1 -o '[0-9]* returns, .*' "$log" | sed -e 's/^/clock_switch: /' || true
  if [ -n "$figure" ] && { [ -z "$shortest" ] || [ "$figure" -lt "$shortest" ]; }; then
    shortest=$figure
  fi
done

seconds=$((SECONDS - start))
echo "FIGURE min_clock_phase_ps ${shortest:-none}"
if [ $failed -eq 0 ] && [ -n "$shortest" ]; then
  echo "sim-clock-switch PASS: ${#runs[@]} runs, shortest core clock phase $shortest ps, ${seconds} s"
else
  fail "$failed of ${#runs[@]} runs failed, logs in $out"
fi
