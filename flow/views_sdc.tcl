set mode $::env(MODE)
set out $::env(VIEWS_DIR)

# both corners, so that each port budget refers to the register nearest the
# mean clock arrival at either corner
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db $::env(DATABASE)
read_spef -corner slow $out/mgc_slow.spef
read_spef -corner fast $out/mgc_fast.spef

# The mode's constraints measure the mean arrival on the loaded tree and set
# each budget from the register nearest it, so the file that is written holds
# plain numbers and reference pins and needs nothing of this machine.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/$mode.sdc.full

# The input drivers are the chip's own, and a driving cell on a clock port
# would count into every arc of the timing model.
set full [open $out/$mode.sdc.full]
set view [open $out/$mode.sdc w]
set dropped 0
while {[gets $full line] >= 0} {
  if {[string match {set_driving_cell *} $line]} {
    incr dropped
    continue
  }
  puts $view $line
}
close $full
close $view
file delete $out/$mode.sdc.full
puts "views_sdc: $mode.sdc written, $dropped driving cells left out"
