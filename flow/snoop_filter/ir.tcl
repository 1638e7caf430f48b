# snoop_filter early IR drop with the planned power

source flow/snoop_filter/views.tcl
source flow/common/ir_flat.tcl
set_thread_count $::env(THREADS)

# Read the placed top with its SRAM views only
ir_read_top $::env(TOP_DIR)/4_place.odb $top_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set supply 0.7
file mkdir $::env(TOP_DIR)/ir
set summary [open $::env(TOP_DIR)/ir/summary.txt w]

# the slice's placed database, with its own grid
set slice_block [ir_read_block $::env(SLICE_DATABASE)]

# Spread the cells' planned power-virus power by area over the top and the four slices, and count
# every SRAM at its planned power, in mW at 1.0 times.
set sram_power 2.5
set cell_power 55.0
set top_cell_area [ir_cell_area $block]
set slice_cell_area [ir_cell_area $slice_block]
set density [expr {$cell_power / ($top_cell_area + 4 * $slice_cell_area)}]
set slice_power [expr {8 * $sram_power + $density * $slice_cell_area}]
puts [format "ir: cells %.0f um2 in the top and %.0f um2 in each slice, %.4f mW/um2" $top_cell_area $slice_cell_area $density]
puts [format "ir: each slice %.2f mW, the top's cells %.2f mW and SRAMs %.2f mW, %.1f mW in all" $slice_power \
  [expr {$density * $top_cell_area}] [expr {3 * $sram_power}] [expr {4 * $slice_power + $density * $top_cell_area + 3 * $sram_power}]]

# Place bumps on a 50 um grid, each with a 16 um pad.
set pad 16.0
lassign [ir_bumps $die 50.0 $pad] columns rows x0 y0 bumps
puts "ir: $columns x $rows bumps from ($x0, $y0) um, [llength [dict get $bumps VDD]] VDD and [llength [dict get $bumps VSS]] VSS"

# Write each net's bumps for the solver, and for signoff the feed points under each pad: every
# crossing of the net's M9 and M8 straps inside the pad.
set points [open $::env(TOP_DIR)/ir/power_sources.toml w]
foreach net {VDD VSS} {
  ir_write_sources $::env(TOP_DIR)/ir/$net.vsrc [dict get $bumps $net] $pad [expr {$net eq "VDD" ? $supply : 0.0}]
  set m9 {}
  set m8 {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} {
        lappend m9 [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      } elseif {$layer eq "M8"} {
        lappend m8 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set lines {}
  set count 0
  foreach bump [dict get $bumps $net] {
    lassign $bump x y
    set feeds {}
    foreach strap_x [lsort -real -unique $m9] {
      if {abs($strap_x - $x) > $pad / 2} continue
      foreach strap_y [lsort -real -unique $m8] {
        if {abs($strap_y - $y) <= $pad / 2} {
          lappend feeds "\[\"M9\", $strap_x, $strap_y\]"
        }
      }
    }
    lappend lines "  [join $feeds {, }]"
    incr count [llength $feeds]
  }
  puts $points "sources.$net = \[\n[join $lines ",\n"]\n\]"
  puts "ir: $net has $count feed points under its pads"
}
close $points

# Give every instance its planned power at a scale, solve both nets, and keep the worst drop at an
# instance pin.
proc solve {label} {
  global block supply density sram_power slice_power summary
  foreach scale {1.0 1.25} {
    ir_set_power $block $scale $density $sram_power $slice_power
    foreach net {VDD VSS} {
      set voltages $::env(TOP_DIR)/ir/${label}_${net}_$scale.csv
      set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
      analyze_power_grid -net $net -vsrc $::env(TOP_DIR)/ir/$net.vsrc -voltage_file $voltages
      lassign [ir_worst_drop $voltages $net $supply] worst where
      set line [format "%-5s %-4s %4.2f x: worst %5.2f mV, %4.2f%% of %.2f V, at %s" \
        $label $net $scale [expr {1e3 * $worst}] [expr {100 * $worst / $supply}] $supply $where]
      puts "ir: $line"
      puts $summary $line
      flush $summary
    }
  }
}

# the top alone, each slice a current sink on its M6 supply pins
solve top

# every cell and the grid of all four slices in place
ir_copy_slices $block $slice_block ir 0
solve flat

close $summary
