# Scan stitching by location

# Stitch the SDFH flip-flops into one chain per port pair, by placement. The flip-flops are cut into
# horizontal bands of equal count, the first chain in the southernmost. Inside its band a chain runs
# away from the scan pins' edge (pin_side, east or west) through the lower half and back through
# the upper half, snaking up and down columns, so that both of its ends lie at that edge.
proc scan_stitch {inputs outputs {pin_side east} {column_width 5.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column [expr {round($column_width * $dbu)}]

  # Sort the scan flip-flops by height
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set chains [llength $inputs]
  set count [llength $flops]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set order {}
    set away [expr {$pin_side eq "east" ? "west" : "east"}]
    foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] direction [list $away $pin_side] {
      # Order by column, up and down in turn
      set keyed {}
      foreach flop $part {
        lassign $flop x y inst
        set index [expr {$x / $column}]
        set rank [expr {$direction eq "west" ? -$index : $index}]
        set height [expr {$index % 2 ? -$y : $y}]
        lappend keyed [list $rank $height $x $inst]
      }
      foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $flop 3]
      }
    }

    # Chain scan input, flip-flops and scan output
    set previous [[$block findBTerm [lindex $inputs $chain]] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        $output connect $previous
      }
    }
    scan_attach_output [$block findBTerm [lindex $outputs $chain]] $previous
    puts "scan chain $chain: [llength $order] flip-flops, [lindex $inputs $chain] to [lindex $outputs $chain]"
  }
}

# Move an output port from its tied or buffered constant onto the chain's last net, and
# remove what then drives nothing.
proc scan_attach_output {port net} {
  set old [$port getNet]
  $port disconnect
  $port connect $net
  while {$old ni {"" NULL} && [llength [$old getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old [lindex $inputs 0]
  }
}

# Put a buffer between a scan port and its chain, at the port, as every other port has.
proc scan_port_buffer {port master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set name [$port getName]
  set chain_net [$port getNet]

  # Give the port's own net the port's name. A chain net left with that name would read in the
  # written netlist as the port itself, driven by the buffer, with the buffer's input undriven.
  # The new names carry no brackets, which SPEF escapes and the netlist does not.
  set base [string trim [regsub -all {[^A-Za-z0-9_]+} $name _] _]
  $chain_net rename ${base}_chain
  set port_net [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block $master ${base}_buffer]
  $port disconnect
  $port connect $port_net
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $chain_net
  } else {
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_net
  }

  # Put it beside the pin, for detailed placement to legalize
  set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min([$pin xMin], [$core xMax] - [$master getWidth])}]
  set y [expr {max(min([$pin yMin], [$core yMax] - [$master getHeight]), [$core yMin])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
