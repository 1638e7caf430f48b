# sf_slice detailed routing

set build $::env(SLICE_DIR)
source flow/common/asap7.tcl
source flow/sf_slice/settings.tcl
set_thread_count $::env(THREADS)

read_db $build/6_1_grt.odb

# Route on the global routes up to M6, with the reserved M6 stripes kept as obstructions
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log -verbose 1

# Check antennas. ASAP7's technology LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $build/reports/antennas.rpt

# Stop on any net left open
set open 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  utl::error FLW 11 "$open nets have no routed wire"
}
report_design_area

write_db $build/6_route.odb
