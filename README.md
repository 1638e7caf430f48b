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

(The routed top of release 1.2, drawn by `flow/snoop_filter/route_image.tcl`;
the repeater islands stand at the middle of each half of the channel.)

**Release 1.2 is not signed off** (record "Release 1.2").
`signoff run --release` gives **SIGNOFF PASS** at `sf_slice` (29 passed) and at
`snoop_filter` (30 passed), the lock among them, at commit d36b277, on the
layout that the flow built from commit 249bdf3. Between those two commits only
the run records, this README and the recorded sign-off figures differ. But two
of the project's own checks fail and stand in `signoff/pending`: boundary skew
(56.0 ps against 29.3 ps at SS, 29.3 ps against 11.0 ps at FF) and the
throughput with a random slice for each request (1.818 requests a cycle
against 2.0). Every other own check passes. And the release was not made by
one `make signoff` run, but in several invocations in one clone and build
folder (the record says which).

Release 1.1 (commit 6be47b9, record "Release 1.1") is of the RTL before commit
e817d07, which mends two faults at the pins: a port could take a transfer at
the second edge of a reset or a BIST run, and a ConfigWrite accepted behind
waiting reads acted late. Its figures do not describe release 1.2.

- `sf_slice`: setup +23.2 ps at SS and hold +5.1 ps at FF, every mode and
  corner; IR drop 0.37% VDD and 0.33% VSS against 0.4%; 33.9 mW over the
  power-virus window. Its Liberty views are written from its own boundary
  timing and are never optimistic against its routed netlist (at most 4.9 ps
  pessimistic at SS, TT and FF).
- `snoop_filter`: setup +8.1 ps at SS; hold +10.7 ps at SS and +6.4 ps at FF
  in every mode; no slew, capacitance or fanout miss at SS, TT or FF (worst
  slew 281.9 ps at FF against 320 ps); clock slew 42.0 ps at TT; IR drop
  1.33% VDD and 1.46% VSS against 2.0%; DRC and LVS pass; 173.5 mW over the
  power-virus window, the four slices included.
- Own checks: flat timing passes in every mode at both corners (setup
  +6.0 ps; hold +9.2 ps at SS and +6.4 ps at FF); flat IR 1.69% VDD and 1.86%
  VSS at 1.25 times against 3%; scan shift through the slice's 4 chains and the top's 20, four-state
  simulation, memory BIST of the 35 SRAMs, the SLVT share, utilization, the
  wire check and the slice's views pass; boundary skew and the random-slice
  throughput fail.

The top stands on a spine within the 90,100 um2 outline: a 76.5 um vertical arm
that holds all of its logic and SRAMs and a 4.86 um channel, plain but for 8 um
of rows at its east end that hold only the home port's buffers, on a die of
403.0 x 223.6 um, and it routes over the slices only on M7 and the reserved M6
stripes.

## Targets and measured results

Every figure is release 1.2's: the sign-off runs of record "Release 1.2" at
both levels, the project's own checks on the same build, and the flow's own
stage reports where a row names them.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Fabric clock, slice, SS corner | 909 ps, 27 ps setup uncertainty, 5% OCV | routed: setup +23.2 ps, hold +5.1 ps (FF), every mode and corner | slice sign-off |
| Fabric clock, top, SS corner | the same | routed and extracted: -54.5 ps before the threshold swaps, +8.1 ps after 230 swaps, 51 slew and capacitance buffers and 35 hold delay cells; hold +10.7 ps at SS, +6.4 ps at FF, every mode | top sign-off; the flow's ECO stage for the figure before swaps |
| Slice views against the routed slice | never optimistic, at most 5 ps pessimistic | 0 optimistic arcs, at most 4.9 ps pessimistic, at SS, TT and FF | `make slice-view-check` |
| Flat timing across the slice boundary | setup met at SS in func and mbist, hold met at SS and FF in every mode | setup +6.0 ps (+6.0 into the slices, +20.1 out); hold +9.2 ps at SS, +6.4 ps at FF, every mode; the views read setup 2.1 ps better than flat at SS | `make check-flat-timing` |
| Boundary skew | each pair within the hold bound | 56.0 ps against 29.3 ps at SS; 29.3 ps against 11.0 ps at FF (miss) | `make check-boundary` |
| Top global route and detailed route | no overflow, no router marker | global route 0 overflow; detailed route 0 markers; the ECO stage's full route 0 markers, 552,719 um | the flow's route reports; routing check |
| Wires on M3 and M4 (own check) | no width or area miss | 0 markers | `make check-drc-wires` |
| Outline | at most 90,100 um2 top, 17,800 um2 slice | 90,095 um2 (403.002 x 223.56 um); slice 17,762 um2 | size check |
| Throughput | 2.0 requests a cycle | 2.0 on the power-virus stream, whose cores visit the slices in turn, at both levels; 1.818 with a random slice for each request (miss, specification section Slice pipeline) | bench; `make check-throughput-random` |
| Idle latency, request port to snoop port | at most 11 cycles | 10 cycles | bench |
| Static IR drop, slice, 1.0 x power virus | at most 0.4% | 0.37% VDD, 0.33% VSS, at a leaf clock buffer | slice sign-off |
| Static IR drop, top alone, 1.0 x | at most 2.0% | 1.33% VDD at a leaf clock buffer at (207.2, 69.9) um, 1.46% VSS at another at (236.9, 113.4) um | top sign-off |
| Static IR drop, flat, 1.25 x | at most 3% per rail | 1.69% VDD and 1.86% VSS at the same two places, by the project's solver, which agrees with sign-off pin by pin on each level | `make check-ir-flat` |
| Slew, capacitance, port buffers | Liberty's limits, 320 ps slew | slice passes (worst slew 282.2 ps at SS); top passes at SS, TT and FF, worst slew 265.6, 267.8 and 281.9 ps at a scan enable pin of the fan-out's buffer; capacitance, fanout and port buffers pass | electrical check |
| Clock slew | 60 ps at the register clock pins | slice 36.1 ps, top 42.0 ps, at TT | clocks check |
| SLVT share | at most 32% a level | slice 1.0%, top 15.9% | `make check-slvt-final` |
| Slice cells | about 26,000 | 23,284 at synthesis, 31,085 routed | slice sign-off |
| Top cells | at most 99,000 | 50,874 at synthesis, 68,954 routed | top sign-off |
| SRAMs | 35 | 35, each exercised by memory BIST on the netlist | `make check-bist-netlist` |
| Bench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants caught; 90% of lines and branches | every run passes; mutants slice 29 of 30 and 18 of 20, top 28 of 30 and 20 of 20; lines 100% slice, 99.8% top; branches 100% slice, 99.3% top | sign-off |
| Sign-off | SIGNOFF PASS at every level | slice SIGNOFF PASS (29 passed), top SIGNOFF PASS (30 passed), both with `--release` | sign-off |
| make signoff time | about six hours from a clean checkout | not measured; from its parts, about 4 h 25 min (slice flow 62 min, top flow 131 min, top sign-off 47 min, own checks and IR table after it about 25 min; the slice's sign-off runs beside the top's flow) | record "Release 1.2" (estimate) |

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

