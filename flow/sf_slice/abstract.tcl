# sf_slice abstract

set build $::env(SLICE_DIR)
source flow/common/asap7.tcl
source flow/sf_slice/settings.tcl

read_db $build/6_final.odb

# Drop the reserved M6 stripes, which are routing obstructions inside the slice, so that the
# abstract shows them open to the top's crossing buses
set block [ord::get_db_block]
set stripes 0
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
  incr stripes
}
puts "reserved stripes opened: $stripes"

# Write pins and obstructions as drawn, so that the stripes between the M6 straps stay open
file mkdir $build/views
write_abstract_lef $build/views/sf_slice.lef
