# snoop_filter scan stitching

source flow/snoop_filter/views.tcl
source flow/common/scan_stitch.tcl
set_thread_count $::env(THREADS)

top_read_libs slow
read_db $::env(TOP_DIR)/4_1_global.odb
asap7_parasitics

# Chains 16 to 19 run through the shared logic; the slices own chains 0 to 15.
set inputs {}
set outputs {}
for {set chain 16} {$chain < 20} {incr chain} {
  lappend inputs "test_scan_in\[$chain\]"
  lappend outputs "test_scan_out\[$chain\]"
}

# The stitcher brings both ends of each chain back to the east edge of its band. The top's scan pins
# stand on the west edge, so mirror the scan flip-flops in x for the call and put them back after.
set block [ord::get_db_block]
set die_right [[$block getDieArea] xMax]
proc mirror_scan_flops {} {
  global block die_right
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$die_right - $x - [[$inst getMaster] getWidth]}] $y
    }
  }
}
mirror_scan_flops
scan_stitch $inputs $outputs
mirror_scan_flops
foreach port $inputs {
  scan_port_buffer [[ord::get_db_block] findBTerm $port] BUFx2_ASAP7_75t_R
}

# Gate each scan output with the scan enable in place of its buffer, as the RTL gates the slices'
# chains, so that the port stays low in the func and mbist modes.
foreach port $outputs {
  set bterm [$block findBTerm $port]
  set last [[[$bterm getNet] getFirstOutput] getInst]
  set enable [[$last findITerm SE] getNet]
  scan_port_buffer $bterm AND2x2_ASAP7_75t_R
  set gate [$block findInst [string trim [regsub -all {[^A-Za-z0-9_]+} $port _] _]_buffer]
  [$gate findITerm B] connect $enable
  puts "scan: $port gated by [$enable getName]"
}

# Buffer every scan output after its gate: the RTL's AND gates on chains 0 to 15, which buffer_ports
# passes by (their enable is held low in func), and the gates above on chains 16 to 19. The global
# route stage upsizes a buffer that stands far from its pin.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffered 0
for {set chain 0} {$chain < 20} {incr chain} {
  set bterm [$block findBTerm "test_scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan: test_scan_out\[$chain\] has no driver"
  }
  set gate [$driver getInst]
  if {[string match BUF* [[$gate getMaster] getName]]} continue
  set gated [odb::dbNet_create $block test_scan_out_${chain}_gated]
  set buffer [odb::dbInst_create $block $buffer_master test_scan_out_${chain}_port_buffer]
  $driver disconnect
  $driver connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "scan: $buffered scan outputs buffered after their gates"

write_db $::env(TOP_DIR)/4_2_stitch.odb
