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

The design is **not signed off**. The slice passes its whole sign-off run
(`SIGNOFF PASS sf_slice`, every mode and corner). The top stands on a redrawn
spine, a 76.5 um vertical arm that holds all of its logic and SRAMs and a
4.86 um plain channel, on a die of 403.0 x 223.6 um within the 90,100 um2
outline, and it routes over the slices only on M7 and the reserved M6 stripes.
It is routed with the RTL of commit b653784 and the flow of 68ca3a1: the
detailed route ends with no marker, and after 1,198 threshold swaps the
extracted top misses setup by 13.6 ps at SS (TNS -37.2 ps), hold by 1.0 ps at
FF on one endpoint in func, and the slew limit at 73 pins (record Top routed
on the redrawn spine). Its sign-off run passes lock, placement, size, grid,
structure, design, crossings, equivalence, bench, parasitics, coverage,
corners, power, macros, rtl and gatesim; LVS and the router's rules find
nothing (their pending rows from the first pass are removed); slack,
electrical and IR drop stay open with the figures in `signoff/pending`. Its DRC
had not finished when this README was written; a trial route of the same
spine passed every DRC rule item.

## Targets and measured results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Fabric clock, slice, SS corner | 909 ps, 27 ps setup uncertainty, 5% OCV | routed: setup +23.2 ps, hold +5.1 ps (FF), every mode and corner | run record Slice route with offset straps and padded cells |
| Fabric clock, top, SS corner | the same | routed and extracted: -77.2 ps (TNS -7.0 ns), -13.6 ps after 1,198 threshold swaps (TNS -37.2 ps); hold -0.4 ps SS and -1.0 ps FF, one endpoint each, func (miss) | run record Top routed on the redrawn spine |
| Top global route and detailed route | no overflow, no router marker | global route 0 overflow, 666,527 um; detailed route 0 markers after 9 iterations, 553,620 um | run record Top routed on the redrawn spine |
| Outline | at most 90,100 um2 top, 17,800 um2 slice | 90,095 um2 (403.002 x 223.56 um); slice 17,762 um2 | floorplan stage; run record Top spine drawn again |
| Throughput | 2.0 requests a cycle | 2.000 | bench run workload |
| Idle latency, request port to snoop port | at most 11 cycles | 10 cycles, worse slot phase (9 before the fan-out registered every command) | bench run latency |
| Core and home port budgets | 410 ps and 360 ps | in the SDC; early sign-off of the constraints passes | `signoff run --early`, both levels |
| Static IR drop, slice, 1.0 x power virus | at most 0.4% | 0.36% VDD, 0.33% VSS | run record Slice route with offset straps and padded cells |
| Static IR drop, top alone, 1.0 x | at most 2.0% | sign-off's ir, routed redrawn spine, power-virus power: 3.34% VDD, 3.78% VSS at the error-log SRAM (miss); the project's own solver reads 1.94% and 1.91% on the same database (see the IR table) | run record Top routed on the redrawn spine; `make ir-table` |
| Static IR drop, flat, 1.25 x | at most 3% per rail | 2.05% VDD, 2.36% VSS on the routed redrawn spine with the power-virus power, by the project's solver (3.75% and 3.45% without the SRAM grids' straps); this solver reads the top alone below sign-off | `make ir-table`; specification, section Power and IR drop |
| SLVT share | at most 32% a level | slice 1.0% routed; top 17.6% routed, after its threshold swaps | slice sign-off run; run record Top routed on the redrawn spine |
| Slice cells | about 26,000 | 23,292 at synthesis, 8 ways | run record Slice first synthesis and the number of ways |
| Top cells | 49,600 as corrected at the first synthesis, at most 99,000 | 50,993 at synthesis of b653784; 66,921 routed, with the tree, repair and hold buffers | synthesis report; run record Top routed on the redrawn spine |
| SRAMs | 35 | 35 | synthesis of both levels; `make check-bist-netlist` |
| Bench | every run passes | every run at both levels (16 items at the top, 15 at the slice) | `signoff run --only bench` |
| Mutants | 26 of 30, and 14 of 20 in control | slice 29 and 18, top 28 and 20 | run records Mutant survivors, Top RTL for the routed slice's boundary |
| Coverage | 90% of lines and branches | passes at both levels | `signoff run --only coverage` |
| Sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS, 27 checks; top, routed redrawn spine: 16 checks pass, LVS and the router's rules clean, slack, electrical and ir open, DRC not finished when this was written (miss) | run records Slice route with offset straps and padded cells; Top routed on the redrawn spine |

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
redrawn spine, with no router marker, no LVS short or open, and the scan shift,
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

