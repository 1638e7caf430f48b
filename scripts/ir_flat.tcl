# Flat static IR drop with all four slices in place

source flow/common/asap7.tcl
source flow/common/ir_flat.tcl
set_thread_count $::env(THREADS)
set out $::env(IR_OUT)
file mkdir $out

foreach path [list $::env(IR_TOP_DB) $::env(IR_SLICE_DB)] {
  if {![file readable $path]} {
    puts "FAIL missing input $path"
    exit 1
  }
}

# Read the top with its SRAM views only
ir_read_top $::env(IR_TOP_DB) {fakeregfile_64x64 fakeram7_64x28}
puts "ir flat: read $::env(IR_TOP_DB)"

set block [ord::get_db_block]
set die [$block getDieArea]
set supply 0.7
set scale 1.25
set limit_pct [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 3.0}]

# the slice's database, with its own grid
set slice_block [ir_read_block $::env(IR_SLICE_DB)]
puts "ir flat: read $::env(IR_SLICE_DB)"

# Spread the cells' planned power-virus power by area over the top and the four slices, and count
# every SRAM at its planned power, in mW at 1.0 times.
set sram_power 2.5
set cell_power 55.0
set top_cell_area [ir_cell_area $block]
set slice_cell_area [ir_cell_area $slice_block]
set density [expr {$cell_power / ($top_cell_area + 4 * $slice_cell_area)}]
set slice_srams 0
foreach inst [$slice_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr slice_srams
  }
}
set top_srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "sf_slice"} {
    incr top_srams
  }
}
set total [expr {$cell_power + (4 * $slice_srams + $top_srams) * $sram_power}]
puts [format "ir flat: cells %.0f um2 in the top and %.0f um2 in each slice, %d SRAMs, %.1f mW at 1.0 x, %.1f mW at %.2f x" \
  $top_cell_area $slice_cell_area [expr {4 * $slice_srams + $top_srams}] $total [expr {$scale * $total}] $scale]

# Feed each net from bumps on a 50 um grid, each with a 16 um pad
set pad 16.0
lassign [ir_bumps $die 50.0 $pad] columns rows x0 y0 bumps
foreach net {VDD VSS} {
  ir_write_sources $out/$net.vsrc [dict get $bumps $net] $pad [expr {$net eq "VDD" ? $supply : 0.0}]
  puts "ir flat: $net fed by [llength [dict get $bumps $net]] bumps"
}

# Copy in the slices' powered cells and their grid
set copied [ir_copy_slices $block $slice_block "ir flat" 1]
if {$copied != 4} {
  puts "FAIL $copied slices found in $::env(IR_TOP_DB), not 4"
  exit 1
}

# Solve each rail at the scale and keep the worst drop at an instance pin
ir_set_power $block $scale $density $sram_power
set failures 0
set figures {}
foreach net {VDD VSS} {
  set voltages $out/${net}_voltage.csv
  file delete $voltages
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $voltages
  if {![file readable $voltages]} {
    puts "FAIL the solver wrote no voltages for $net"
    exit 1
  }
  lassign [ir_worst_drop $voltages $net $supply] worst where pins
  if {$pins == 0} {
    puts "FAIL no instance pins in the voltages of $net"
    exit 1
  }
  set percent [expr {100 * $worst / $supply}]
  puts [format "ir flat: %s worst %.2f mV, %.2f%% of %.2f V at %.2f x, at %s (%d pins)" \
    $net [expr {1e3 * $worst}] $percent $supply $scale $where $pins]
  lappend figures [format "%s %.2f%%" $net $percent]
  if {$percent > $limit_pct} {
    incr failures
  }
}

set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts [format "%s ir flat: %s at %.2f x planned power-virus power, flat solve with four slices, limit %.1f%% a rail" \
  $verdict [join $figures ", "] $scale $limit_pct]
exit [expr {$failures == 0 ? 0 : 1}]
