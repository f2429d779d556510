#!/usr/bin/env bash
# Sustained small-triangle check

set -u
cd "$(dirname "$0")/../.."

# Arguments name the seeds to run. RTL_DIR and SUSTAINED_BUILD point the
# check at a modified copy of the RTL without touching the project's build
# folder.
rtl_dir=${RTL_DIR:-rtl}
build=${SUSTAINED_BUILD:-build/sustained}

# The default seeds are draws on which release 1.1's s_axis_tready falls,
# after 16,192, 28,200 and 58,871 triangles.
seeds=(7 4 9)
if [ $# -gt 0 ]; then
  seeds=("$@")
fi
for seed in "${seeds[@]}"; do
  if ! [[ "$seed" =~ ^[0-9]+$ ]]; then
    echo "FAIL seed $seed is not a number"
    exit 1
  fi
done
bench_files=(tb/mtp_tb_pkg.sv tb/register_master.sv tests/sustained/sustained_tb.sv)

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
for file in "${design_files[@]}" "${bench_files[@]}" tb/models/*.sv model/mtp_model.py tests/sustained/make_batch.py; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing file: $file"
    exit 1
  fi
done

mkdir -p "$build"
rm -rf "$build/obj"
rm -f "$build"/build.log "$build"/run.*.log "$build"/generate.*.log "$build"/seed*.*
times=()

# Generate each seed's batch and its clusters
for seed in "${seeds[@]}"; do
  log="$build/generate.$seed.log"
  echo "generating seed $seed"
  start=$(date +%s)
  timeout 600 python3 tests/sustained/make_batch.py --seed "$seed" --out "$build" 2>&1 | tee "$log" | sed 's/^/  /'
  code=${PIPESTATUS[0]}
  if [ "$code" -ne 0 ]; then
    echo "FAIL generating seed $seed (exit $code), see $log"
    exit 1
  fi
  times+=("generation and model, seed $seed: $(( $(date +%s) - start )) s ($(grep -o 'draw .* s, model .* s, write .* s' "$log"))")
done

# Model the clock gate cell, as the testbench runs do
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
echo "building sustained_tb in $build from $rtl_dir"
start=$(date +%s)
if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --x-initial unique --x-assign unique -j 4 --threads 1 \
    --top-module sustained_tb -Mdir "$build/obj" -o sustained_tb \
    "${design_files[@]}" tb/models/*.sv "$build/icg_model.sv" "${bench_files[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "FAIL build, see $build/build.log"
  exit 1
fi
times+=("verilator build: $(( $(date +%s) - start )) s")

# Run each seed and show its figures
passed=0
failed=0
for seed in "${seeds[@]}"; do
  log="$build/run.$seed.log"
  echo "running seed $seed"
  start=$(date +%s)
  timeout 900 "$build/obj/sustained_tb" +verilator+seed+1 "+prefix=$build/seed$seed" 2>&1 | tee "$log" \
    | grep --line-buffered -v -e '^SUSTAINED ERROR' -e '^- ' -e '%Fatal' -e '%Error' -e '^Aborting' | sed 's/^/  /'
  code=${PIPESTATUS[0]}
  times+=("simulation, seed $seed: $(( $(date +%s) - start )) s")
  last=$(grep -e '^SUSTAINED PASS' -e '^SUSTAINED FAIL' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "SUSTAINED PASS" ] && grep -q "^seed $seed: .* cycles per triangle" "$log" \
     && ! grep -q -e 'SUSTAINED FAIL' -e 'SUSTAINED ERROR' -e '^ERROR' -e '%Error' -e '%Fatal' "$log"; then
    passed=$((passed + 1))
    echo "PASS seed $seed"
  else
    failed=$((failed + 1))
    grep -m 5 -e 'SUSTAINED ERROR' -e '^ERROR' -e '%Error' -e '%Fatal' "$log" | sed 's/^/  /'
    echo "FAIL seed $seed (exit $code): ${last:-no verdict}, see $log"
  fi
done

printf 'time %s\n' "${times[@]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
