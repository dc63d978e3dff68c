#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

database=$1
work=$2
netlist=${3:-}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in openroad yosys iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
[ -f "$database" ] || fail "no database $database"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "no netlist $netlist"
rm -rf "$work"
mkdir -p "$work"

# CHAINS IN THE DATABASE
# The lengths come from the database. Its netlist is written beside them
# unless another netlist is given.
write_netlist=1
[ -z "$netlist" ] || write_netlist=0
SCAN_ODB=$database SCAN_OUT=$work SCAN_WRITE_NETLIST=$write_netlist \
  openroad -no_init -threads 1 -exit scripts/sim/scan_chains.tcl >"$work/chains.log" 2>&1
chains_status=$?
grep -E "^(Scan chain|Scan flops|SCAN CHAIN FAIL)" "$work/chains.log"
[ $chains_status -eq 0 ] || fail "the chains of $database do not trace (see $work/chains.log)"
[ -n "$netlist" ] || netlist=$work/ple_core.v

# CELL MODELS
# Cells are modelled from their Liberty functions, whose flops update in the
# nonblocking region. The kit's own models update Q at once, so a flop that
# a deeper clock tree branch reaches samples its neighbour's new value.
# Liberty has no function for the clock gates, which have their own models.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
  write_verilog -noattr $work/cells.v" >"$work/cells.log" 2>&1 \
  || fail "no cell models from Liberty (see $work/cells.log)"

# SIMULATION
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/scan_shift.vvp" \
  tb/scan_shift_tb.sv "$netlist" "$work/cells.v" scripts/sim/clock_gates.v \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/models/ple_bench_state.sv tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv >"$work/compile.log" 2>&1 \
  || fail "$netlist does not compile (see $work/compile.log)"
started=$SECONDS
vvp -n "$work/scan_shift.vvp" +lengths="$work/chain_lengths.txt" >"$work/scan_shift.log" 2>&1
grep -E "^chain [0-9]" "$work/scan_shift.log"
echo "simulated in $((SECONDS - started)) s"
grep -q "^SCAN SHIFT PASS" "$work/scan_shift.log" && { grep "^SCAN SHIFT PASS" "$work/scan_shift.log"; exit 0; }
grep "^SCAN SHIFT FAIL" "$work/scan_shift.log" && exit 1
fail "the simulation ended without a result (see $work/scan_shift.log)"
