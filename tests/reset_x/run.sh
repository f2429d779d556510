#!/usr/bin/env bash
# Four-state reset check

set -u
cd "$(dirname "$0")/../.."

# RTL_DIR and RESET_X_BUILD point the check at a modified copy of the RTL
# without touching the project's build folder
rtl_dir=${RTL_DIR:-rtl}
build=${RESET_X_BUILD:-build/reset_x}

# Option --inject short_reset or --inject x_valid breaks the power-up reset in
# the testbench, and the check must then fail
inject=""
if [ "${1:-}" = "--inject" ]; then
  if [ -z "${2:-}" ]; then
    echo "FAIL --inject needs short_reset or x_valid"
    exit 1
  fi
  inject=$2
  echo "injecting $inject, this run must fail"
fi

# Check the tools and sources
for tool in iverilog vvp python3 timeout; do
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
for file in "${design_files[@]}" tb/models/*.sv tests/reset_x/reset_x_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing file: $file"
    exit 1
  fi
done

# Model the clock gate cell. Its latch starts at X like every other state.
mkdir -p "$build"
rm -f "$build/reset_x.vvp" "$build/elaborate.log" "$build/run.log"
cat > "$build/icg_model.sv" <<'EOF_MODEL'
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA || SE;
  end
  assign GCLK = CLK && enable_latched;
endmodule
EOF_MODEL

# Elaborate with Icarus. Its notes on constant selects in always blocks only
# widen the sensitivity, so they are counted and not shown.
echo "elaborating reset_x_tb in $build from $rtl_dir with $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -o "$build/reset_x.vvp" -s reset_x_tb \
  "${design_files[@]}" tb/models/*.sv "$build/icg_model.sv" tests/reset_x/reset_x_tb.sv > "$build/elaborate.log" 2>&1
code=$?
notes=$(grep -c 'sorry: constant selects in always_\* processes' "$build/elaborate.log")
others=$(grep -c -v 'sorry: constant selects in always_\* processes' "$build/elaborate.log")
echo "  $notes notes on constant selects in always blocks, $others other lines"
if [ $code -ne 0 ] || [ ! -s "$build/reset_x.vvp" ] || [ "$others" -ne 0 ]; then
  grep -v 'sorry: constant selects in always_\* processes' "$build/elaborate.log" | head -n 10 | sed 's/^/  /'
  echo "FAIL elaboration (exit $code), see $build/elaborate.log"
  exit 1
fi

# Simulate
echo "simulating"
timeout 900 vvp -n "$build/reset_x.vvp" ${inject:+"+inject=$inject"} > "$build/run.log" 2>&1
code=$?
grep -e '^\[' -e 'clock edges checked' "$build/run.log" | sed 's/^/  /'
grep -m 5 '^RESET_X ERROR' "$build/run.log" | sed 's/^/  /'
last=$(grep -e '^RESET_X PASS' -e '^RESET_X FAIL' "$build/run.log" | tail -n 1)
if [ $code -eq 0 ] && [ "$last" = "RESET_X PASS" ] && ! grep -q -e 'RESET_X FAIL' -e 'RESET_X ERROR' "$build/run.log"; then
  echo "PASS reset_x"
  exit 0
fi
echo "FAIL reset_x (exit $code): ${last:-no verdict}, see $build/run.log"
exit 1
