# Catfish-SF top level

include = "signoff/snoop_filter.limits.toml"
design = "designs/snoop_filter.json"

# where the slice's GDS and views stand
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
gds = "$slice/6_final.gds"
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

# reserved fields of the port data, which the interface guide marks as ignored
[[allow]]
what = "unread_input"
names = ["core*_req_data[2]", "core*_req_data[3]", "core*_req_data[4]", "core*_req_data[5]",
  "core*_req_data[48]", "core*_req_data[49]", "core*_req_data[50]", "core*_req_data[51]",
  "core*_req_data[52]", "core*_req_data[53]", "core*_req_data[54]", "core*_req_data[55]",
  "core*_req_data[56]", "core*_req_data[57]", "core*_req_data[58]", "core*_req_data[59]",
  "core*_req_data[60]", "core*_req_data[61]", "core*_req_data[62]", "core*_req_data[63]"]
reason = "reserved request bits [5:2] and [63:48], ignored (Catfish-SF interface, section Request channel)"

[[allow]]
what = "unread_input"
names = ["core*_rsp_data[1]", "core*_rsp_data[5]", "core*_rsp_data[55]", "core*_rsp_data[56]",
  "core*_rsp_data[57]", "core*_rsp_data[58]", "core*_rsp_data[59]", "core*_rsp_data[60]",
  "core*_rsp_data[61]", "core*_rsp_data[62]", "core*_rsp_data[63]"]
reason = "reserved response bits [1], [5] and [63:55], ignored (Catfish-SF interface, section Response channel)"

[[allow]]
what = "unread_input"
names = ["home_in_data[2]", "home_in_data[3]", "home_in_data[10]", "home_in_data[11]", "home_in_data[12]",
  "home_in_data[13]", "home_in_data[14]", "home_in_data[15]", "home_in_data[16]", "home_in_data[17]",
  "home_in_data[18]", "home_in_data[19]", "home_in_data[20]", "home_in_data[21]", "home_in_data[22]",
  "home_in_data[23]", "home_in_data[24]", "home_in_data[25]", "home_in_data[26]", "home_in_data[27]",
  "home_in_data[28]", "home_in_data[29]", "home_in_data[30]", "home_in_data[31]"]
reason = "reserved home input bits [3:2] and [31:10], ignored (Catfish-SF interface, section Home port)"

