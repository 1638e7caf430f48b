# Scan flip-flop swap

# Replace every DFFHQN with the SDFH of the same drive and threshold, keeping its name, place and
# nets, and tie its scan enable to the enable port. The scan input stays open until stitching.
# Clock gates get the enable on their test pin where it is not there yet.
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive threshold]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]

    # Rebuild the flop under its own name, with its nets and place
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    $scan setOrient $orientation
    $scan setLocation {*}$location
    $scan setPlacementStatus $status

    # Keep the flop in its unit's fence group, which the destroyed instance held.
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    incr swapped
  }

  set gated 0
  foreach inst [$block getInsts] {
    if {[string match ICGx* [[$inst getMaster] getName]]} {
      set test [$inst findITerm SE]
      if {[$test getNet] ne $enable} {
        $test disconnect
        $test connect $enable
        incr gated
      }
    }
  }
  puts "scan swap: $swapped flip-flops to SDFH, test enable tied on $gated clock gates"
  return $swapped
}
