# Top netlist and parasitics for flat timing

source flow/common/asap7.tcl
set_thread_count $::env(THREADS)

set database $::env(FLAT_TOP_DB)
set out $::env(FLAT_OUT)
file mkdir $out

# Link the top with the slice's slow view, which only sets the slices' pin directions here
asap7_read_libs slow {fakeregfile_64x64 fakeram7_64x28}
read_liberty -corner slow $::env(SLICE_LIB_SLOW)
read_db $database
asap7_parasitics
puts "flat netlist: read $database"

# Write the netlist without taps, fill and decap
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/snoop_filter.v
puts "flat netlist: wrote $out/snoop_filter.v"

# Estimate the wires from the placement where the top has no extraction yet. The kit has one
# set of extraction rules, so the estimate serves both corners.
if {$::env(FLAT_TOP_PARASITICS) eq "estimated"} {
  estimate_parasitics -placement -spef_file $out/snoop_filter_estimated.spef
  puts "flat netlist: wrote $out/snoop_filter_estimated.spef from the placement"
}
