source $::env(SDMX_FLOW)/lib/floorplan.tcl

# die from the partitions
# Two slices stand on each side of the lookup column, with a gap between partitions and to the
# die edge. The partitions are planned 0.05 um inside their gaps because place_macro then moves
# each onto its pin tracks, by less than half an M5 or M6 pitch.
set block [ord::get_db_block]
lassign [macro_size [$block findInst u_slice0]] slice_width slice_height
lassign [macro_size [$block findInst u_lookup]] lookup_width lookup_height
set gap [expr {$::env(SDMX_GAP) - 0.05}]
set site_width 0.054
set row_height 0.27
set width [expr {floor((4 * $gap + 2 * $slice_width + $lookup_width) / $site_width) * $site_width}]
set height [expr {floor((3 * $gap + 2 * $slice_height) / $row_height) * $row_height}]
if {$lookup_height > 2 * $slice_height + $gap} {
  utl::error FLW 920 "the lookup partition is taller than the slice column"
}

# The core keeps four rows to the die edge, as in the partitions.
set margin [expr {4 * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "die %.3f x %.3f um: slices %.3f x %.3f, lookup %.3f x %.3f" \
  $width $height $slice_width $slice_height $lookup_width $lookup_height]
