#!/usr/bin/env bash
# mtp testbench runs

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
period_ns=0.909
budget_seconds=40
runs=(workload level3 small alternating partial stall_block stall_level reset_core reset_hold reset_cfg registers bankfill)
bench_files=(tb/mtp_tb_pkg.sv tb/stream_source.sv tb/stream_sink.sv tb/register_master.sv tb/mtp_tb.sv)

# Take the RTL file list from design.json when it names one
design_files=()
if [ -f design.json ]; then
  mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi
if [ ${#design_files[@]} -eq 0 ]; then
  design_files=(rtl/*.sv)
fi

# Model the one kit cell in the RTL, the clock gate. Sign-off builds its
# own model from the Liberty view instead.
rm -rf "$build"
mkdir -p "$build"
cat > "$build/icg_model.sv" <<'EOF_MODEL'
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA || SE;
  end
  assign GCLK = CLK && enable_latched;
endmodule
EOF_MODEL

# Build the bench
echo "building mtp_tb in $build from ${#design_files[@]} RTL files"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --x-initial unique --x-assign unique -j 2 --threads 1 \
    --top-module mtp_tb -Mdir "$build/obj" -o mtp_tb \
    "${design_files[@]}" tb/models/*.sv "$build/icg_model.sv" "${bench_files[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each case from the project's root, as sign-off does
passed=0
failed=0
total=0
for run in "${runs[@]}"; do
  log="$build/run.$run.log"
  start=$(date +%s%N)
  timeout 300 "$build/obj/mtp_tb" +verilator+seed+1 "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
  code=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$(( total + milliseconds ))

  # Judge the verdict: last line of the bench, no failure anywhere
  last=$(sed '/^- .*Verilog \$finish/,$d; /^- S i m u l a t i o n/,$d' "$log" | grep -v -e '^FIGURE ' -e '^[[:space:]]*$' | tail -n 1)
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | paste -sd ',' -)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    passed=$(( passed + 1 ))
    echo "PASS $run (${milliseconds} ms)${figures:+ $figures}"
  else
    failed=$(( failed + 1 ))
    echo "FAIL $run (${milliseconds} ms, exit $code): $(grep -m 1 -e 'ERROR' -e 'BENCH FAIL' -e '%Error' "$log" || echo "$last")"
  fi
done

# Check the time of all runs together
echo "all runs took $(( total / 1000 )).$(( total % 1000 / 100 )) s, budget ${budget_seconds} s"
if [ $total -gt $(( budget_seconds * 1000 )) ]; then
  echo "FAIL time budget"
  failed=$(( failed + 1 ))
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