Open (the first two stand in `signoff/pending` with their figures):

- The boundary skew check fails at SS (56.0 ps against 29.3 ps) and at FF
  (29.3 ps against 11.0 ps), both on a slice's command register into the
  tracker's. The slices' own port registers spread over 48.6 ps at SS and
  31.1 ps at FF below their clock pins, wider than the bounds, so no single
  level of the top's boundary registers serves both directions. By the
  check's pair reports every top register that faces a slice has a clock
  shift that meets both corners (`scripts/boundary_windows.py`), so the miss
  lies in the clock trees and not in the logic. A clock trunk with two boundary levels, reviewed (design review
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
- The path from `test_mbist_en` into the slices' `mbist_en` pins is not
  timed, at its rise or its fall: the functional mode holds those pins at 0
  and the BIST mode holds `test_mbist_en` at 1. Timed, on the rebuild's first
  routed top, the rise reached them 71.2 ps late at SS. A slice can therefore
  enter or leave BIST an edge after the top, and `test_mbist_done` or the
  readies after a run then come a cycle later; the interface guide (section
  Reset and modes) gives both figures.
- The bench's cases of a configuration write that meets a counter or log
  event at one edge do not cover corrected events from several slices in one
  cycle, or a full log cleared at offsets other than the event's edge.
- The global route's estimates are optimistic against the routed extraction:
  by 28 to 40 ps in earlier runs (records "Top global-route estimate against
  the routed extraction" and "Top routed with the west island and the ECO
  routed in full"), and by 67.7 ps in release 1.2 (+13.2 ps at global route,
  -54.5 ps routed before the swaps). The flow keeps its layer settings with a 20 ps setup margin at
  global route and closes the rest by threshold swaps on the routed database;
  the measured layer settings are not applied.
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
  about 0 ps (release 1.2's slice was built with it and passes its sign-off;
  the fix is in the patch beside record "Slice port registers on a clock
  branch of their own", and is not in the flow).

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

`make ci` passed (5 of 5 steps) in 11 minutes from an empty build folder and
an empty HOME in a fresh clone of commit 654c588, by `.ci/run` (lint 9 s, the
top's functional sign-off 389 s, the slice's flow through placement 255 s,
the top's synthesis and early sign-off 228 s and the slice's functional
sign-off 261 s, in two lanes).

`make signoff` runs every stage at `THREADS=8` and the two detailed routes at
`ROUTE_THREADS=14`; results repeat only at those counts (record "Detailed
routes at fourteen threads").

`build/` is where every result goes; link it to a folder outside the checkout if
you want results to survive a fresh checkout.

## Trials and analysis scripts outside the flow

These files stay in the tree for the run records that use them. Neither `make
signoff` nor CI runs them, and the release's layout needs none of them.

| File | What it is | Runs at |
| --- | --- | --- |
| `runs/slice_port_clock_trial.patch` | the slice's port registers on a clock branch of their own, with the threshold-swap margin fix (record "Slice port registers on a clock branch of their own") | applies to commit d36b277 |
| `runs/top_clock_corners_trial.patch` | the top's clock tree levelled at SS and FF (record "Top clock tree levelled at both corners, trial at the tree stage") | applies to commit d36b277 |
| `runs/top_clock_trunk_trial.patch` | the top's clock trunk with two boundary levels (record "Top clock trunk, trial at the tree stage") | applies to commit 1f926b5, not to later flows |
| `scripts/boundary_windows.py` | the clock shift that each boundary register needs, from the boundary check's pair reports | run on release 1.2's reports at d36b277 |
| `scripts/boundary_setup_cost.tcl` | the setup cost of meeting the boundary bound by the clock alone | last run on release 1.1's top at 6be47b9 |
| `scripts/clock_tracking.tcl` | each clock gate's registers against the free registers at SS and FF, on a tree-stage database | last run on release 1.1's tree stage at 6be47b9 |
| `flow/snoop_filter/clock_spread.tcl` | clock arrivals by unit and where the hold buffers stand, on a global-route database | last run at 82fac4b (record "Top routed on the redrawn spine") |
| `flow/snoop_filter/cuts.tcl` | nets across cut lines of a placed top | last run at d539133 (record "Top spine drawn again") |
| `scripts/release_record.py` | stage times and verdicts of a make signoff log, for a release record | last run for release 1.1 at 6be47b9 |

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
