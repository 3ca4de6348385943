set corner $::env(CORNER)
set out $::env(VIEWS_DIR)
file mkdir $out

foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(DATABASE)

# parasitics
# A placed database has no wires to extract, so its views take the placement
# estimate. Those views serve early floorplanning only.
if {[info exists ::env(RCX_RULES)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/mgc_$corner.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $out/mgc_$corner.spef
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/mgc.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/mgc.v
}
