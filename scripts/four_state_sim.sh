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
  "$repo/model/macro/macro_clocks.sv" "$repo"/model/macro/*.v > "$work/iverilog.log" 2>&1 \
  || { grep -i error "$work/iverilog.log" | head -40; exit 1; }

# tck stays stopped in every case
for reset_case in trst_held trst_pulse; do
  vvp -n "$work/four_state.vvp" +case=$reset_case > "$work/four_state.$reset_case.log" 2>&1 || true
  grep -E '^(unknown|data outputs|FOUR-STATE)' "$work/four_state.$reset_case.log"
  grep -q '^FOUR-STATE PASS' "$work/four_state.$reset_case.log"
done

# Without either reset the same check must find unknown outputs.
for reset_case in no_core_reset no_tap_reset; do
  vvp -n "$work/four_state.vvp" +case=$reset_case > "$work/four_state.$reset_case.log" 2>&1 || true
  grep -E '^FOUR-STATE' "$work/four_state.$reset_case.log"
  if ! grep -q '^FOUR-STATE FAIL' "$work/four_state.$reset_case.log"; then
    echo "[ERROR FOUR-STATE] case $reset_case found no unknown output"
    exit 1
  fi
done
echo "FOUR-STATE PASS: cases trst_held and trst_pulse known, no_core_reset and no_tap_reset fail as they must"
