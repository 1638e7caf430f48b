# sf_slice scan flip-flops

set build $::env(SLICE_DIR)
source flow/common/asap7.tcl
source flow/common/scan_swap.tcl
source flow/sf_slice/settings.tcl
set_thread_count $::env(THREADS)

asap7_read_libs slow $sram_master
read_db $build/3_pdn.odb
asap7_parasitics

# Swap in scan flip-flops
scan_swap $scan_enable_port

# Leave no plain flip-flop behind, since it could not join a chain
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
write_db $build/3_scan.odb
