#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
results=$repo/build/flow/results/asap7/mgc/base
database=${DATABASE:-$results/3_place.odb}
if [ -z "${DATABASE:-}" ] && [ ! -f "$database" ]; then
  database=$results/3_3_place_gp.odb
fi
work=${WORK:-$repo/build/netsim/four_state}
netlist=${NETLIST:-$work/mgc.v}
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
export TMPDIR=/tmp
mkdir -p "$work"

# netlist of the database
if [ -z "${NETLIST:-}" ]; then
  printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' "$database" "$netlist" > "$work/write_netlist.tcl"
  openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log"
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

iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" \
  "$repo/tests/cases/four_state_tb.sv" "$netlist" "$work/cells.v" "$work/clock_gates.v" \
  "$repo"/model/macro/*.v > "$work/iverilog.log" 2>&1 \
  || { grep -i error "$work/iverilog.log" | head -40; exit 1; }
vvp -n "$work/four_state.vvp" | tee "$work/four_state.log"
grep -q '^FOUR-STATE PASS' "$work/four_state.log"
