# Flat static IR drop with all four slices in place

source flow/common/asap7.tcl
source flow/common/ir_flat.tcl
source flow/common/ir_workload.tcl
set_thread_count $::env(THREADS)
set out $::env(IR_OUT)
file mkdir $out
file delete $out/rows.txt $out/srams.txt

set grid [ir_setting IR_GRID after]
if {$grid ni {before after}} {
  ir_fail "unknown grid variant $grid"
}

# Check every input before the long reads
set top_table_path [ir_setting IR_TOP_POWER build/signoff/snoop_filter/power/instances.tsv]
set slice_table_path [ir_setting IR_SLICE_POWER build/signoff/sf_slice/power/instances.tsv]
set top_config [ir_setting IR_TOP_CONFIG signoff/snoop_filter.toml]
set slice_config [ir_setting IR_SLICE_CONFIG signoff/sf_slice.toml]
foreach path [list $::env(IR_TOP_DB) $::env(IR_SLICE_DB) $top_table_path $slice_table_path $top_config $slice_config] {
  if {![file readable $path]} {
    ir_fail "missing input $path"
  }
}

# Read each level's power-virus power from its sign-off run
set top_table [ir_read_power $top_table_path]
puts "ir flat: read [dict size $top_table] rows of $top_table_path"
set slice_table [ir_read_power $slice_table_path]
puts "ir flat: read [dict size $slice_table] rows of $slice_table_path"

# Read the power that each level's sign-off adds to its SRAMs, and the top's feed points
set top_settings [ir_read_signoff_power $top_config]
set slice_settings [ir_read_signoff_power $slice_config]

# Read the top, and the way SRAM's abstract for the slices' copies
ir_read_database $::env(IR_TOP_DB)
read_lef -library $asap7_dir/lef/fakeram_256x64.lef
puts "ir flat: read $::env(IR_TOP_DB)"

set block [ord::get_db_block]
set supply 0.7
set scale 1.25
set limit_pct [ir_setting IR_LIMIT_PCT 3.0]

# the slice's database, with its own grid
set slice_block [ir_read_block $::env(IR_SLICE_DB)]
puts "ir flat: read $::env(IR_SLICE_DB)"

# Take out the SRAM straps of both levels for the grid before the fix
if {$grid eq "before"} {
  ir_strip_sram_straps $block "ir flat, top"
  ir_strip_sram_straps $slice_block "ir flat, slice"
}

# Give the top's own cells and SRAMs their workload power, and each SRAM the power that sign-off
# adds to it, before the slices' cells join the block
set total [ir_table_power $block $top_table $scale [dict get $top_settings added] "ir flat, top" set]

# Feed each net at the top's sign-off points, on the M9 straps under its bumps
foreach net {VDD VSS} {
  set count [ir_write_points $block $net [dict get $top_settings sources $net] [expr {$net eq "VDD" ? $supply : 0.0}] $out/$net.vsrc]
  puts "ir flat: $net fed at $count points of $top_config"
}

# Copy in the slices' powered cells and their grid
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sf_slice"} {
    lappend slices [$inst getName]
  }
}
set copied [ir_copy_slices $block $slice_block "ir flat" 1]
if {$copied != 4} {
  ir_fail "$copied slices found in $::env(IR_TOP_DB), not 4"
}

# Give each copy's cells the slice's workload power
foreach slice $slices {
  set total [expr {$total + [ir_table_power $slice_block $slice_table $scale [dict get $slice_settings added] "ir flat, $slice" copied $slice/]}]
}
puts [format "ir flat: %.1f mW at 1.0 x, %.1f mW at %.2f x" [expr {1e3 * $total}] [expr {1e3 * $scale * $total}] $scale]

# Solve each rail at the scale and keep the worst drop at an instance pin, and at an SRAM's
set failures 0
set figures {}
set table_rows {}
set sram_rows {}
foreach net {VDD VSS} {
  set voltages $out/${net}_voltage.csv
  file delete $voltages
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $voltages
  set worst [ir_worst_place $block $voltages $net $supply]
  foreach kind {all sram} {
    lassign [dict get $worst $kind] drop instance cell x y
    puts [format "ir flat: %s %s worst %.2f mV%s, %.2f%% of %.2f V at %.2f x, at %s (%s, %s um, %s) of %d pins" \
      $grid $net [expr {1e3 * $drop}] [expr {$kind eq "sram" ? " at an SRAM" : ""}] \
      [expr {100 * $drop / $supply}] $supply $scale $instance $x $y $cell [dict get $worst pins]]
  }
  lassign [dict get $worst all] drop instance cell x y
  set percent [expr {100 * $drop / $supply}]
  lappend figures [format "%s %.2f%% at %s (%s, %s um)" $net $percent $instance $x $y]
  lappend table_rows [list flat $grid $net $scale $supply [dict get $worst all]]
  lappend sram_rows [list flat $grid $net $scale $supply [dict get $worst sram]]
  if {$percent > $limit_pct} {
    incr failures
  }
}

# Write the table rows once both rails are solved
foreach {name table} [list srams.txt $sram_rows rows.txt $table_rows] {
  set file [open $out/$name w]
  foreach row $table {
    ir_table_row $file {*}$row
  }
  close $file
}

set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts [format "%s ir flat: %s, %s grid at %.2f x power-virus power, flat solve with four slices, limit %.1f%% a rail" \
  $verdict [join $figures ", "] $grid $scale $limit_pct]
exit [expr {$failures == 0 ? 0 : 1}]
