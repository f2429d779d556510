#!/usr/bin/env bash
# Front-half unit test: vectors from the reference model, then the lane bundle check

set -u
cd "$(dirname "$0")/../.."

lanes=${LANES:-4}
build=build/front/lanes$lanes
mkdir -p "$build"

# Stand in for the clock gate cell, unless the testbench models carry one
models=(tb/models/*.sv)
if ! grep -q 'module ICGx2_ASAP7_75t_L' "${models[@]}"; then
  cat > "$build/icg_model.sv" <<'VERILOG'
// Clock gate cell model
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA || SE;
  end
  assign GCLK = CLK && enable_latched;
endmodule
VERILOG
  models+=("$build/icg_model.sv")
fi

echo "generating vectors in $build/vectors"
python3 tests/unit/front_vectors.py --out "$build/vectors" || exit 1

echo "building front_tb with LANES=$lanes in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j 3 --threads 1 -GLANES="$lanes" \
    --top-module front_tb -Mdir "$build/obj" -o front_tb \
    rtl/*.sv "${models[@]}" tests/unit/front_tb.sv > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "FRONT FAIL: build failed, see $build/build.log"
  exit 1
fi

status=0
for mode in steady stall; do
  echo "running front_tb ($mode)"
  plus=""
  [ "$mode" = stall ] && plus="+stall"
  "$build/obj/front_tb" +verilator+seed+1 "+vectors=$build/vectors" $plus > "$build/run.$mode.log" 2>&1
  grep -e '^RATE' -e '^LATENCY' -e '^ERROR' -e 'checked' "$build/run.$mode.log" | grep -v 'cycle [0-9]*, ' | head -20
  if ! grep -q '^FRONT PASS' "$build/run.$mode.log" || grep -q -e '^ERROR' -e '%Error' "$build/run.$mode.log"; then
    echo "FRONT FAIL ($mode), see $build/run.$mode.log"
    status=1
  else
    echo "FRONT PASS ($mode)"
  fi
done

# Flip one bit of one expected vertex and make sure the bench catches it
echo "running front_tb on a damaged copy of the vectors"
mkdir -p "$build/damaged"
cp "$build/vectors/front.in.hex" "$build/damaged/"
awk 'NR == 1000 { $0 = substr($0, 1, 23) (substr($0, 24, 1) == "0" ? "1" : "0") } { print }' \
  "$build/vectors/front.expect.hex" > "$build/damaged/front.expect.hex"
"$build/obj/front_tb" +verilator+seed+1 "+vectors=$build/damaged" > "$build/run.damaged.log" 2>&1
if grep -q '^FRONT FAIL' "$build/run.damaged.log" && grep -q '^front_tb: .* 1 errors' "$build/run.damaged.log"; then
  echo "damaged vectors rejected as expected: $(grep -m 1 '^ERROR' "$build/run.damaged.log")"
else
  echo "FRONT FAIL: the bench did not catch a damaged vertex, see $build/run.damaged.log"
  status=1
fi
exit $status
