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

# The top feeds the slice only where its M7 straps, 10.8 um apart, cross the slice's M6 straps of
# the same net, over V6 vias. Each source is one such crossing, as slice 0 (R0) stands in the top.
# Its last M7 straps leave 9 um of M6 to the east edge, more than in the mirrored slices.
[power]
# the power-virus stream of the workload run, between the window figures that the run prints
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
sources.VDD = [
  ["M6", 2.640, 1.437], ["M6", 13.440, 1.437], ["M6", 24.240, 1.437], ["M6", 35.040, 1.437], ["M6", 45.840, 1.437], ["M6", 56.640, 1.437], ["M6", 67.440, 1.437], ["M6", 78.240, 1.437], ["M6", 89.040, 1.437], ["M6", 99.840, 1.437], ["M6", 110.640, 1.437], ["M6", 121.440, 1.437], ["M6", 132.240, 1.437], ["M6", 143.040, 1.437], ["M6", 153.840, 1.437],
  ["M6", 2.640, 6.837], ["M6", 13.440, 6.837], ["M6", 24.240, 6.837], ["M6", 35.040, 6.837], ["M6", 45.840, 6.837], ["M6", 56.640, 6.837], ["M6", 67.440, 6.837], ["M6", 78.240, 6.837], ["M6", 89.040, 6.837], ["M6", 99.840, 6.837], ["M6", 110.640, 6.837], ["M6", 121.440, 6.837], ["M6", 132.240, 6.837], ["M6", 143.040, 6.837], ["M6", 153.840, 6.837],
  ["M6", 2.640, 12.237], ["M6", 13.440, 12.237], ["M6", 24.240, 12.237], ["M6", 35.040, 12.237], ["M6", 45.840, 12.237], ["M6", 56.640, 12.237], ["M6", 67.440, 12.237], ["M6", 78.240, 12.237], ["M6", 89.040, 12.237], ["M6", 99.840, 12.237], ["M6", 110.640, 12.237], ["M6", 121.440, 12.237], ["M6", 132.240, 12.237], ["M6", 143.040, 12.237], ["M6", 153.840, 12.237],
  ["M6", 2.640, 17.637], ["M6", 13.440, 17.637], ["M6", 24.240, 17.637], ["M6", 35.040, 17.637], ["M6", 45.840, 17.637], ["M6", 56.640, 17.637], ["M6", 67.440, 17.637], ["M6", 78.240, 17.637], ["M6", 89.040, 17.637], ["M6", 99.840, 17.637], ["M6", 110.640, 17.637], ["M6", 121.440, 17.637], ["M6", 132.240, 17.637], ["M6", 143.040, 17.637], ["M6", 153.840, 17.637],
  ["M6", 2.640, 23.037], ["M6", 13.440, 23.037], ["M6", 24.240, 23.037], ["M6", 35.040, 23.037], ["M6", 45.840, 23.037], ["M6", 56.640, 23.037], ["M6", 67.440, 23.037], ["M6", 78.240, 23.037], ["M6", 89.040, 23.037], ["M6", 99.840, 23.037], ["M6", 110.640, 23.037], ["M6", 121.440, 23.037], ["M6", 132.240, 23.037], ["M6", 143.040, 23.037], ["M6", 153.840, 23.037],
  ["M6", 2.640, 28.437], ["M6", 13.440, 28.437], ["M6", 24.240, 28.437], ["M6", 35.040, 28.437], ["M6", 45.840, 28.437], ["M6", 56.640, 28.437], ["M6", 67.440, 28.437], ["M6", 78.240, 28.437], ["M6", 89.040, 28.437], ["M6", 99.840, 28.437], ["M6", 110.640, 28.437], ["M6", 121.440, 28.437], ["M6", 132.240, 28.437], ["M6", 143.040, 28.437], ["M6", 153.840, 28.437],
  ["M6", 2.640, 33.837], ["M6", 13.440, 33.837], ["M6", 24.240, 33.837], ["M6", 35.040, 33.837], ["M6", 45.840, 33.837], ["M6", 56.640, 33.837], ["M6", 67.440, 33.837], ["M6", 78.240, 33.837], ["M6", 89.040, 33.837], ["M6", 99.840, 33.837], ["M6", 110.640, 33.837], ["M6", 121.440, 33.837], ["M6", 132.240, 33.837], ["M6", 143.040, 33.837], ["M6", 153.840, 33.837],
  ["M6", 2.640, 39.237], ["M6", 13.440, 39.237], ["M6", 24.240, 39.237], ["M6", 35.040, 39.237], ["M6", 45.840, 39.237], ["M6", 56.640, 39.237], ["M6", 67.440, 39.237], ["M6", 78.240, 39.237], ["M6", 89.040, 39.237], ["M6", 99.840, 39.237], ["M6", 110.640, 39.237], ["M6", 121.440, 39.237], ["M6", 132.240, 39.237], ["M6", 143.040, 39.237], ["M6", 153.840, 39.237],
  ["M6", 2.640, 44.637], ["M6", 13.440, 44.637], ["M6", 24.240, 44.637], ["M6", 35.040, 44.637], ["M6", 45.840, 44.637], ["M6", 56.640, 44.637], ["M6", 67.440, 44.637], ["M6", 78.240, 44.637], ["M6", 89.040, 44.637], ["M6", 99.840, 44.637], ["M6", 110.640, 44.637], ["M6", 121.440, 44.637], ["M6", 132.240, 44.637], ["M6", 143.040, 44.637], ["M6", 153.840, 44.637],
  ["M6", 2.640, 50.037], ["M6", 13.440, 50.037], ["M6", 24.240, 50.037], ["M6", 35.040, 50.037], ["M6", 45.840, 50.037], ["M6", 56.640, 50.037], ["M6", 67.440, 50.037], ["M6", 78.240, 50.037], ["M6", 89.040, 50.037], ["M6", 99.840, 50.037], ["M6", 110.640, 50.037], ["M6", 121.440, 50.037], ["M6", 132.240, 50.037], ["M6", 143.040, 50.037], ["M6", 153.840, 50.037],
  ["M6", 2.640, 55.437], ["M6", 13.440, 55.437], ["M6", 24.240, 55.437], ["M6", 35.040, 55.437], ["M6", 45.840, 55.437], ["M6", 56.640, 55.437], ["M6", 67.440, 55.437], ["M6", 78.240, 55.437], ["M6", 89.040, 55.437], ["M6", 99.840, 55.437], ["M6", 110.640, 55.437], ["M6", 121.440, 55.437], ["M6", 132.240, 55.437], ["M6", 143.040, 55.437], ["M6", 153.840, 55.437],
  ["M6", 2.640, 60.837], ["M6", 13.440, 60.837], ["M6", 24.240, 60.837], ["M6", 35.040, 60.837], ["M6", 45.840, 60.837], ["M6", 56.640, 60.837], ["M6", 67.440, 60.837], ["M6", 78.240, 60.837], ["M6", 89.040, 60.837], ["M6", 99.840, 60.837], ["M6", 110.640, 60.837], ["M6", 121.440, 60.837], ["M6", 132.240, 60.837], ["M6", 143.040, 60.837], ["M6", 153.840, 60.837],
  ["M6", 2.640, 66.237], ["M6", 13.440, 66.237], ["M6", 24.240, 66.237], ["M6", 35.040, 66.237], ["M6", 45.840, 66.237], ["M6", 56.640, 66.237], ["M6", 67.440, 66.237], ["M6", 78.240, 66.237], ["M6", 89.040, 66.237], ["M6", 99.840, 66.237], ["M6", 110.640, 66.237], ["M6", 121.440, 66.237], ["M6", 132.240, 66.237], ["M6", 143.040, 66.237], ["M6", 153.840, 66.237],
  ["M6", 2.640, 71.637], ["M6", 13.440, 71.637], ["M6", 24.240, 71.637], ["M6", 35.040, 71.637], ["M6", 45.840, 71.637], ["M6", 56.640, 71.637], ["M6", 67.440, 71.637], ["M6", 78.240, 71.637], ["M6", 89.040, 71.637], ["M6", 99.840, 71.637], ["M6", 110.640, 71.637], ["M6", 121.440, 71.637], ["M6", 132.240, 71.637], ["M6", 143.040, 71.637], ["M6", 153.840, 71.637],
  ["M6", 2.640, 77.037], ["M6", 13.440, 77.037], ["M6", 24.240, 77.037], ["M6", 35.040, 77.037], ["M6", 45.840, 77.037], ["M6", 56.640, 77.037], ["M6", 67.440, 77.037], ["M6", 78.240, 77.037], ["M6", 89.040, 77.037], ["M6", 99.840, 77.037], ["M6", 110.640, 77.037], ["M6", 121.440, 77.037], ["M6", 132.240, 77.037], ["M6", 143.040, 77.037], ["M6", 153.840, 77.037],
  ["M6", 2.640, 82.437], ["M6", 13.440, 82.437], ["M6", 24.240, 82.437], ["M6", 35.040, 82.437], ["M6", 45.840, 82.437], ["M6", 56.640, 82.437], ["M6", 67.440, 82.437], ["M6", 78.240, 82.437], ["M6", 89.040, 82.437], ["M6", 99.840, 82.437], ["M6", 110.640, 82.437], ["M6", 121.440, 82.437], ["M6", 132.240, 82.437], ["M6", 143.040, 82.437], ["M6", 153.840, 82.437],
  ["M6", 2.640, 87.837], ["M6", 13.440, 87.837], ["M6", 24.240, 87.837], ["M6", 35.040, 87.837], ["M6", 45.840, 87.837], ["M6", 56.640, 87.837], ["M6", 67.440, 87.837], ["M6", 78.240, 87.837], ["M6", 89.040, 87.837], ["M6", 99.840, 87.837], ["M6", 110.640, 87.837], ["M6", 121.440, 87.837], ["M6", 132.240, 87.837], ["M6", 143.040, 87.837], ["M6", 153.840, 87.837],
  ["M6", 2.640, 93.237], ["M6", 13.440, 93.237], ["M6", 24.240, 93.237], ["M6", 35.040, 93.237], ["M6", 45.840, 93.237], ["M6", 56.640, 93.237], ["M6", 67.440, 93.237], ["M6", 78.240, 93.237], ["M6", 89.040, 93.237], ["M6", 99.840, 93.237], ["M6", 110.640, 93.237], ["M6", 121.440, 93.237], ["M6", 132.240, 93.237], ["M6", 143.040, 93.237], ["M6", 153.840, 93.237],
  ["M6", 2.640, 98.637], ["M6", 13.440, 98.637], ["M6", 24.240, 98.637], ["M6", 35.040, 98.637], ["M6", 45.840, 98.637], ["M6", 56.640, 98.637], ["M6", 67.440, 98.637], ["M6", 78.240, 98.637], ["M6", 89.040, 98.637], ["M6", 99.840, 98.637], ["M6", 110.640, 98.637], ["M6", 121.440, 98.637], ["M6", 132.240, 98.637], ["M6", 143.040, 98.637], ["M6", 153.840, 98.637],
  ["M6", 2.640, 104.037], ["M6", 13.440, 104.037], ["M6", 24.240, 104.037], ["M6", 35.040, 104.037], ["M6", 45.840, 104.037], ["M6", 56.640, 104.037], ["M6", 67.440, 104.037], ["M6", 78.240, 104.037], ["M6", 89.040, 104.037], ["M6", 99.840, 104.037], ["M6", 110.640, 104.037], ["M6", 121.440, 104.037], ["M6", 132.240, 104.037], ["M6", 143.040, 104.037], ["M6", 153.840, 104.037],
]
sources.VSS = [
  ["M6", 2.000, 1.053], ["M6", 12.800, 1.053], ["M6", 23.600, 1.053], ["M6", 34.400, 1.053], ["M6", 45.200, 1.053], ["M6", 56.000, 1.053], ["M6", 66.800, 1.053], ["M6", 77.600, 1.053], ["M6", 88.400, 1.053], ["M6", 99.200, 1.053], ["M6", 110.000, 1.053], ["M6", 120.800, 1.053], ["M6", 131.600, 1.053], ["M6", 142.400, 1.053], ["M6", 153.200, 1.053],
  ["M6", 2.000, 6.453], ["M6", 12.800, 6.453], ["M6", 23.600, 6.453], ["M6", 34.400, 6.453], ["M6", 45.200, 6.453], ["M6", 56.000, 6.453], ["M6", 66.800, 6.453], ["M6", 77.600, 6.453], ["M6", 88.400, 6.453], ["M6", 99.200, 6.453], ["M6", 110.000, 6.453], ["M6", 120.800, 6.453], ["M6", 131.600, 6.453], ["M6", 142.400, 6.453], ["M6", 153.200, 6.453],
  ["M6", 2.000, 11.853], ["M6", 12.800, 11.853], ["M6", 23.600, 11.853], ["M6", 34.400, 11.853], ["M6", 45.200, 11.853], ["M6", 56.000, 11.853], ["M6", 66.800, 11.853], ["M6", 77.600, 11.853], ["M6", 88.400, 11.853], ["M6", 99.200, 11.853], ["M6", 110.000, 11.853], ["M6", 120.800, 11.853], ["M6", 131.600, 11.853], ["M6", 142.400, 11.853], ["M6", 153.200, 11.853],
  ["M6", 2.000, 17.253], ["M6", 12.800, 17.253], ["M6", 23.600, 17.253], ["M6", 34.400, 17.253], ["M6", 45.200, 17.253], ["M6", 56.000, 17.253], ["M6", 66.800, 17.253], ["M6", 77.600, 17.253], ["M6", 88.400, 17.253], ["M6", 99.200, 17.253], ["M6", 110.000, 17.253], ["M6", 120.800, 17.253], ["M6", 131.600, 17.253], ["M6", 142.400, 17.253], ["M6", 153.200, 17.253],
  ["M6", 2.000, 22.653], ["M6", 12.800, 22.653], ["M6", 23.600, 22.653], ["M6", 34.400, 22.653], ["M6", 45.200, 22.653], ["M6", 56.000, 22.653], ["M6", 66.800, 22.653], ["M6", 77.600, 22.653], ["M6", 88.400, 22.653], ["M6", 99.200, 22.653], ["M6", 110.000, 22.653], ["M6", 120.800, 22.653], ["M6", 131.600, 22.653], ["M6", 142.400, 22.653], ["M6", 153.200, 22.653],
  ["M6", 2.000, 28.053], ["M6", 12.800, 28.053], ["M6", 23.600, 28.053], ["M6", 34.400, 28.053], ["M6", 45.200, 28.053], ["M6", 56.000, 28.053], ["M6", 66.800, 28.053], ["M6", 77.600, 28.053], ["M6", 88.400, 28.053], ["M6", 99.200, 28.053], ["M6", 110.000, 28.053], ["M6", 120.800, 28.053], ["M6", 131.600, 28.053], ["M6", 142.400, 28.053], ["M6", 153.200, 28.053],
  ["M6", 2.000, 33.453], ["M6", 12.800, 33.453], ["M6", 23.600, 33.453], ["M6", 34.400, 33.453], ["M6", 45.200, 33.453], ["M6", 56.000, 33.453], ["M6", 66.800, 33.453], ["M6", 77.600, 33.453], ["M6", 88.400, 33.453], ["M6", 99.200, 33.453], ["M6", 110.000, 33.453], ["M6", 120.800, 33.453], ["M6", 131.600, 33.453], ["M6", 142.400, 33.453], ["M6", 153.200, 33.453],
  ["M6", 2.000, 38.853], ["M6", 12.800, 38.853], ["M6", 23.600, 38.853], ["M6", 34.400, 38.853], ["M6", 45.200, 38.853], ["M6", 56.000, 38.853], ["M6", 66.800, 38.853], ["M6", 77.600, 38.853], ["M6", 88.400, 38.853], ["M6", 99.200, 38.853], ["M6", 110.000, 38.853], ["M6", 120.800, 38.853], ["M6", 131.600, 38.853], ["M6", 142.400, 38.853], ["M6", 153.200, 38.853],
  ["M6", 2.000, 44.253], ["M6", 12.800, 44.253], ["M6", 23.600, 44.253], ["M6", 34.400, 44.253], ["M6", 45.200, 44.253], ["M6", 56.000, 44.253], ["M6", 66.800, 44.253], ["M6", 77.600, 44.253], ["M6", 88.400, 44.253], ["M6", 99.200, 44.253], ["M6", 110.000, 44.253], ["M6", 120.800, 44.253], ["M6", 131.600, 44.253], ["M6", 142.400, 44.253], ["M6", 153.200, 44.253],
  ["M6", 2.000, 49.653], ["M6", 12.800, 49.653], ["M6", 23.600, 49.653], ["M6", 34.400, 49.653], ["M6", 45.200, 49.653], ["M6", 56.000, 49.653], ["M6", 66.800, 49.653], ["M6", 77.600, 49.653], ["M6", 88.400, 49.653], ["M6", 99.200, 49.653], ["M6", 110.000, 49.653], ["M6", 120.800, 49.653], ["M6", 131.600, 49.653], ["M6", 142.400, 49.653], ["M6", 153.200, 49.653],
  ["M6", 2.000, 55.053], ["M6", 12.800, 55.053], ["M6", 23.600, 55.053], ["M6", 34.400, 55.053], ["M6", 45.200, 55.053], ["M6", 56.000, 55.053], ["M6", 66.800, 55.053], ["M6", 77.600, 55.053], ["M6", 88.400, 55.053], ["M6", 99.200, 55.053], ["M6", 110.000, 55.053], ["M6", 120.800, 55.053], ["M6", 131.600, 55.053], ["M6", 142.400, 55.053], ["M6", 153.200, 55.053],
  ["M6", 2.000, 60.453], ["M6", 12.800, 60.453], ["M6", 23.600, 60.453], ["M6", 34.400, 60.453], ["M6", 45.200, 60.453], ["M6", 56.000, 60.453], ["M6", 66.800, 60.453], ["M6", 77.600, 60.453], ["M6", 88.400, 60.453], ["M6", 99.200, 60.453], ["M6", 110.000, 60.453], ["M6", 120.800, 60.453], ["M6", 131.600, 60.453], ["M6", 142.400, 60.453], ["M6", 153.200, 60.453],
  ["M6", 2.000, 65.853], ["M6", 12.800, 65.853], ["M6", 23.600, 65.853], ["M6", 34.400, 65.853], ["M6", 45.200, 65.853], ["M6", 56.000, 65.853], ["M6", 66.800, 65.853], ["M6", 77.600, 65.853], ["M6", 88.400, 65.853], ["M6", 99.200, 65.853], ["M6", 110.000, 65.853], ["M6", 120.800, 65.853], ["M6", 131.600, 65.853], ["M6", 142.400, 65.853], ["M6", 153.200, 65.853],
  ["M6", 2.000, 71.253], ["M6", 12.800, 71.253], ["M6", 23.600, 71.253], ["M6", 34.400, 71.253], ["M6", 45.200, 71.253], ["M6", 56.000, 71.253], ["M6", 66.800, 71.253], ["M6", 77.600, 71.253], ["M6", 88.400, 71.253], ["M6", 99.200, 71.253], ["M6", 110.000, 71.253], ["M6", 120.800, 71.253], ["M6", 131.600, 71.253], ["M6", 142.400, 71.253], ["M6", 153.200, 71.253],
  ["M6", 2.000, 76.653], ["M6", 12.800, 76.653], ["M6", 23.600, 76.653], ["M6", 34.400, 76.653], ["M6", 45.200, 76.653], ["M6", 56.000, 76.653], ["M6", 66.800, 76.653], ["M6", 77.600, 76.653], ["M6", 88.400, 76.653], ["M6", 99.200, 76.653], ["M6", 110.000, 76.653], ["M6", 120.800, 76.653], ["M6", 131.600, 76.653], ["M6", 142.400, 76.653], ["M6", 153.200, 76.653],
  ["M6", 2.000, 82.053], ["M6", 12.800, 82.053], ["M6", 23.600, 82.053], ["M6", 34.400, 82.053], ["M6", 45.200, 82.053], ["M6", 56.000, 82.053], ["M6", 66.800, 82.053], ["M6", 77.600, 82.053], ["M6", 88.400, 82.053], ["M6", 99.200, 82.053], ["M6", 110.000, 82.053], ["M6", 120.800, 82.053], ["M6", 131.600, 82.053], ["M6", 142.400, 82.053], ["M6", 153.200, 82.053],
  ["M6", 2.000, 87.453], ["M6", 12.800, 87.453], ["M6", 23.600, 87.453], ["M6", 34.400, 87.453], ["M6", 45.200, 87.453], ["M6", 56.000, 87.453], ["M6", 66.800, 87.453], ["M6", 77.600, 87.453], ["M6", 88.400, 87.453], ["M6", 99.200, 87.453], ["M6", 110.000, 87.453], ["M6", 120.800, 87.453], ["M6", 131.600, 87.453], ["M6", 142.400, 87.453], ["M6", 153.200, 87.453],
  ["M6", 2.000, 92.853], ["M6", 12.800, 92.853], ["M6", 23.600, 92.853], ["M6", 34.400, 92.853], ["M6", 45.200, 92.853], ["M6", 56.000, 92.853], ["M6", 66.800, 92.853], ["M6", 77.600, 92.853], ["M6", 88.400, 92.853], ["M6", 99.200, 92.853], ["M6", 110.000, 92.853], ["M6", 120.800, 92.853], ["M6", 131.600, 92.853], ["M6", 142.400, 92.853], ["M6", 153.200, 92.853],
  ["M6", 2.000, 98.253], ["M6", 12.800, 98.253], ["M6", 23.600, 98.253], ["M6", 34.400, 98.253], ["M6", 45.200, 98.253], ["M6", 56.000, 98.253], ["M6", 66.800, 98.253], ["M6", 77.600, 98.253], ["M6", 88.400, 98.253], ["M6", 99.200, 98.253], ["M6", 110.000, 98.253], ["M6", 120.800, 98.253], ["M6", 131.600, 98.253], ["M6", 142.400, 98.253], ["M6", 153.200, 98.253],
  ["M6", 2.000, 103.653], ["M6", 12.800, 103.653], ["M6", 23.600, 103.653], ["M6", 34.400, 103.653], ["M6", 45.200, 103.653], ["M6", 56.000, 103.653], ["M6", 66.800, 103.653], ["M6", 77.600, 103.653], ["M6", 88.400, 103.653], ["M6", 99.200, 103.653], ["M6", 110.000, 103.653], ["M6", 120.800, 103.653], ["M6", 131.600, 103.653], ["M6", 142.400, 103.653], ["M6", 153.200, 103.653],
]
