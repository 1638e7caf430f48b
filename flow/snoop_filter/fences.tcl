# snoop_filter fence membership

# The placers keep every cell that is not in a fence's group out of the fence. Cells that the flow
# adds inside a fence therefore join its group: the port buffers by their pins, and the resizer's
# buffers by where they stand.
proc fence_containing {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

# Give each port's buffer the group of the fence that holds the port's pin.
proc fence_port_buffers {} {
  set joined 0
  foreach port [[ord::get_db_block] getBTerms] {
    set pins [$port getBPins]
    if {![llength $pins] || [$port getNet] eq "NULL"} continue
    set box [[lindex $pins 0] getBBox]
    set group [fence_containing [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$group eq ""} continue
    foreach iterm [[$port getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$inst getGroup] eq "NULL" && [string match *BUF* [[$inst getMaster] getName]]} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "fences: $joined port buffers joined the fence of their pin"
}

# Give every placed cell outside a group the group of the fence it stands in.
proc fence_new_cells {} {
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set group [fence_containing [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$group ne ""} {
      $group addInst $inst
      incr joined
    }
  }
  puts "fences: $joined added cells joined the fence they stand in"
}
