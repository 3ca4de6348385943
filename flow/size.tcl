set utilization 0.53
set aspect 1.6
set keepout 30.0
set site 0.054
set row 0.27
# The margin is a whole number of rows and of M4 tracks, so macros placed on a
# 2.16 um grid sit on both.
set margin 2.16

# The outline is fixed from the final layout's instance area at RTL freeze,
# taps, tree and repair buffers included, since those add about a quarter to
# the synthesized area.
set area $::env(MGC_INSTANCE_AREA)

# core area so that the instances fill the given share of it outside the keep-out
set core_area [expr {$area / $utilization + $keepout * $keepout}]

# die height is aspect times die width, with the same margin on every side
set a $aspect
set b [expr {2.0 * $margin * ($aspect - 1.0)}]
set core_width [expr {(-$b + sqrt($b * $b + 4.0 * $a * $core_area)) / (2.0 * $a)}]
set core_width [expr {round($core_width / $site) * $site}]
set core_height [expr {$aspect * ($core_width + 2.0 * $margin) - 2.0 * $margin}]
set core_height [expr {round($core_height / $row) * $row}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

set achieved [expr {$area / ($core_width * $core_height - $keepout * $keepout)}]
utl::info FLW 910 [format "Instance area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%." \
  $area $core_width $core_height $die_width $die_height [expr {100.0 * $achieved}]]

set out [open $::env(SIZE_FILE) w]
puts $out [format "DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $out
