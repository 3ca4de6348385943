#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
database=${DATABASE:-$repo/build/flow/results/asap7/mgc/base/3_3_place_gp.odb}
work=${WORK:-$repo/build/scan/sim}
chains=${CHAINS:-$work/mgc_chains.txt}
netlist=${NETLIST:-$work/mgc_scan.v}
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
export TMPDIR=/tmp
mkdir -p "$work"

# chain description and netlist of the database
DATABASE=$database CHAINS=$chains openroad -python -exit "$repo/scripts/write_chains.py"
if [ -z "${NETLIST:-}" ]; then
  printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' "$database" "$netlist" > "$work/write_netlist.tcl"
  openroad -no_init -exit "$work/write_netlist.tcl"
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

# length and inversion of each chain
awk '$1 == "chain" { printf "%05x\n", ($5 == "yes") * 65536 + $3 }' "$chains" > "$work/chains.hex"

verilator --binary --timing -j 4 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
  -Wno-PINMISSING -Wno-MULTIDRIVEN -Wno-COMBDLY -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
  --Mdir "$work/obj" -o scan_shift \
  "$repo/tests/cases/scan_shift_tb.sv" "$netlist" "$work/cells.v" "$work/clock_gates.v" \
  "$repo"/model/macro/*.v > "$work/verilator.log" 2>&1 \
  || { grep -A4 '%Error' "$work/verilator.log" | head -40; exit 1; }
"$work/obj/scan_shift" +chains="$work/chains.hex"
