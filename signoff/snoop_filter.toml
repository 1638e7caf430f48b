# Catfish-SF top level

include = "signoff/snoop_filter.limits.toml"
design = "designs/snoop_filter.json"

# where the slice's views stand
[vars]
slice = "build/sf_slice"

[files]
synth = "build/snoop_filter/1_synth.v"
odb = "build/snoop_filter/6_final.odb"
gds = "build/snoop_filter/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/snoop_filter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_filter_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/snoop_filter_mbist.sdc"]

# the hardened slice, four copies
[[macro]]
name = "sf_slice"
lef = "$slice/views/sf_slice.lef"
lib = { slow = "$slice/views/sf_slice_SS.lib", typical = "$slice/views/sf_slice_TT.lib", fast = "$slice/views/sf_slice_FF.lib" }

# the tracker payload banks
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# the error log
[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# the slices' way SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "the shared logic's flip-flops are swapped for scan flip-flops and stitched into chains 16 to 19 after synthesis"
