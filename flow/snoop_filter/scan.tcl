# snoop_filter scan flip-flops

source flow/snoop_filter/views.tcl
source flow/common/scan_swap.tcl
set_thread_count $::env(THREADS)

top_read_libs slow
read_db $::env(TOP_DIR)/3_2_pins.odb
asap7_parasitics

scan_swap test_scan_en

# Leave no plain flip-flop behind, since it could not join a chain.
set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "not swapped: [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 3 "$plain flip-flops have no scan twin"
}

global_connect
write_db $::env(TOP_DIR)/3_3_scan.odb
