#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
database=${DATABASE:-$repo/build/flow/results/asap7/mgc/base/3_3_place_gp.odb}
chains=${CHAINS:-$(dirname "$database")/mgc_chains.txt}
work=${WORK:-$repo/build/netsim/scan}
threads=${THREADS:-4}
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
export TMPDIR=/tmp
mkdir -p "$work"

# The chain description is the only source of chain order, length and
# polarity. It is written when the chains are stitched, never from the
# database under test, so that a netlist that breaks it fails.
if [ ! -f "$chains" ]; then
  echo "[ERROR SCAN] no chain description at $chains"
  exit 1
fi
CHAINS=$chains WORK=$work python3 "$repo/tests/cases/scan_chain_tables.py"

# netlist of the database
# CHAIN_FAULT=cut or CHAIN_FAULT=reorder breaks one chain in the copy that is
# simulated, which must then fail.
cat > "$work/write_netlist.tcl" <<EOF
read_db $database
EOF
cat >> "$work/write_netlist.tcl" <<'EOF'
# Verilator and Icarus refuse an instance named like a net, as some clock
# delay buffers are.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
  }
}
EOF
if [ -n "${CHAIN_FAULT:-}" ]; then
  echo "source $repo/tests/cases/scan_chain_fault.tcl" >> "$work/write_netlist.tcl"
fi
echo "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/mgc.v" >> "$work/write_netlist.tcl"
CHAINS=$chains CHAIN_FAULT=${CHAIN_FAULT:-} openroad -threads 1 -no_init -exit "$work/write_netlist.tcl" \
  > "$work/write_netlist.log" 2>&1 || { tail -5 "$work/write_netlist.log"; exit 1; }
grep '^\[INFO SCAN\]' "$work/write_netlist.log" || true

# cell models from the typical Liberty
for library in $libs/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{LVT,RVT,SLVT}_TT_nldm_*.lib*; do
  echo "read_liberty -ignore_miss_func $library"
done > "$work/cells.ys"
echo "write_verilog -noattr $work/cells.v" >> "$work/cells.ys"
yosys -q -s "$work/cells.ys"

# Liberty gives the clock gates no function, so each one used gets a model
# of its latch and AND gate.
for cell in $(grep -o '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "$work/mgc.v" | sort -u); do
  cat <<EOF
module $cell (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done > "$work/clock_gates.v"

verilator --binary --timing -j "$threads" --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
  -Wno-PINMISSING -Wno-MULTIDRIVEN -Wno-COMBDLY -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
  --Mdir "$work/obj" -o scan_shift -I"$work" \
  "$repo/tests/cases/scan_shift_tb.sv" "$work/mgc.v" "$work/cells.v" "$work/clock_gates.v" \
  "$repo/model/macro/macro_clocks.sv" "$repo"/model/macro/*.v > "$work/verilator.log" 2>&1 \
  || { grep -A4 '%Error' "$work/verilator.log" | head -40; exit 1; }
"$work/obj/scan_shift" +tables="$work" | tee "$work/scan_shift.log"
grep -q '^SCAN SHIFT PASS' "$work/scan_shift.log"