# Bumps on a 50 um grid over the die, VDD and VSS alternating, each feeding the M8 and M9 crossings of
# its own net under its 16 um pad. The sources are those that the IR stage (flow/snoop_filter/ir.tcl)
# writes to ir/power_sources.toml for the 403.002 x 223.56 um die. Each SRAM draws its Liberty power
# at the workload's activity, 3.1 mW for the error log and 6.0 mW for a tracker bank, which is above
# the specification's 2.5 mW an SRAM; macro_mw would add to that, not replace it, so none is set.
[power]
# the power-virus stream of the workload run, between the window figures that the run prints
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
sources.VDD = [
  ["M9", 22.0, 6.54], ["M9", 22.0, 14.54], ["M9", 30.0, 6.54], ["M9", 30.0, 14.54],
  ["M9", 22.0, 110.54], ["M9", 22.0, 118.54], ["M9", 30.0, 110.54], ["M9", 30.0, 118.54],
  ["M9", 22.0, 206.54], ["M9", 22.0, 214.54], ["M9", 30.0, 206.54], ["M9", 30.0, 214.54],
  ["M9", 70.0, 54.54], ["M9", 70.0, 62.54], ["M9", 78.0, 54.54], ["M9", 78.0, 62.54],
  ["M9", 70.0, 158.54], ["M9", 70.0, 166.54], ["M9", 78.0, 158.54], ["M9", 78.0, 166.54],
  ["M9", 126.0, 6.54], ["M9", 126.0, 14.54], ["M9", 134.0, 6.54], ["M9", 134.0, 14.54],
  ["M9", 126.0, 110.54], ["M9", 126.0, 118.54], ["M9", 134.0, 110.54], ["M9", 134.0, 118.54],
  ["M9", 126.0, 206.54], ["M9", 126.0, 214.54], ["M9", 134.0, 206.54], ["M9", 134.0, 214.54],
  ["M9", 174.0, 54.54], ["M9", 174.0, 62.54], ["M9", 182.0, 54.54], ["M9", 182.0, 62.54],
  ["M9", 174.0, 158.54], ["M9", 174.0, 166.54], ["M9", 182.0, 158.54], ["M9", 182.0, 166.54],
  ["M9", 222.0, 6.54], ["M9", 222.0, 14.54], ["M9", 230.0, 6.54], ["M9", 230.0, 14.54],
  ["M9", 222.0, 110.54], ["M9", 222.0, 118.54], ["M9", 230.0, 110.54], ["M9", 230.0, 118.54],
  ["M9", 222.0, 206.54], ["M9", 222.0, 214.54], ["M9", 230.0, 206.54], ["M9", 230.0, 214.54],
  ["M9", 270.0, 54.54], ["M9", 270.0, 62.54], ["M9", 278.0, 54.54], ["M9", 278.0, 62.54],
  ["M9", 270.0, 158.54], ["M9", 270.0, 166.54], ["M9", 278.0, 158.54], ["M9", 278.0, 166.54],
  ["M9", 326.0, 6.54], ["M9", 326.0, 14.54], ["M9", 334.0, 6.54], ["M9", 334.0, 14.54],
  ["M9", 326.0, 110.54], ["M9", 326.0, 118.54], ["M9", 334.0, 110.54], ["M9", 334.0, 118.54],
  ["M9", 326.0, 206.54], ["M9", 326.0, 214.54], ["M9", 334.0, 206.54], ["M9", 334.0, 214.54],
  ["M9", 374.0, 54.54], ["M9", 374.0, 62.54], ["M9", 382.0, 54.54], ["M9", 382.0, 62.54],
  ["M9", 374.0, 158.54], ["M9", 374.0, 166.54], ["M9", 382.0, 158.54], ["M9", 382.0, 166.54]
]
sources.VSS = [
  ["M9", 26.0, 58.54], ["M9", 26.0, 66.54], ["M9", 34.0, 58.54], ["M9", 34.0, 66.54],
  ["M9", 26.0, 154.54], ["M9", 26.0, 162.54], ["M9", 34.0, 154.54], ["M9", 34.0, 162.54],
  ["M9", 74.0, 10.54], ["M9", 74.0, 18.54], ["M9", 82.0, 10.54], ["M9", 82.0, 18.54],
  ["M9", 74.0, 106.54], ["M9", 74.0, 114.54], ["M9", 82.0, 106.54], ["M9", 82.0, 114.54],
  ["M9", 74.0, 210.54], ["M9", 74.0, 218.54], ["M9", 82.0, 210.54], ["M9", 82.0, 218.54],
  ["M9", 122.0, 58.54], ["M9", 122.0, 66.54], ["M9", 130.0, 58.54], ["M9", 130.0, 66.54],
  ["M9", 122.0, 154.54], ["M9", 122.0, 162.54], ["M9", 130.0, 154.54], ["M9", 130.0, 162.54],
  ["M9", 170.0, 10.54], ["M9", 170.0, 18.54], ["M9", 178.0, 10.54], ["M9", 178.0, 18.54],
  ["M9", 170.0, 106.54], ["M9", 170.0, 114.54], ["M9", 178.0, 106.54], ["M9", 178.0, 114.54],
  ["M9", 170.0, 210.54], ["M9", 170.0, 218.54], ["M9", 178.0, 210.54], ["M9", 178.0, 218.54],
  ["M9", 226.0, 58.54], ["M9", 226.0, 66.54], ["M9", 234.0, 58.54], ["M9", 234.0, 66.54],
  ["M9", 226.0, 154.54], ["M9", 226.0, 162.54], ["M9", 234.0, 154.54], ["M9", 234.0, 162.54],
  ["M9", 274.0, 10.54], ["M9", 274.0, 18.54], ["M9", 282.0, 10.54], ["M9", 282.0, 18.54],
  ["M9", 274.0, 106.54], ["M9", 274.0, 114.54], ["M9", 282.0, 106.54], ["M9", 282.0, 114.54],
  ["M9", 274.0, 210.54], ["M9", 274.0, 218.54], ["M9", 282.0, 210.54], ["M9", 282.0, 218.54],
  ["M9", 322.0, 58.54], ["M9", 322.0, 66.54], ["M9", 330.0, 58.54], ["M9", 330.0, 66.54],
  ["M9", 322.0, 154.54], ["M9", 322.0, 162.54], ["M9", 330.0, 154.54], ["M9", 330.0, 162.54],
  ["M9", 370.0, 10.54], ["M9", 370.0, 18.54], ["M9", 378.0, 10.54], ["M9", 378.0, 18.54],
  ["M9", 370.0, 106.54], ["M9", 370.0, 114.54], ["M9", 378.0, 106.54], ["M9", 378.0, 114.54],
  ["M9", 370.0, 210.54], ["M9", 370.0, 218.54], ["M9", 378.0, 210.54], ["M9", 378.0, 218.54]
]
