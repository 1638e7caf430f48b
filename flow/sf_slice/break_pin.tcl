# sf_slice pin moved west

read_db $::env(SLICE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move req_valid across the slice, keeping its height and layer.
set pin [lindex [[$block findBTerm req_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set y0 [$box yMin]
set y1 [$box yMax]
set width [$box getDX]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [$die xMin] $y0 [expr {[$die xMin] + $width}] $y1
puts "req_valid moved to the west edge"

write_db $::env(SLICE_BROKEN)
