# Static IR drop of the slice or the top alone

source flow/common/ir_flat.tcl
source flow/common/ir_workload.tcl
set_thread_count $::env(THREADS)

set level $::env(IR_LEVEL)
set grid [ir_setting IR_GRID after]
set out $::env(IR_OUT)
file mkdir $out
file delete $out/rows.txt $out/srams.txt
if {$level ni {slice top}} {
  ir_fail "unknown IR level $level"
}
if {$grid ni {before after}} {
  ir_fail "unknown grid variant $grid"
}

# Check every input before the long reads
set slice_database $::env(IR_SLICE_DB)
set slice_table_path [ir_setting IR_SLICE_POWER build/signoff/sf_slice/power/instances.tsv]
set slice_config [ir_setting IR_SLICE_CONFIG signoff/sf_slice.toml]
set inputs [list $slice_database $slice_table_path $slice_config]
if {$level eq "top"} {
  set top_database $::env(IR_TOP_DB)
  set top_table_path [ir_setting IR_TOP_POWER build/signoff/snoop_filter/power/instances.tsv]
  set top_config [ir_setting IR_TOP_CONFIG signoff/snoop_filter.toml]
  lappend inputs $top_database $top_table_path $top_config
}
foreach path $inputs {
  if {![file readable $path]} {
    ir_fail "missing input $path"
  }
}
set slice_table [ir_read_power $slice_table_path]
puts "ir $level: read [dict size $slice_table] rows of $slice_table_path"
set slice_settings [ir_read_signoff_power $slice_config]
if {$level eq "top"} {
  set top_table [ir_read_power $top_table_path]
  puts "ir $level: read [dict size $top_table] rows of $top_table_path"
  set top_settings [ir_read_signoff_power $top_config]
}

set supply 0.7
set scale 1.0

# Read the level's database
if {$level eq "slice"} {
  ir_read_database $slice_database
  set block [ord::get_db_block]
  set settings $slice_settings
  set config $slice_config
  puts "ir slice: read $slice_database"
} else {
  ir_read_database $top_database
  set block [ord::get_db_block]
  set settings $top_settings
  set config $top_config
  puts "ir top: read $top_database"
  set slice_block [ir_read_block $slice_database]
  puts "ir top: read $slice_database"
}

# Take out the SRAM straps for the grid before the fix
if {$grid eq "before"} {
  ir_strip_sram_straps $block "ir $level"
}

# Give each cell and SRAM its workload power, and each SRAM the power that sign-off adds to it
if {$level eq "slice"} {
  set total [ir_table_power $block $slice_table $scale [dict get $slice_settings added] "ir slice" set]
} else {
  set slice_power [ir_table_power $slice_block $slice_table $scale [dict get $slice_settings added] "ir top, each slice" sum]
  set total [ir_table_power $block $top_table $scale [dict get $top_settings added] "ir top, own" set]
  set slices 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sf_slice"} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $slice_power}]
      set total [expr {$total + $slice_power}]
      incr slices
    }
  }
  if {$slices != 4} {
    ir_fail "$slices slices found in $top_database, not 4"
  }
  puts [format "ir top: each slice a sink of %.3f mW on its supply pins" [expr {1e3 * $slice_power}]]
}
puts [format "ir %s: %.3f mW at %.2f x" $level [expr {1e3 * $scale * $total}] $scale]

# Feed each net at the sign-off configuration's points: the slice on its M6 straps, as the top
# feeds a hardened block, and the top on the M9 straps under its bumps
foreach net {VDD VSS} {
  set count [ir_write_points $block $net [dict get $settings sources $net] [expr {$net eq "VDD" ? $supply : 0.0}] $out/$net.vsrc]
  puts "ir $level: $net fed at $count points of $config"
}

# Solve each rail and keep the worst drop at an instance pin, and at an SRAM's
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
    puts [format "ir %s: %s %s worst %.2f mV%s, %.2f%% of %.2f V at %.2f x, at %s (%s, %s um, %s) of %d pins" \
      $level $grid $net [expr {1e3 * $drop}] [expr {$kind eq "sram" ? " at an SRAM" : ""}] \
      [expr {100 * $drop / $supply}] $supply $scale $instance $x $y $cell [dict get $worst pins]]
  }
  lappend table_rows [list $level $grid $net $scale $supply [dict get $worst all]]
  lappend sram_rows [list $level $grid $net $scale $supply [dict get $worst sram]]
}

# Write the table rows once both rails are solved
foreach {name table} [list srams.txt $sram_rows rows.txt $table_rows] {
  set file [open $out/$name w]
  foreach row $table {
    ir_table_row $file {*}$row
  }
  close $file
}
puts "ir $level: $grid rows written to $out/rows.txt"
