# sf_slice sign-off configuration
include = "signoff/sf_slice.limits.toml"
design = "designs/sf_slice.json"

[files]
synth = "build/sf_slice/1_synth.v"
odb = "build/sf_slice/6_final.odb"
gds = "build/sf_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sf_slice_mbist.sdc"]

# Every port meets a register next to its pin, and the top keeps half of the period
# for its own logic and the spine wire to the pin.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after synthesis"

# the top's memories, which the top's bench instantiates around the slice
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]