Open, with their figures in `signoff/pending` where sign-off has judged them:

- Setup of the routed top: -13.6 ps at SS after the threshold swaps (TNS
  -37.2 ps, a few endpoints); a second swap search finds nothing more to swap
  on those paths. Before the swaps the routed top missed by 77.2 ps, mostly on
  the command buffers' first_clear flag into the core snoop registers and on
  the tracker's room flags into the new pick mask (record Top routed on the
  redrawn spine).
- Hold: -1.0 ps at FF and -0.4 ps at SS on one endpoint each in func after the
  global route's 10 ps margin. The top carries about 11,000 hold buffers: the
  input ports need the registers' clock spread above their mean arrival, and
  the command buffers and tracker banks have short paths between registers of
  different clock gates, whose branches are levelled at SS with RVT delay
  cells and come 8 ps early at FF. Levelling the gates at both corners and a
  shallower tree below the split are not yet tried. A repair stage on the
  routed wires was tried and set aside: its detailed route works through the
  whole die again, and two routes of the top do not fit in memory side by side.
- Slew over 320 ps at 73 pins of the routed top at SS: one 99-load net in
  slice 3's command buffer and 15 home input buffers whose inputs cross the
  channel from the east edge.
- Static IR drop of the top alone: 3.34% on VDD and 3.78% on VSS at 1.0 times
  the power-virus power by sign-off, against 2.0%, worst at the error-log SRAM,
  which stands at the arm's east side beside the channel. The project's own
  solver reads 1.94% and 1.91% on the same database; the cause of the gap is
  not found, and sign-off's figure counts.
- Flat timing of the routed top, with the slices' netlists and parasitics,
  misses setup by 43.5 ps at SS (TNS -7.8 ns), all of it across the slice
  boundary (-43.5 ps into the slices, -30.9 ps out), where timing on the
  slice's Liberty views reads +5.1 ps and +15.6 ps. The slice's model is
  optimistic by about 45 to 50 ps at SS; the cause is not found.
- The project's scan shift check failed on the routed top at first: its chain
  tracer did not pass the AND gates that hold the scan ports low outside
  shift. The tracer now follows an AND gate opened by the scan enable, and the
  check passes (20 chains, 29,872 flip-flops). The boundary skew, utilization
  and SLVT checks had not finished when this README was written.
- DRC of the routed top, a tool item (pending row starting 'tool:'): the
  sign-off command checks the top in 10 um windows and, at a window's edge,
  keeps a router patch shape while dropping the wire and via that the patch
  extends, so that the patch alone breaks M3.W.1, M3.A.1 and M4.W.5. The own
  check `make check-drc-wires` runs those three rules on the whole GDS and
  stands in for them; it passes on the routed top of 68ca3a1 and fails on a
  GDS with an added sliver and stub (record Release 1.0).
- The release run (`make signoff` from a clean checkout, then `signoff run
  --release`) has not been started, since the top is not closed.
- Known weaknesses: a tracker bank picks ready entries round robin, so a ready
  owed Complete can wait behind up to 63 others of its bank (specification,
  section Tracker); five mutants survive that no function test can see (run
  record Mutant survivors); the BIST check counts an SRAM as exercised from its
  pins, not from the controller's compare; a command buffer's queue entry is
  written on every arrival and relies on the slice's credits to keep that entry
  free, which the bench checks through the data it delivers but no assertion
  states; the scan ports' gates cannot be seen by the bench, because the
  slice's RTL ties its scan outputs to 0 and leaves its scan inputs unread; the
  IR table's "before" grid removes the SRAM grids' straps from the routed
  databases in memory, keeping the strap nearest each core strap place, and
  leaves the slice's M5 offset, its other hot-spot fix, in place.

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
