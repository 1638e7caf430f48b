# Netlist of a database, without physical cells

read_db $::env(CHECKS_DB)

# Collect the masters with no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(CHECKS_NETLIST)
puts "wrote $::env(CHECKS_NETLIST) from $::env(CHECKS_DB)"
