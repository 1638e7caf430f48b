# SLVT share of a placed level

set database $::env(SLVT_DB)
set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 32.0}]
read_db $database

# count kit cells, taps and fill aside
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_* $master]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}

if {$total == 0} {
  puts "FAIL no kit cells in $database"
  exit 1
}
set share [expr {100.0 * $slvt / $total}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s SLVT %d of %d cells, %.1f%% (limit %.1f%%) in %s" $verdict $slvt $total $share $limit_pct $database]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
