# sf_slice abstract

set build $::env(SLICE_DIR)
source flow/common/asap7.tcl
source flow/sf_slice/settings.tcl

read_db $build/6_final.odb
set block [ord::get_db_block]

# Collect the reserved M6 stripes, which are routing obstructions inside the slice.
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} {
    error "abstract: obstruction on [[$box getTechLayer] getName], not a reserved M6 stripe"
  }
  lappend stripes [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  odb::dbObstruction_destroy $obstruction
}
set stripes [lsort -real -index 0 $stripes]
puts "abstract: [llength $stripes] reserved M6 stripes"

# Write pins with every occupied layer obstructed.
file mkdir $build/views
set bloated $build/views/sf_slice_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

# Close M1 to M6 over the whole outline, so that the top routes over the slice only on M7 and the
# reserved stripes. The stripes span the slice from west to east, and M6 is closed between them.
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5} {
  append obstruction "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
}
append obstruction "    LAYER M6 ;\n"
set low 0.0
set rectangles 0
foreach stripe $stripes {
  lassign $stripe stripe_low stripe_high
  if {$stripe_low > $low} {
    append obstruction [format "     RECT  0 %.3f %s %.3f ;\n" $low $width $stripe_low]
    incr rectangles
  }
  set low [expr {max($low, $stripe_high)}]
}
if {$low < $height} {
  append obstruction [format "     RECT  0 %.3f %s %.3f ;\n" $low $width $height]
  incr rectangles
}
append obstruction "  END\n"

# Replace the written obstructions with these.
set file [open $bloated]
set text [read $file]
close $file
set start [string first "  OBS\n" $text]
set end [string first "  END\nEND sf_slice" $text]
if {$start < 0 || $end < $start} {
  error "abstract: no obstruction section in $bloated"
}
set text [string replace $text $start [expr {$end + 5}] $obstruction]
set file [open $build/views/sf_slice.lef w]
puts -nonewline $file $text
close $file
file delete $bloated
puts "abstract: M1 to M5 closed, M6 closed in $rectangles bands between the stripes"
