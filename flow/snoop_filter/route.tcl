# snoop_filter detailed routing

source flow/snoop_filter/views.tcl
set_thread_count $::env(THREADS)

read_db $::env(TOP_DIR)/6_1_grt.odb
top_routing_layers

# Route on the global routes, M2 to M7, up to the iteration that make gives, counted from 0: 64, the
# router's own default, runs it to convergence. A lower count stops the route early, with its markers
# left in the report and in sign-off's DRC, for trials only.
set last_iteration $::env(TOP_ROUTE_ITERATIONS)
puts "detailed route: iterations 0 to $last_iteration"
detailed_route -droute_end_iter $last_iteration -output_drc $::env(TOP_DIR)/reports/route_drc.rpt \
  -output_maze $::env(TOP_DIR)/reports/route_maze.log -verbose 1

# Check antennas and repair what is found. ASAP7's technology LEF has no antenna rules and the kit no
# diode cell, so the check must come back empty and no repair is possible.
set violations [check_antennas -report_file $::env(TOP_DIR)/reports/antennas.rpt]
if {$violations > 0} {
  utl::error FLW 21 "$violations antenna violations, and the kit has no diode to repair them"
}

# Stop on any net left open
set open 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  utl::error FLW 22 "$open nets have no routed wire"
}
report_design_area

write_db $::env(TOP_DIR)/6_route.odb
