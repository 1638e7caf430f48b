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
# its own net under its 16 um pad. Each SRAM of the top draws 2.5 mW, accessed every cycle.
[power]
macro_mw.fakeregfile_64x64 = 2.5
macro_mw.fakeram7_64x28 = 2.5
sources.VDD = [
  ["M9", 6.0, 14.54], ["M9", 6.0, 22.54], ["M9", 14.0, 14.54], ["M9", 14.0, 22.54],
  ["M9", 6.0, 118.54], ["M9", 6.0, 126.54], ["M9", 14.0, 118.54], ["M9", 14.0, 126.54],
  ["M9", 6.0, 214.54], ["M9", 6.0, 222.54], ["M9", 14.0, 214.54], ["M9", 14.0, 222.54],
  ["M9", 62.0, 62.54], ["M9", 62.0, 70.54], ["M9", 70.0, 62.54], ["M9", 70.0, 70.54],
  ["M9", 62.0, 166.54], ["M9", 62.0, 174.54], ["M9", 70.0, 166.54], ["M9", 70.0, 174.54],
  ["M9", 110.0, 14.54], ["M9", 110.0, 22.54], ["M9", 118.0, 14.54], ["M9", 118.0, 22.54],
  ["M9", 110.0, 118.54], ["M9", 110.0, 126.54], ["M9", 118.0, 118.54], ["M9", 118.0, 126.54],
  ["M9", 110.0, 214.54], ["M9", 110.0, 222.54], ["M9", 118.0, 214.54], ["M9", 118.0, 222.54],
  ["M9", 158.0, 62.54], ["M9", 158.0, 70.54], ["M9", 166.0, 62.54], ["M9", 166.0, 70.54],
  ["M9", 158.0, 166.54], ["M9", 158.0, 174.54], ["M9", 166.0, 166.54], ["M9", 166.0, 174.54],
  ["M9", 206.0, 14.54], ["M9", 206.0, 22.54], ["M9", 214.0, 14.54], ["M9", 214.0, 22.54],
  ["M9", 206.0, 118.54], ["M9", 206.0, 126.54], ["M9", 214.0, 118.54], ["M9", 214.0, 126.54],
  ["M9", 206.0, 214.54], ["M9", 206.0, 222.54], ["M9", 214.0, 214.54], ["M9", 214.0, 222.54],
  ["M9", 262.0, 62.54], ["M9", 262.0, 70.54], ["M9", 270.0, 62.54], ["M9", 270.0, 70.54],
  ["M9", 262.0, 166.54], ["M9", 262.0, 174.54], ["M9", 270.0, 166.54], ["M9", 270.0, 174.54],
  ["M9", 310.0, 14.54], ["M9", 310.0, 22.54], ["M9", 318.0, 14.54], ["M9", 318.0, 22.54],
  ["M9", 310.0, 118.54], ["M9", 310.0, 126.54], ["M9", 318.0, 118.54], ["M9", 318.0, 126.54],
  ["M9", 310.0, 214.54], ["M9", 310.0, 222.54], ["M9", 318.0, 214.54], ["M9", 318.0, 222.54],
  ["M9", 358.0, 62.54], ["M9", 358.0, 70.54], ["M9", 366.0, 62.54], ["M9", 366.0, 70.54],
  ["M9", 358.0, 166.54], ["M9", 358.0, 174.54], ["M9", 366.0, 166.54], ["M9", 366.0, 174.54]
]
sources.VSS = [
  ["M9", 10.0, 66.54], ["M9", 10.0, 74.54], ["M9", 18.0, 66.54], ["M9", 18.0, 74.54],
  ["M9", 10.0, 162.54], ["M9", 10.0, 170.54], ["M9", 18.0, 162.54], ["M9", 18.0, 170.54],
  ["M9", 58.0, 18.54], ["M9", 58.0, 26.54], ["M9", 66.0, 18.54], ["M9", 66.0, 26.54],
  ["M9", 58.0, 114.54], ["M9", 58.0, 122.54], ["M9", 66.0, 114.54], ["M9", 66.0, 122.54],
  ["M9", 58.0, 218.54], ["M9", 58.0, 226.54], ["M9", 66.0, 218.54], ["M9", 66.0, 226.54],
  ["M9", 106.0, 66.54], ["M9", 106.0, 74.54], ["M9", 114.0, 66.54], ["M9", 114.0, 74.54],
  ["M9", 106.0, 162.54], ["M9", 106.0, 170.54], ["M9", 114.0, 162.54], ["M9", 114.0, 170.54],
  ["M9", 162.0, 18.54], ["M9", 162.0, 26.54], ["M9", 170.0, 18.54], ["M9", 170.0, 26.54],
  ["M9", 162.0, 114.54], ["M9", 162.0, 122.54], ["M9", 170.0, 114.54], ["M9", 170.0, 122.54],
  ["M9", 162.0, 218.54], ["M9", 162.0, 226.54], ["M9", 170.0, 218.54], ["M9", 170.0, 226.54],
  ["M9", 210.0, 66.54], ["M9", 210.0, 74.54], ["M9", 218.0, 66.54], ["M9", 218.0, 74.54],
  ["M9", 210.0, 162.54], ["M9", 210.0, 170.54], ["M9", 218.0, 162.54], ["M9", 218.0, 170.54],
  ["M9", 258.0, 18.54], ["M9", 258.0, 26.54], ["M9", 266.0, 18.54], ["M9", 266.0, 26.54],
  ["M9", 258.0, 114.54], ["M9", 258.0, 122.54], ["M9", 266.0, 114.54], ["M9", 266.0, 122.54],
  ["M9", 258.0, 218.54], ["M9", 258.0, 226.54], ["M9", 266.0, 218.54], ["M9", 266.0, 226.54],
  ["M9", 306.0, 66.54], ["M9", 306.0, 74.54], ["M9", 314.0, 66.54], ["M9", 314.0, 74.54],
  ["M9", 306.0, 162.54], ["M9", 306.0, 170.54], ["M9", 314.0, 162.54], ["M9", 314.0, 170.54],
  ["M9", 362.0, 18.54], ["M9", 362.0, 26.54], ["M9", 370.0, 18.54], ["M9", 370.0, 26.54],
  ["M9", 362.0, 114.54], ["M9", 362.0, 122.54], ["M9", 370.0, 114.54], ["M9", 370.0, 122.54],
  ["M9", 362.0, 218.54], ["M9", 362.0, 226.54], ["M9", 370.0, 218.54], ["M9", 370.0, 226.54]
]
