# Catfish-SF

Catfish-SF is the inclusive snoop filter of an 8-core server cluster. It tracks
every line held in the cores' private 64 KB data caches, sends the snoops that
keep them coherent, protects its 8,192 entries with a SEC-DED code, and recovers
from an uncorrectable entry by invalidating its set in every core and marking
dirty recalls poisoned. It is built in ASAP7 at 1.1 GHz as four identical
hardened slices (`sf_slice`) around a shared top (`snoop_filter`) that holds the
core ports, the crossbar, the snoop fan-out, a 128-entry tracker, the recovery
sequencer, the home port and the configuration with its error log.

![routed top](runs/snoop_filter_spine_route.png)

(The routed top, drawn by `flow/snoop_filter/route_image.tcl`; the release
run's picture is the same file, byte for byte.)

**Release 1.0, not signed off at the top.** Release 1.0 is the `make signoff`
run from a fresh clone of commit 3c4a06b with an empty build folder, followed by
`signoff run --release` at both levels (the slice's from 69c4b18, the top's
from 19c19e1, which change only the pending list, the sign-off record's
figures and run records; record "Release 1.0"). Every figure below is from
that run unless its row says otherwise.

- `sf_slice`: **SIGNOFF PASS**, every mode and corner (routed setup +23.2 ps
  at SS, hold +5.1 ps at FF, IR drop 0.36%).
- `snoop_filter`: **not signed off**. Of its checks, 26 pass, including
  routing (no router marker), LVS, DRC, power, clocks and every function
  check; three stay open with their figures in `signoff/pending`: slack
  (setup -13.6 ps at SS on 4 endpoints, hold -0.4 ps on one scan-in
  endpoint), electrical (slew over 320 ps at 60 pins at SS, 20 scan-out ports
  without a buffer) and IR drop (3.34% VDD, 3.78% VSS against 2.0%). The
  record check failed in `make signoff`, since the top's recorded figures were
  the first full pass's; a run with `--record` renewed them, and the top's
  `--release` run then passed 27 checks, record included, and failed ir,
  slack and electrical.
- Own checks: scan shift, four-state, memory BIST, utilization, SLVT share and
  the whole-die M3/M4 wire check pass; flat timing fails (-43.5 ps across the
  slice boundary) and the boundary skew check did not finish within its hour
  at either corner, which counts as a failure.

The top stands on a spine within the 90,100 um2 outline: a 76.5 um vertical arm
that holds all of its logic and SRAMs and a 4.86 um plain channel, on a die of
403.0 x 223.6 um, and it routes over the slices only on M7 and the reserved M6
stripes.

## Targets and measured results

Measured figures are from the release run of commit 3c4a06b (record "Release
1.0") unless the row names another run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Fabric clock, slice, SS corner | 909 ps, 27 ps setup uncertainty, 5% OCV | routed: setup +23.2 ps, hold +5.1 ps (FF), every mode and corner | release run, slice sign-off |
| Fabric clock, top, SS corner | the same | routed and extracted: -77.2 ps (TNS -6.96 ns) before the threshold swaps, -13.6 ps after 1,198 swaps (TNS -37.2 ps); hold -0.4 ps at SS on one endpoint (miss) | release run, top sign-off |
| Top global route and detailed route | no overflow, no router marker | global route 0 overflow, 666,527 um; detailed route 0 markers, 553,621 um | release run |
| Outline | at most 90,100 um2 top, 17,800 um2 slice | 90,095 um2 (403.002 x 223.56 um); slice 17,762 um2 | release run, size check |
| Throughput | 2.0 requests a cycle | 2.0 (sign-off's bench figure, both levels) | release run, bench |
| Idle latency, request port to snoop port | at most 11 cycles | 10 cycles | release run, bench |
| Static IR drop, slice, 1.0 x power virus | at most 0.4% | 0.36% | release run, slice sign-off |
| Static IR drop, top alone, 1.0 x | at most 2.0% | 3.34% VDD, 3.78% VSS at the error-log SRAM (miss); 17.5 mV of the VDD drop lies between the grid and the SRAM's one supply node | release run, top sign-off; record Release 1.0 |
| Static IR drop, flat, 1.25 x | at most 3% per rail | 2.05% VDD, 2.36% VSS at the error-log SRAM by the project's solver (3.75% and 3.45% with the SRAM grids' straps removed) | release run, `make ir-table` |
| Slew, capacitance, port buffers | Liberty's limits, 320 ps slew | slice passes; top 60 pins over at SS, 51 at TT, 60 at FF, 20 scan-out ports without a buffer (miss) | release run, electrical check |
| SLVT share | at most 32% a level | slice 1.0%, top 17.6% | release run, own check |
| Slice cells | about 26,000 | 23,284 at synthesis, 31,085 routed | release run |
| Top cells | at most 99,000 | 50,986 at synthesis, 66,921 routed | release run |
| SRAMs | 35 | 35, each exercised by memory BIST on the netlist | release run, own check |
| Bench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants caught; 90% of lines and branches | every run passes; mutants slice 29 of 30 and 18 of 20, top 28 of 30 and 20 of 20; lines 100% slice, 99.8% top | release run, sign-off |
| Sign-off | SIGNOFF PASS at every level | slice SIGNOFF PASS; top not signed off: slack, electrical and ir open (miss) | release run; `signoff run --release`: slice SIGNOFF PASS, top SIGNOFF FAIL (27 pass; ir, slack, electrical) |
| make signoff time | about six hours from a clean checkout | 5 h 00 min (18,012 s) at 8 threads with the routes at 14; 3 h 00 min to the top's sign-off verdict, then two hours in the boundary skew check's time-outs | release run, record Release 1.0 |

Timing figures rest on the platform's typical-only SRAM views, derated by 10%,
so they are estimates.

## What is closed and what is open

Closed: the specification, interface guide, integration notes and review table;
both Murphi models; the whole RTL at full size; the self-checking bench with its
reference model, which passes every run at both levels, prints both figures and
meets both mutant bars; coverage at both levels; constraints for the func,
shift and mbist modes; the slice from synthesis to routed GDS with its whole
sign-off run passing, and its hand-off views (LEF abstract with every track
closed but the reserved M6 stripes, Liberty one corner a session, netlist,
SPEF, clock insertion record, mode constraints); the project's own checks, each
shown to fail on a broken input; the reserved input bits listed under
`[[allow]]`, which the structure check passes; the top's detailed route on the
spine, with no router marker, no LVS short or open, DRC passing, and the scan shift,
four-state and BIST checks passing on its netlist; the hand-off views of both
levels written from the routed databases and read back in every mode
(`make views`); the IR table before and after the SRAM grids' straps
(`make ir-table`, specification section Power and IR drop).

RTL freeze: the RTL was frozen at commit a766a60 ("Open the command buffer's
clock gates from registers and pins"). A later change needs a reason from a
report, a review finding or a failing test, given in its commit. Three changes
since have one: two hold the scan ports low outside scan shift, and b653784
registers the cross-arm offers, flags and commands at their source, each from
the redrawn spine's placed and routed timing (record Top cross-arm paths). At
RTL freeze the die was 376.5 x 239.2 um, and that area is now the outline's
goal. The redrawn spine keeps it: four slices of 163.2 x 108.8 um around a
76.5 um vertical arm and a 4.86 um channel (specification, section Sizes and
margins).

Open, with their figures in `signoff/pending` where sign-off judges them:

- Setup of the routed top: -13.6 ps at SS after the threshold swaps (TNS
  -37.2 ps, 4 endpoints), -77.2 ps before them; the flow repairs setup only
  before the clock tree. A trial at global route with setup repair there and
  20% slew and capacitance margins reads -21.2 ps (TNS -25.2 ps) against the
  release run's -36.6 ps (TNS -1.28 ns) at the same stage; hold repair gives
  back 41 ps of the setup repair's gain. It is not routed (record "Top: repair
  margins, scan-out buffers and setup repair at global route"). Its flow
  changes (the stitch, place and global route stages of the top) are committed
  after the release commit 60504b8, so `make` at a later commit builds them and
  gives figures that differ from release 1.0's.
- Hold: -0.4 ps at SS on one scan-in endpoint; the top carries about 11,000
  hold buffers (8,399 after the tree, 2,564 at global route).
- Slew over 320 ps at 60 pins of the routed top at SS (worst 439 ps at a home
  input buffer whose input crosses the channel from the east edge, 450 ps at
  FF in the fan-out's slice-3 command buffer), and 20 scan-out ports that meet
  their AND gates with no buffer; the trial above buffers all 20.
- Static IR drop of the top alone: 3.34% VDD and 3.78% VSS at 1.0 times the
  power-virus power, against 2.0%, at the error-log SRAM. Sign-off draws each
  SRAM's power at one node at its centre; 17.5 mV of the 23.4 mV VDD drop lies
  between the grid around the SRAM and that node, where one or two of the
  spine's M6 straps cross it. M6 straps over the SRAMs are the next fix, not
  yet tried. The project's own solver draws the SRAM at the same node and
  reads 1.67% there (1.94% worst); the cause of the gap to sign-off is not
  found.
- Flat timing of the routed top misses setup by 43.5 ps at SS, all of it
  across the slice boundary, where timing on the slice's views reads +5.1 ps
  and +15.6 ps. At the slice alone, its SS view is 34.6 ps optimistic on
  req_line[0] against its netlist, and the model writer leaves the SDC's
  derates out of the arcs (23.7 ps of it); the other 10.9 ps are not
  explained. The views are to carry the derates, or per-pin offsets taken
  from the netlist, before the top is closed against them.
- The boundary skew check did not finish within its one-hour time-out at
  either corner on the routed flat top, so it counts as failed; it walks up
  to 100,000 paths across the boundary with their points, and needs a faster
  search.
- Known weaknesses: a tracker bank picks ready entries round robin, so a ready
  owed Complete can wait behind up to 63 others of its bank (specification,
  section Tracker); mutants that no function test can see survive (in the release run two at the
  top, and one of the general draw and two of the control draw at the slice;
  run record Mutant survivors); the BIST
  check counts an SRAM as exercised from its pins, not from the controller's
  compare; a command buffer's queue entry is written on every arrival and
  relies on the slice's credits to keep that entry free, which the bench
  checks through the data it delivers but no assertion states; the scan ports'
  gates cannot be seen by the bench, because the slice's RTL ties its scan
  outputs to 0 and leaves its scan inputs unread; the IR table's "before" grid
  removes the SRAM grids' straps from the routed databases in memory, keeping
  the strap nearest each core strap place, and leaves the slice's M5 offset,
  its other hot-spot fix, in place.

## Building and testing

The project needs these tools on the PATH: `signoff` (the sign-off command,
which judges every level), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and rumur for the
protocol models. The ASAP7 platform of OpenROAD-flow-scripts provides the cells
and the SRAM macros.

| Command | What it does |
| --- | --- |
| `make ci` | The test command that `.ci/run` calls: RTL lint, functional sign-off with coverage and mutants at both levels, the slice from synthesis through placement with its checks and early sign-off, and the top's early sign-off, in two lanes side by side |
| `make signoff` | Both levels to GDS, the whole `signoff run` at each level, then the project's own checks |
| `make own-checks` | Scan shift through every chain, four-state simulation, memory BIST of all 35 SRAMs on the netlist, flat timing, boundary skew, slice utilization, flat IR and the SLVT share; `make own-check-faults` shows each failing on a broken input |
| `make slice-final slice-views` | The slice to routed GDS and its hand-off views, with the threshold-swap stage after routing |
| `make top-place`, `make top-cts` | The top through detailed placement and its clock tree |
| `make top-ir` | Early IR estimate of the placed top, alone and flat, with the planned power |
| `make views` | The hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode), each read back once |
| `make model` | Both Murphi models (about 14 minutes); `make model-faults` shows a counterexample for each weakened rule |
| `make lint` | Verilator lint of the RTL |

`make ci` passed (5 of 5 steps) in about 23 minutes from an empty build folder
and an empty HOME in a fresh clone of commit d656905, on 15 cores shared with
the top's detailed route (lint 12 s, the top's functional sign-off 526 s, the
slice's flow through placement 608 s, the slice's functional sign-off 312 s and
the top's synthesis and early sign-off 464 s, in two lanes).

`make signoff` runs every stage at `THREADS=8` and the two detailed routes at
`ROUTE_THREADS=14`; results repeat only at those counts (record "Detailed
routes at fourteen threads").

`build/` is where every result goes; link it to a folder outside the checkout if
you want results to survive a fresh checkout.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | Behavioural models of the three SRAM macros |
| `tb/`, `tests/cases/` | Self-checking testbench, reference model, directed cases |
| `tests/netlist/` | Benches of the own checks on the netlists |
| `model/` | Murphi models of the protocol and the slice pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | Synthesis settings, the flow's own Tcl stages and the own checks' make rules |
| `scripts/` | CI steps and the own checks |
| `signoff/` | Sign-off configurations, the specification's locked limits and the pending list |
| `designs/` | Design descriptions for the sign-off command |
| `doc/` | Specification, interface guide, integration notes, review table |
| `runs/` | Run table, run records, sign-off figures and layout pictures |
