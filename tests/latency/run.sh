#!/usr/bin/env bash
# Lane group latency check

set -u
cd "$(dirname "$0")/../.."

# Arguments name the cases to run, all of them by default. RTL_DIR and
# LATENCY_BUILD point the check at a modified copy of the RTL without
# touching the project's build folder.
rtl_dir=${RTL_DIR:-rtl}
build=${LATENCY_BUILD:-build/latency}
cases=(workload level3 small alternating partial levelorder limits bankfill reset)

# Option --late-writes N times every vertex row write N enabled cycles late.
# The design is unchanged, and with N of 1 or more the check must fail.
late_writes=0
if [ "${1:-}" = "--late-writes" ]; then
  if ! [[ "${2:-}" =~ ^[0-9]+$ ]]; then
    echo "FAIL --late-writes needs a number of cycles"
    exit 1
  fi
  late_writes=$2
  shift 2
  echo "timing every vertex row write $late_writes cycles late, this run must fail"
fi
if [ $# -gt 0 ]; then
  cases=("$@")
fi
bench_files=(tb/mtp_tb_pkg.sv tb/stream_source.sv tb/stream_sink.sv tb/register_master.sv tests/latency/latency_tb.sv)

# Check the tools and sources
for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL missing tool: $tool"
    exit 1
  fi
done
mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
                            | sed "s|^rtl/|$rtl_dir/|")
if [ ${#design_files[@]} -eq 0 ]; then
  echo "FAIL design.json lists no RTL files"
  exit 1
fi
for file in "${design_files[@]}" "${bench_files[@]}" tb/models/*.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing file: $file"
    exit 1
  fi
done

# Model the clock gate cell, as the testbench runs do
mkdir -p "$build"
rm -rf "$build/obj"
rm -f "$build"/build.log "$build"/run.*.log
cat > "$build/icg_model.sv" <<'EOF_MODEL'
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA || SE;
  end
  assign GCLK = CLK && enable_latched;
endmodule
EOF_MODEL

# Build the harness
echo "building latency_tb in $build from $rtl_dir"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --x-initial unique --x-assign unique -j 3 --threads 1 \
    --top-module latency_tb -Mdir "$build/obj" -o latency_tb \
    "${design_files[@]}" tb/models/*.sv "$build/icg_model.sv" "${bench_files[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "FAIL build, see $build/build.log"
  exit 1
fi

# Run each case and show its distribution
passed=0
failed=0
for name in "${cases[@]}"; do
  log="$build/run.$name.log"
  echo "running case $name"
  timeout 600 "$build/obj/latency_tb" +verilator+seed+1 "+case=$name" "+late_writes=$late_writes" > "$log" 2>&1
  code=$?
  grep -e "^case $name: latency" -e "^case $name: worst" -e "lane groups, " "$log" | sed 's/^/  /'
  last=$(grep -e '^LATENCY PASS' -e '^LATENCY FAIL' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "LATENCY PASS" ] && ! grep -q -e 'LATENCY FAIL' -e 'LATENCY ERROR' -e '^ERROR' -e '%Error' -e '%Fatal' "$log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    grep -m 5 -e 'LATENCY ERROR' -e '^ERROR' -e '%Error' -e '%Fatal' "$log" | sed 's/^/  /'
    echo "FAIL $name (exit $code): ${last:-no verdict}, see $log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
