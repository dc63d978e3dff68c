#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

netlist=""
replacements=()
while getopts "n:r:" option; do
  case $option in
    n) netlist=$OPTARG ;;
    r) replacements+=("$OPTARG") ;;
    *) echo "FOUR-STATE FAIL: unknown option"; exit 1 ;;
  esac
done
shift $((OPTIND - 1))
work=$1

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in yosys iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "no netlist $netlist"
rm -rf "$work"
mkdir -p "$work/rtl"

# RTL COPY
# A replacement file takes the place of the RTL file of its name, in the
# copy only.
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "no file list in design.json"
copies=()
for file in $files; do
  cp "$file" "$work/rtl/" || fail "cannot copy $file"
  copies+=("$work/rtl/$(basename "$file")")
done
for replacement in "${replacements[@]}"; do
  [ -f "$work/rtl/$(basename "$replacement")" ] || fail "$replacement replaces no RTL file"
  cp "$replacement" "$work/rtl/" || fail "cannot copy $replacement"
  echo "$(basename "$replacement") replaced by $replacement"
done

# ELABORATION
# Icarus does not take SystemVerilog assignment patterns, so Yosys elaborates
# the RTL into plain Verilog first. Every register and memory stays without
# an initial value. Branches become ?: muxes, which pass X where an if
# statement would take its else branch, so this run is stricter than the RTL
# as written. The RTL assertions are removed because they fire on X before
# the reset.
blackbox=""
[ -z "$netlist" ] || blackbox="--blackboxed-module ple_core"
cat >"$work/elaborate.ys" <<EOF
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_dummy.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_slang --top ple_chip $blackbox ${copies[*]}
chformal -remove
bwmuxmap
write_verilog -noattr $work/ple_chip.v
EOF
yosys -q -s "$work/elaborate.ys" >"$work/elaborate.log" 2>&1 \
  || fail "the RTL does not elaborate (see $work/elaborate.log)"

# CELL MODELS
# The kit's flop models change Q in the time step of the clock edge, so in a
# netlist a flop that a clock gate or mux reaches later could take its
# neighbour's new value. A copy of the models gives Q a delay of 0.1 ns.
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
sources=("$work/ple_chip.v")
if [ -n "$netlist" ]; then
  sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$cells" >"$work/sg13g2_stdcell.v"
  grep -q "buf #(0.1) (Q," "$work/sg13g2_stdcell.v" || fail "no flop output found in $cells"
  cells=$work/sg13g2_stdcell.v
  sources+=("$netlist")
fi

# SIMULATION
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
  tb/four_state_tb.sv "${sources[@]}" "$cells" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/models/ple_bench_state.sv tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv >"$work/compile.log" 2>&1 \
  || fail "the design does not compile in Icarus (see $work/compile.log)"
started=$SECONDS
vvp -n "$work/four_state.vvp" >"$work/four_state.log" 2>&1
grep -vE "^(FOUR-STATE|VCD|.*\\\$finish called)" "$work/four_state.log" | head -20
echo "simulated in $((SECONDS - started)) s"
grep -q "^FOUR-STATE PASS" "$work/four_state.log" && { grep "^FOUR-STATE PASS" "$work/four_state.log"; exit 0; }
grep "^FOUR-STATE FAIL" "$work/four_state.log" && exit 1
fail "the simulation ended without a result (see $work/four_state.log)"
