#!/usr/bin/env bash
# Scan shift simulation

set -u
cd "$(dirname "$0")/../.."

# NETLIST, SCAN_CHAINS and SCAN_BUILD point the check at another run. With
# --swap, two flops of chains 1 and 2 trade their scan inputs in a copy of
# the netlist, and the check must fail.
flow_dir=${FLOW_DIR:-build/flow}
netlist=${NETLIST:-$flow_dir/6_final.v}
chains=${SCAN_CHAINS:-$flow_dir/4_2_scan_chains.txt}
build=${SCAN_BUILD:-build/scan}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
models=$flow_home/platforms/asap7/verilog/stdcell
swap=0
if [ "${1:-}" = "--swap" ]; then
  swap=1
elif [ $# -gt 0 ]; then
  echo "FAIL unknown option: $1"
  exit 1
fi

# Check the tools and inputs
for tool in iverilog vvp python3 timeout sed; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL missing tool: $tool"
    exit 1
  fi
done
cell_models=(asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v
             asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v
             asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
inputs=("$netlist" "$chains" tests/scan/scan_tb.sv tb/models/*.sv "${cell_models[@]/#/$models/}")
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing file: $file"
    exit 1
  fi
done
mkdir -p "$build"
rm -f "$build/scan.vvp" "$build/elaborate.log" "$build/run.log"

# Read the chain lengths from the stitch record
declare -a lengths
for chain in $(seq 0 15); do
  lengths[$chain]=$(awk -v chain="$chain" '$1 == chain' "$chains" | wc -l)
  if [ "${lengths[$chain]}" -eq 0 ]; then
    echo "FAIL chain $chain is empty in $chains"
    exit 1
  fi
done
recorded=$(awk '$1 ~ /^[0-9]+$/' "$chains" | wc -l)
flops=$(grep -c -E '^\s*SDFHx[0-9]+_ASAP7_75t_[A-Z]+\s' "$netlist")
echo "$recorded flops on 16 chains in $chains, $flops scan flops in $netlist"
if [ "$recorded" -ne "$flops" ]; then
  echo "FAIL the chains do not hold every scan flop of the netlist"
  exit 1
fi

# Break the netlist copy
if [ $swap -eq 1 ]; then
  if ! python3 tests/scan/swap_scan_inputs.py "$netlist" "$chains" "$build/swapped.v"; then
    echo "FAIL could not swap scan inputs"
    exit 1
  fi
  netlist=$build/swapped.v
fi

# Make the cell models of every Vt from the kit's RVT models
# The models have no delays, so a flop behind a longer clock buffer chain would take its
# neighbour's new value in the same time step. QN is delayed by 100 ps to avoid that race.
vt_models=()
for vt in R L SL; do
  for file in "${cell_models[@]}"; do
    copy=$build/${file/RVT/${vt}VT}
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^\(\s*\)buf (QN, \([a-z_A-Z]*\));/\1buf #0.1 (QN, \2);/' "$models/$file" > "$copy"
    vt_models+=("$copy")
  done
done
delayed=$(grep -c 'buf #0.1 (QN' "$build/asap7sc7p5t_SEQ_LVT_TT_220101.v")
echo "cell models for R, L and SL, QN delayed in $delayed flops of each"
if [ "$delayed" -eq 0 ]; then
  echo "FAIL found no flop output to delay in the cell models"
  exit 1
fi

# Elaborate with Icarus
echo "elaborating scan_tb on $netlist with $(iverilog -V 2>&1 | head -n 1)"
timeout 1800 iverilog -g2012 -o "$build/scan.vvp" -s scan_tb \
  "${vt_models[@]}" tb/models/*.sv "$netlist" tests/scan/scan_tb.sv > "$build/elaborate.log" 2>&1
code=$?
if [ $code -ne 0 ] || [ ! -s "$build/scan.vvp" ]; then
  head -n 20 "$build/elaborate.log" | sed 's/^/  /'
  echo "FAIL elaboration (exit $code), see $build/elaborate.log"
  exit 1
fi

# Shift every chain
plusargs=()
for chain in $(seq 0 15); do
  plusargs+=("+length$chain=${lengths[$chain]}")
done
echo "simulating, chain lengths ${lengths[*]}"
timeout 3600 vvp -n "$build/scan.vvp" "${plusargs[@]}" > "$build/run.log" 2>&1
code=$?
grep -e '^\[' -e '^chain' -e '^SCAN ERROR' "$build/run.log" | head -n 60 | sed 's/^/  /'
last=$(grep -e '^SCAN PASS' -e '^SCAN FAIL' "$build/run.log" | tail -n 1)
if [ $code -eq 0 ] && [ "$last" = "SCAN PASS" ]; then
  echo "PASS scan"
  exit 0
fi
echo "FAIL scan (exit $code): ${last:-no verdict}, see $build/run.log"
exit 1
