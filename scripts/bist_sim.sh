#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
results=$repo/build/flow/results/asap7/mgc/base
database=${DATABASE:-$results/3_place.odb}
if [ -z "${DATABASE:-}" ] && [ ! -f "$database" ]; then
  database=$results/3_3_place_gp.odb
fi
work=${WORK:-$repo/build/netsim/bist}
netlist=${NETLIST:-$work/mgc.v}
threads=${THREADS:-4}
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
export TMPDIR=/tmp
mkdir -p "$work"

# netlist of the database
if [ -z "${NETLIST:-}" ]; then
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
  echo "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist" >> "$work/write_netlist.tcl"
  openroad -threads 1 -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || { tail -5 "$work/write_netlist.log"; exit 1; }
fi

# Each macro gets the fault of its model that raises its own MBIST_STATUS
# bit: banks 0 to 7 on bits 1 to 8, entry files 0 to 3 on bits 9 to 12 and
# the header store on bit 13.
{
  echo "case (fault_bit)"
  awk '$1 ~ /^fake(ram_256x128|regfile_128x64|ram7_64x256)$/ { print $2 }' "$netlist" | while read -r macro; do
    if [[ $macro =~ ^\\gen_bank\[([0-7])\]\.u_bank\.u_macro$ ]]; then
      bit=$((1 + BASH_REMATCH[1]))
    elif [[ $macro =~ ^\\gen_entry\[([0-3])\]\.u_entry_rf\.u_macro$ ]]; then
      bit=$((9 + BASH_REMATCH[1]))
    elif [[ $macro =~ ^\\u_hdr_store\.u_macro$ ]]; then
      bit=13
    else
      bit=unknown
    fi
    echo "  $bit: dut.$macro .fault_enabled = 1'b1;"
  done
  echo "  default: ;"
  echo "endcase"
} > "$work/macro_faults.svh"
bits=$(grep -oE '^  ([0-9]+|unknown):' "$work/macro_faults.svh" | tr -d ' :' | sort -n | tr '\n' ' ')
if [ "$bits" != "1 2 3 4 5 6 7 8 9 10 11 12 13 " ]; then
  echo "[ERROR BIST] macros map to status bits $bits, not to 1 to 13 once each"
  exit 1
fi

# cell models from the typical Liberty
for library in $libs/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{LVT,RVT,SLVT}_TT_nldm_*.lib*; do
  echo "read_liberty -ignore_miss_func $library"
done > "$work/cells.ys"
echo "write_verilog -noattr $work/cells.v" >> "$work/cells.ys"
yosys -q -s "$work/cells.ys"

# Liberty gives the clock gates no function, so each one used gets a model
# of its latch and AND gate.
for cell in $(grep -o '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u); do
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

verilator --binary --timing -j "$threads" --top-module bist_netlist_tb -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-COMBDLY -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
  --Mdir "$work/obj" -o bist_netlist -I"$work" \
  "$repo/tests/cases/bist_netlist_tb.sv" "$netlist" "$work/cells.v" "$work/clock_gates.v" \
  "$repo/model/macro/macro_clocks.sv" "$repo"/model/macro/*.v > "$work/verilator.log" 2>&1 \
  || { grep -A4 '%Error' "$work/verilator.log" | head -40; exit 1; }

# clean macros, then a fault in each macro alone, which must raise its own fail bit only
for fault in 0 1 2 3 4 5 6 7 8 9 10 11 12 13; do
  "$work/obj/bist_netlist" +fault_bit=$fault > "$work/bist.$fault.log" 2>&1 \
    || { cat "$work/bist.$fault.log"; exit 1; }
  grep '^BIST PASS' "$work/bist.$fault.log"
done
