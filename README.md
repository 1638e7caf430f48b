# Catfish-SF

Catfish-SF is the inclusive snoop filter of an 8-core server cluster. It tracks
every line held in the cores' private 64 KB data caches, sends the snoops that
keep them coherent, protects its 8,192 entries with a SEC-DED code, and recovers
from an uncorrectable entry by invalidating its set in every core and marking
dirty recalls poisoned. It is built in ASAP7 at 1.1 GHz as four identical
hardened slices (`sf_slice`) around a shared top (`snoop_filter`) that holds the
core ports, the crossbar, the snoop fan-out, a 128-entry tracker, the recovery
sequencer, the home port and the configuration with its error log.

![routed top](runs/snoop_filter_port_faults_route.png)

(The routed top of the rebuild for the port faults, record "Both levels
rebuilt for the port faults", drawn by `flow/snoop_filter/route_image.tcl`;
the repeater islands stand at the middle of each half of the channel.)

**The RTL changed after release 1.1.** Commit e817d07 clears the ready and
valid registers at the pins from the `rst_n` and `test_mbist_en` pins as well
as from the registered reset, so that no port takes a transfer after the first
edge of a reset or BIST run, and gives the home input one entry, so that a
ConfigWrite never waits behind a read and acts in the cycle after it is
accepted. The functional mode now times `test_mbist_en` into the top's logic
(design review case 37). Release 1.1's layout (commit 6be47b9) is therefore of
the earlier RTL. Both levels are being built again from the new RTL (record
"Both levels rebuilt for the port faults"). The slice is routed and signed
off: **SIGNOFF PASS**, 29 passed, the lock among them, at commit 249bdf3,
with the same figures as release 1.0's slice. The top is routed with its ECO stage
(68,954 cells, SLVT 15.9%, 0 overflow, 0 router markers; setup +7.2 ps at SS,
hold +10.7 ps at SS and +6.4 ps at FF by the flow's own check of the ECO
database). Its sign-off run was stopped unfinished at the end of the working
session: lock, size, placement, grid, structure, design, equiv, crossings,
electrical, parasitics, slack (54 items), corners, bench, lvs, coverage,
macros, rtl, power, gatesim, ir and routing had passed, and drc, mutants, the
SDC audits and the record check had not ended. The own checks that had ended
passed (four-state, BIST on the netlist, SLVT share, the wire check, the
slice's views, utilization, scan shift of all 20 chains) but boundary skew,
which fails at SS as before (56.0 ps against 29.3 ps); flat timing, boundary
skew at FF and the IR solves had not ended. The rebuilt top is therefore not signed off.

**Release 1.1 is the build of commit 6be47b9** (record "Release 1.1"): `make
signoff` in a fresh clone of that commit with an empty build folder, run in two
invocations in the same clone and build folder, then `signoff run --release`
at both levels in that clone: **SIGNOFF PASS** at `sf_slice` (29 passed) and at
`snoop_filter` (30 passed), the lock among them. Every own check passed but the
boundary skew check. The figures below are release 1.1's unless a row names
the rebuild.

- `sf_slice`: **SIGNOFF PASS** in release 1.0 and in release 1.1, every mode and corner (routed
  setup +23.2 ps at SS, hold +5.1 ps at FF, IR drop 0.36%). Its route is
  unchanged since. Its Liberty views are now written from its own boundary
  timing and are never optimistic against its routed netlist (at most 4.9 ps
  pessimistic at SS, TT and FF; record "Slice views with derates and slews").
- `snoop_filter`: **SIGNOFF PASS** in release 1.1, 30 checks passed, also with
  `--release`. Setup +8.5 ps at SS; hold +12.9 ps at SS and +7.4 ps at FF in
  every mode; no slew, capacitance or fanout miss at SS, TT or FF (worst slew
  315.0 ps at FF against 320 ps); clock transition 46.8 ps at TT; IR drop
  1.27% VDD and 1.32% VSS against 2.0%; DRC and LVS pass.
- Own checks in release 1.1: flat timing passes in every mode at both
  corners (setup +6.4 ps; hold +10.5 ps at SS and +6.4 ps at FF); the wire
  check passes (0 markers); flat IR 1.46% VDD and 1.68% VSS at 1.25 times;
  scan, four-state, BIST, SLVT share and utilization pass; the boundary skew
  check fails at both corners (57.9 ps against 30.7 ps at SS, 34.8 ps
  against 10.7 ps at FF), the one open item.

The top stands on a spine within the 90,100 um2 outline: a 76.5 um vertical arm
that holds all of its logic and SRAMs and a 4.86 um channel, plain but for 8 um
of rows at its east end that hold only the home port's buffers, on a die of
403.0 x 223.6 um, and it routes over the slices only on M7 and the reserved M6
stripes.

## Targets and measured results

"Release 1.0" is the release run of commit 3c4a06b. "Derated views" is the
top run of record "Top routed on the derated slice views" (flow of commit
de15213). "Repeaters" is the top run of record "Top routed with home repeaters
and the wider grid" (flow of commit c71d1b0, its ECO stage replaced by the
threshold swaps alone as that record says), with its sign-off and own checks.
"ECO route" is the top run of record "Top routed with the west island and the
ECO routed in full" (flow of commit 9f065cf), with its sign-off and own checks.
"ECO slew" is the top run of record "Top with the slew repair in the ECO stage
and its pins drawn on metal" (flow of commit 3eb8c40, the ECO route's database
taken again from its ECO stage), with its sign-off and own checks. Release 1.1
(commit 6be47b9, record "Release 1.1") rebuilt both levels from an empty build
folder and gave the same figures for those compared (cell counts, swaps and
repairs, setup, hold and IR at sign-off, the own checks) as the slice's
release 1.0 and the top's ECO slew run in the table below.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Fabric clock, slice, SS corner | 909 ps, 27 ps setup uncertainty, 5% OCV | routed: setup +23.2 ps, hold +5.1 ps (FF), every mode and corner | release 1.0, slice sign-off |
| Fabric clock, top, SS corner | the same | routed and extracted: -11.7 ps before the threshold swaps, +8.5 ps after 238 swaps, 70 slew repair buffers and 26 hold delay cells; hold +12.9 ps at SS, +7.4 ps at FF, every mode | ECO slew, top sign-off |
| Slice views against the routed slice | never optimistic, at most 5 ps pessimistic | 0 optimistic arcs, at most 4.9 ps pessimistic, at SS, TT and FF | `make slice-view-check` on release 1.0's slice |
| Flat timing across the slice boundary | setup met at SS in func and mbist, hold met at SS and FF in every mode | setup +6.4 ps (+6.4 into the slices, +9.9 out); hold +10.5 ps at SS, +6.4 ps at FF, every mode; the views read setup 2.1 ps better than flat at SS | ECO slew, `make check-flat-timing` |
| Boundary skew | each pair within the hold bound | 57.9 ps against 30.7 ps at SS; 34.8 ps against 10.7 ps at FF (miss) | ECO slew, `make check-boundary` |
| Top global route and detailed route | no overflow, no router marker | global route 0 overflow; detailed route 0 markers; the ECO stage's full route 0 markers, 556,020 um | ECO route, ECO slew |
| Wires on M3 and M4 (own check) | no width or area miss | 0 markers | ECO slew, `make check-drc-wires` |
| Outline | at most 90,100 um2 top, 17,800 um2 slice | 90,095 um2 (403.002 x 223.56 um); slice 17,762 um2 | repeaters, size check |
| Throughput | 2.0 requests a cycle | 2.0 on the power-virus stream, whose cores visit the slices in turn (sign-off's bench figure, both levels); 1.818 with a random slice for each request (miss, specification section Slice pipeline) | release 1.0 and repeaters, bench; commit e817d07's bench, `make check-throughput-random` |
| Idle latency, request port to snoop port | at most 11 cycles | 10 cycles | release 1.0 and repeaters, bench |
| Static IR drop, slice, 1.0 x power virus | at most 0.4% | 0.36% | release 1.0, slice sign-off |
| Static IR drop, top alone, 1.0 x | at most 2.0% | 1.27% VDD at slice 3's supply pins, 1.32% VSS at the error-log SRAM | repeaters and ECO slew, top sign-off |
| Static IR drop, flat, 1.25 x | at most 3% per rail | 1.46% VDD at a clock gate's delay buffer in core 3's snoop register, 1.68% VSS at the error-log SRAM, by the project's solver, which agrees with sign-off pin by pin on each level | ECO slew, `make check-ir-flat` |
| Slew, capacitance, port buffers | Liberty's limits, 320 ps slew | slice passes; top passes at SS, TT and FF, worst slew 299.4, 300.1 and 315.0 ps; capacitance, fanout and port buffers pass | ECO slew, electrical check |
| Clock slew | 60 ps at the register clock pins | slice passes; top 46.8 ps at TT | ECO slew, clocks check |
| SLVT share | at most 32% a level | slice 1.0%, top 15.6% | ECO slew, own check |
| Slice cells | about 26,000 | 23,284 at synthesis, 31,085 routed | release 1.0 |
| Top cells | at most 99,000 | 50,986 at synthesis, 69,552 routed | ECO slew |
| SRAMs | 35 | 35, each exercised by memory BIST on the netlist | release 1.0 and repeaters, own check |
| Bench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants caught; 90% of lines and branches | every run passes; mutants slice 29 of 30 and 18 of 20, top 28 of 30 and 20 of 20; lines 100% slice, 99.8% top | release 1.0, sign-off; the top's passed again in repeaters |
| Sign-off | SIGNOFF PASS at every level | slice SIGNOFF PASS (29 passed with `--release`); top SIGNOFF PASS (30 passed with `--release`) | release 1.1 |
| make signoff time | about six hours from a clean checkout | 5 h 00 min (18,012 s) at 8 threads with the routes at 14 in release 1.0; about 8 h in release 1.1 on this slower machine (estimated, not run in one piece: 353 min to the top's GDS in the first invocation, then 124 min from the second's second phase to its end) (miss); in the rebuild for the port faults, on a faster machine, the slice's flow took 62 min and the top's from synthesis to GDS 131 min, with make signoff not run in one piece | release 1.0, release 1.1, rebuild for the port faults |

Timing figures rest on the platform's typical-only SRAM views, derated by 10%,
so they are estimates.

## What is closed and what is open

Closed: the specification, interface guide, integration notes and review table;
both Murphi models; the whole RTL at full size; the self-checking bench with its
reference model, which passes every run at both levels, prints both figures and
meets both mutant bars; coverage at both levels; constraints for the func,
shift and mbist modes; the slice from synthesis to routed GDS with its whole
sign-off run passing, and its hand-off views (LEF abstract with every track
closed but the reserved M6 stripes, Liberty one corner a session from the
slice's own boundary timing and checked against its routed netlist, netlist,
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
report, a review finding or a failing test, given in its commit. Four changes
since have one: two hold the scan ports low outside scan shift, and b653784
registers the cross-arm offers, flags and commands at their source, each from
the redrawn spine's placed and routed timing (record Top cross-arm paths);
e817d07 mends the two port faults, from the bench's failing reset, mbist,
mbist_fail, latency and config runs. At
RTL freeze the die was 376.5 x 239.2 um, and that area is now the outline's
goal. The redrawn spine keeps it: four slices of 163.2 x 108.8 um around a
76.5 um vertical arm and a 4.86 um channel (specification, section Sizes and
margins).

Open, with their figures in `signoff/pending`:

- The boundary skew check fails at SS (57.9 ps against 30.7 ps) and at FF
  (34.8 ps against 10.7 ps). The slice's
  own port registers spread over 24 ps at FF below its clock pin, wider than
  the bound, so no single level of the top's boundary registers serves both
  directions. A clock trunk with two boundary levels, reviewed (design review
  cases 25 to 36) and built as a trial at the tree stage, passed the check
  there but lost 25 ps of setup at SS (record "Top clock trunk, trial at the
  tree stage"); it is not in the flow. A branch of the slice's own tree for
  its 622 port registers brought their spread from 53.1 to 9.7 ps at SS and
  from 33.8 to 7.1 ps at FF at the tree stage (record "Slice port registers
  on a clock branch of their own"), also not yet in the flow: routed, the
  spread was 29.3 ps at SS and 19.2 ps at FF, since the far groups' feeds were
  chosen on the placement estimate, and the trial's slice failed sign-off on
  slew at one PLRU net, hold by 0.57 ps at FF and IR at the chain's buffers
  (0.51% and 0.59% against 0.4%); with its views the top's tree stage passed
  the check at SS (29.9 ps against 39.7) and still failed at FF (29.7 ps
  against 13.7), on the core ports' request registers (same record, section
  Routed trial). The top's tree levels its branches at SS alone: at FF its
  gated branches stand 6 to 10 ps earlier than free registers level with them
  at SS, and the slices 8 to 10 ps later (record "Top clock tree from SS to
  FF, at the tree stage", on the release 1.1 run's tree stage). A third trial at the
  tree stage levels the top's tree at both corners (SLVT tree and clock
  gates, each gate levelled at SS and FF, RVT steps at the register tree's
  root): the slices then stand within 5 ps of the top's registers at both
  corners and the FF miss falls from 35.3 to 25.4 ps against 13.8 ps, with
  SS 0.5 ps over its bound (39.8 against 39.3 ps) and setup unchanged; what
  is left is on the capture side out of the slices (record "Top clock tree
  levelled at both corners, trial at the tree stage"; not routed, not in the
  flow).
- Throughput with a random slice for each request is 1.818 requests a cycle
  against 2.0 (the bench's workload run, 24,000 cycles after 1,000 of
  warm-up); the power-virus stream, whose cores visit the slices in turn,
  gives 2.0. A core port whose head waits for a full slice queue holds that
  core's requests to the other slices (specification, section Slice
  pipeline). `make check-throughput-random` fails on it.
- A rise of `test_mbist_en` reaches the slices' `mbist_en` pins untimed: the
  slices' functional mode and the top's hold those pins at 0. Timed, on the
  rebuild's first routed top, the pin reached them 71.2 ps late at SS, so a
  slice could start its BIST and its reset an edge after the top does, and
  `test_mbist_done` a cycle later than the interface guide's 2,566 cycles.
- The bench's cases of a configuration write that meets a counter or log
  event at one edge do not cover corrected events from several slices in one
  cycle, or a full log cleared at offsets other than the event's edge.
- The global route's estimates are 28 to 40 ps optimistic against the routed
  extraction (records "Top global-route estimate against the routed
  extraction" and "Top routed with the west island and the ECO routed in
  full"). The flow keeps its layer settings with a 20 ps setup margin at
  global route and closes the rest by threshold swaps on the routed database;
  the measured layer settings are not applied.
- Release 1.1 (record "Release 1.1") was made in two invocations of `make
  signoff` in one fresh clone, not in one uninterrupted run, since the whole
  run takes about 8 hours on this machine. By its routed top, the capture
  registers on both sides have the setup room to be clocked earlier by as
  much as the boundary bound needs (one slice queue register 5.0 ps short;
  record "Release 1.1, first run (not completed, no release)").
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
  its other hot-spot fix, in place; the slice's threshold-swap search passes
  its 5 ps margin through a second unit conversion, so the margin acts as
  about 0 ps (the slice's route is unchanged since release 1.0, whose
  sign-off passed with it; the fix is in the patch beside record "Slice port
  registers on a clock branch of their own", to go in with the slice's next
  rebuild).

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
| `make own-checks` | Scan shift through every chain, four-state simulation, memory BIST of all 35 SRAMs on the netlist, flat timing, boundary skew, slice utilization, the slice's views against its routed netlist, flat IR, the SLVT share and the throughput with a random slice for each request; `make own-check-faults` shows each failing on a broken input |
| `make slice-final slice-views` | The slice to routed GDS and its hand-off views, with the threshold-swap stage after routing |
| `make top-place`, `make top-cts` | The top through detailed placement and its clock tree |
| `make top-ir` | Early IR estimate of the placed top, alone and flat, with the planned power |
| `make views` | The hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode), each read back once |
| `make model` | Both Murphi models (about 14 minutes); `make model-faults` shows a counterexample for each weakened rule |
| `make lint` | Verilator lint of the RTL |

`make ci` passed (5 of 5 steps) in about 11 minutes from an empty build folder
and an empty HOME in a fresh clone of commit e4be9ea (lint 8 s, the top's
functional sign-off 315 s, the slice's flow through placement 229 s, the top's
synthesis and early sign-off 185 s and the slice's functional sign-off 177 s,
in two lanes).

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
