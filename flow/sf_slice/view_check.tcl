# sf_slice timing view check

set build $::env(SLICE_DIR)
set corner $::env(SLICE_CORNER)
set name [dict get {slow SS typical TT fast FF} $corner]
source flow/common/asap7.tcl
source flow/sf_slice/settings.tcl
source flow/sf_slice/characterize.tcl
set_thread_count $::env(THREADS)
asap7_read_libs $corner $sram_master

# Load the routed slice with its parasitics, or its view inside a wrapper of the same ports
if {$::env(VIEW_CHECK_SOURCE) eq "netlist"} {
  read_db $build/6_final.odb
  asap7_parasitics
  read_sdc constraints/sf_slice_views.sdc
  set_propagated_clock [all_clocks]
  read_spef $build/views/sf_slice_$name.spef
  set reload [list read_spef $build/views/sf_slice_$name.spef]
} else {
  asap7_read_lefs {}
  read_lef $build/views/sf_slice.lef
  read_liberty -corner $corner $::env(VIEW_CHECK_LIB)
  read_verilog $::env(VIEW_CHECK_WRAPPER)
  link_design sf_slice_wrap
  read_sdc constraints/sf_slice_views.sdc
  set_propagated_clock [all_clocks]
  set reload {}
}

# Time the pins between the view's grid points, where its interpolation is weakest
characterize_boundary $::env(VIEW_CHECK_CSV) {7 15 30 60 120} {7 15 30 60 120 240} {2 4 8 16 32 64} $reload
