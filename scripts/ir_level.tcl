# Static IR drop of the slice or the top alone

source flow/snoop_filter/views.tcl
source flow/sf_slice/settings.tcl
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
set inputs [list $slice_database $slice_table_path]
if {$level eq "top"} {
  set top_database $::env(IR_TOP_DB)
  set top_table_path [ir_setting IR_TOP_POWER build/signoff/snoop_filter/power/instances.tsv]
  lappend inputs $top_database $top_table_path
}
foreach path $inputs {
  if {![file readable $path]} {
    ir_fail "missing input $path"
  }
}
set slice_table [ir_read_power $slice_table_path]
puts "ir $level: read [dict size $slice_table] rows of $slice_table_path"
if {$level eq "top"} {
  set top_table [ir_read_power $top_table_path]
  puts "ir $level: read [dict size $top_table] rows of $top_table_path"
}

set supply 0.7
set scale 1.0
set sram_power 2.5e-3

# Read the level's database, with an SRAM view for units
if {$level eq "slice"} {
  read_liberty $asap7_dir/lib/NLDM/$sram_master.lib
  read_db $slice_database
  asap7_parasitics
  set block [ord::get_db_block]
  puts "ir slice: read $slice_database"
} else {
  ir_read_top $top_database $top_macros
  set block [ord::get_db_block]
  puts "ir top: read $top_database"
  set slice_block [ir_read_block $slice_database]
  puts "ir top: read $slice_database"
}

# Take out the SRAM straps for the grid before the fix
if {$grid eq "before"} {
  ir_strip_sram_straps $block "ir $level"
}

# Give each cell its workload power and each SRAM its own
if {$level eq "slice"} {
  set total [ir_table_power $block $slice_table $scale $sram_power "ir slice" set]
} else {
  set slice_power [ir_table_power $slice_block $slice_table $scale $sram_power "ir top, each slice" sum]
  set total [ir_table_power $block $top_table $scale $sram_power "ir top, own" set]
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

# Feed the slice at its M6 supply pins, as the top feeds a hardened block, and the top at bumps
# on a 50 um grid, each with a 16 um pad
set sources {}
if {$level eq "slice"} {
  foreach net {VDD VSS} {
    set pins 0
    foreach terminal [[$block findNet $net] getBTerms] {
      foreach pin [$terminal getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            incr pins
          }
        }
      }
    }
    if {$pins == 0} {
      ir_fail "$net has no M6 supply pins in $slice_database"
    }
    puts "ir slice: $net fed at $pins M6 pin shapes"
    dict set sources $net {}
  }
} else {
  set pad 16.0
  lassign [ir_bumps [$block getDieArea] 50.0 $pad] columns rows x0 y0 bumps
  foreach net {VDD VSS} {
    ir_write_sources $out/$net.vsrc [dict get $bumps $net] $pad [expr {$net eq "VDD" ? $supply : 0.0}]
    puts "ir top: $net fed by [llength [dict get $bumps $net]] bumps of $columns x $rows from ($x0, $y0) um"
    dict set sources $net [list -vsrc $out/$net.vsrc]
  }
}

# Solve each rail and keep the worst drop at an instance pin, and at an SRAM's
set table_rows {}
set sram_rows {}
foreach net {VDD VSS} {
  set voltages $out/${net}_voltage.csv
  file delete $voltages
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -voltage_file $voltages {*}[dict get $sources $net]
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
