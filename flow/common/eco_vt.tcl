# Threshold swap on a routed database

# The LVT or RVT cells on the data paths of the setup endpoints below a margin (ps) at one corner,
# each with its SLVT twin. Every flavour of a cell has the same footprint and pins, so a swap needs
# no new routing. Clock-tree cells, macros and cells without a twin are left alone.
proc eco_vt_swaps {corner margin} {
  set swaps {}
  set paths [find_timing_paths -path_delay max -scenes $corner -slack_max [sta::time_ui_sta $margin] \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      # A point on a hardened block's timing arc carries no pin of this level.
      if {$pin eq "" || $pin eq "NULL"} continue
      if {[get_property $pin is_clock]} continue
      set inst [$pin instance]
      if {$inst eq "NULL" || ![$inst is_leaf]} continue
      set name [[sta::sta_to_db_inst $inst] getName]
      if {[dict exists $swaps $name]} continue
      set master [get_property $inst ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem threshold]} continue
      set twin [[ord::get_db] findMaster ${stem}SL]
      if {$twin eq "NULL"} continue
      dict set swaps $name ${stem}SL
    }
  }
  return $swaps
}

# Put each listed instance on its new master
proc eco_vt_apply {swaps} {
  set block [ord::get_db_block]
  dict for {name master} $swaps {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 30 "threshold swap: no instance $name"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  puts "threshold swap: [dict size $swaps] cells to SLVT"
}

proc eco_vt_write {swaps file} {
  set channel [open $file w]
  dict for {name master} $swaps {
    puts $channel [list $name $master]
  }
  close $channel
}

proc eco_vt_read {file} {
  set swaps {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[llength $line] == 2} {
      dict set swaps {*}$line
    }
  }
  close $channel
  return $swaps
}
