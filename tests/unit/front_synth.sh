#!/usr/bin/env bash
# Elaborate and count cells of mtp per module at a given lane count

set -u
cd "$(dirname "$0")/../.."

# RTL_DIR and SYNTH_BUILD point the count at a copy of the RTL
lanes=${1:-4}
rtl_dir=${RTL_DIR:-rtl}
build=${SYNTH_BUILD:-build/front/synth$lanes}
mkdir -p "$build"

# The clock gate cell stays a black box for the count
cat > "$build/icg_blackbox.v" <<'VERILOG'
(* blackbox *)
module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule
VERILOG

for macro in fakeram_256x128 fakeram7_64x256 fakeram7_256x32; do
  case $macro in
    fakeram_256x128) bits=128; words=8 ;;
    fakeram7_64x256) bits=256; words=6 ;;
    fakeram7_256x32) bits=32; words=8 ;;
  esac
  cat >> "$build/icg_blackbox.v" <<VERILOG
(* blackbox *)
module $macro (input clk, input ce_in, input we_in, input [$((words - 1)):0] addr_in, input [$((bits - 1)):0] wd_in, output [$((bits - 1)):0] rd_out);
endmodule
VERILOG
done

echo "synthesizing mtp from $rtl_dir with LANES=$lanes in $build"
yosys -q -l "$build/yosys.log" -p "read_verilog $build/icg_blackbox.v; read_slang --keep-hierarchy -G LANES=$lanes $rtl_dir/*.sv; hierarchy -top mtp; synth -top mtp; tee -o $build/stat.txt stat" > /dev/null 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$build/stat.txt" ]; then
  echo "synthesis failed, see $build/yosys.log"
  exit 1
fi
awk '/^=== /{module=$2} /^ +[0-9]+ +cells$/{print module, $1} /design hierarchy/{tail=1} tail && /cells$/{print "total (hierarchy)", $1}' "$build/stat.txt"
