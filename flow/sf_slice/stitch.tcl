# sf_slice scan stitching

set build $::env(SLICE_DIR)
source flow/common/asap7.tcl
source flow/common/scan_stitch.tcl
source flow/sf_slice/settings.tcl
set_thread_count $::env(THREADS)

asap7_read_libs slow $sram_master
read_db $build/4_1_global.odb
asap7_parasitics

# Chain the flip-flops by placement and buffer the scan ports
set inputs {}
set outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend inputs "scan_in\[$chain\]"
  lappend outputs "scan_out\[$chain\]"
}
scan_stitch $inputs $outputs $pin_edge
foreach port [concat $inputs $outputs] {
  scan_port_buffer [[ord::get_db_block] findBTerm $port] BUFx2_ASAP7_75t_R
}

write_db $build/4_2_stitch.odb
