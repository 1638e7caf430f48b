# Catfish-SF

Catfish-SF is the inclusive snoop filter of an 8-core server cluster. It tracks
every line held in the cores' private 64 KB data caches, sends the snoops that
keep them coherent, protects its 8,192 entries with a SEC-DED code, and recovers
from an uncorrectable entry by invalidating its set in every core and marking
dirty recalls poisoned. It is built in ASAP7 at 1.1 GHz as four identical
hardened slices (`sf_slice`) around a shared top (`snoop_filter`) that holds the
core ports, the crossbar, the snoop fan-out, a 128-entry tracker, the recovery
sequencer, the home port and the configuration with its error log.

![routed slice](runs/sf_slice_route.png)

The design is **not signed off**. The slice passes its whole sign-off run
(`SIGNOFF PASS sf_slice`, every mode and corner). The top has been drawn again
after its first full pass: its spine is now a 76.5 um vertical arm that holds
all of the top's logic and SRAMs and a 4.86 um plain channel, on a die of
403.0 x 223.6 um within the 90,100 um2 outline, and it routes over the slices
only on M7 and the reserved M6 stripes. A trial of this spine reached the
global route with no overflow, and a build of the committed flow misses setup
by 42.8 ps there (record Top spine drawn again); the new spine is not yet
routed or signed off. The
top's only routed and signed-off database is the first full pass on the old
spine, which ended in SIGNOFF FAIL with 22 checks passed (record Top first full
pass); the misses stand in `signoff/pending` with that pass's figures.

## Targets and measured results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Fabric clock, slice, SS corner | 909 ps, 27 ps setup uncertainty, 5% OCV | routed: setup +23.2 ps, hold +5.1 ps (FF), every mode and corner | run record Slice route with offset straps and padded cells |
| Fabric clock, top, SS corner | the same | redrawn spine, committed flow: +20.0 ps placed, -54.7 ps after the clock tree, -42.8 ps on the global routes after repair (TNS -7.0 ns), hold -0.1 ps SS and +0.1 ps FF (miss); not yet routed. First pass on the old spine: -211.3 ps routed and extracted, hold -10.9 ps FF | run records Top spine drawn again; Top first full pass |
| Top global route | no overflow | 0 on the redrawn spine with the slice's closed abstract, 663,786 um of wire; 3,855 on the first pass with the as-drawn abstract | run records Top spine drawn again; Top first full pass |
| Outline | at most 90,100 um2 top, 17,800 um2 slice | 90,095 um2 (403.002 x 223.56 um); slice 17,762 um2 | floorplan stage; run record Top spine drawn again |
| Throughput | 2.0 requests a cycle | 2.000 | bench run workload |
| Idle latency, request port to snoop port | at most 11 cycles | 10 cycles, worse slot phase (9 before the fan-out registered every command) | bench run latency |
| Core and home port budgets | 410 ps and 360 ps | in the SDC; early sign-off of the constraints passes | `signoff run --early`, both levels |
| Static IR drop, slice, 1.0 x power virus | at most 0.4% | 0.36% VDD, 0.33% VSS | run record Slice route with offset straps and padded cells |
| Static IR drop, top alone, 1.0 x | at most 2.0% | 2.99% VDD, 4.00% VSS on the first pass's routed top, old spine (sign-off's ir); 1.99% and 2.17% in the early estimate (miss); not yet measured on the redrawn spine | run records Top first full pass; Early IR estimate |
| Static IR drop, flat, 1.25 x | at most 3% per rail | 1.60% VDD, 2.26% VSS, estimate with planned power on the placed top | run record Early IR estimate |
| SLVT share | at most 32% a level | slice 1.0% routed; top 15.8% on the redrawn spine's global routes | slice sign-off run; run record Top spine drawn again |
| Slice cells | about 26,000 | 23,292 at synthesis, 8 ways | run record Slice first synthesis and the number of ways |
| Top cells | 49,600 as corrected at the first synthesis, at most 99,000 | 47,824 at synthesis (the buffer depths of the plan) | run records Top synthesis and placement, Top RTL for the routed slice's boundary |
| SRAMs | 35 | 35 | synthesis of both levels; `make check-bist-netlist` |
| Bench | every run passes | every run at both levels (16 items at the top, 15 at the slice) | `signoff run --only bench` |
| Mutants | 26 of 30, and 14 of 20 in control | slice 29 and 18, top 28 and 20 | run records Mutant survivors, Top RTL for the routed slice's boundary |
| Coverage | 90% of lines and branches | passes at both levels | `signoff run --only coverage` |
| Sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS, 27 checks; top: first whole run, on the old spine's routed GDS, SIGNOFF FAIL: 22 passed, structure, routing, ir, drc, lvs and electrical failed, slack open (miss); structure passes since on that GDS with the reserved bits listed | run records Slice route with offset straps and padded cells; Top first full pass |

Timing figures rest on the platform's typical-only SRAM views, derated by 10%,
so they are estimates. The IR figures of the top rest on the plan's power, not
on a simulated power-virus run.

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
`[[allow]]`, which the structure check passes.

RTL freeze: the RTL was frozen at commit a766a60 ("Open the command buffer's
clock gates from registers and pins"). A later change needs a reason from a
report, a review finding or a failing test, given in its commit; the two since
hold the scan ports low outside scan shift, from the redrawn spine's placed and
routed timing. At RTL freeze the die was 376.5 x 239.2 um, and that area is now
the outline's goal. The redrawn spine keeps it: four slices of 163.2 x 108.8 um
around a 76.5 um vertical arm and a 4.86 um channel (specification, section
Sizes and margins).

Open, with their figures in `signoff/pending` where sign-off has judged them:

- The redrawn spine is not yet routed. A build of the committed flow reached
  the global route with no overflow on the slice's closed abstract and hold
  met within 0.1 ps after repair, but setup misses by 42.8 ps (TNS -7.0 ns).
  The slices' registers were clocked 63 ps behind the top's at SS; the
  clock-tree stage now delays the register tree behind the slices' taps. The
  scan ports are now held low outside scan shift in the RTL. What remains runs
  across the arm within one cycle: core 7's request-taken flag into the
  slices' request lines (-54.7 ps), slice 3's command valid into tracker entry
  clock gates (-30.5 ps) and the fan-out's complete-left flags into the core
  snoop buffers (-26.4 ps), on placement parasitics (record Top spine drawn
  again).
- Every sign-off figure of the top, and the pending rows, come from the first
  full pass on the old spine: setup -211.3 ps routed, hold -10.9 ps at FF,
  765 LVS shorts with VDD to VSS among them, 37 of 41 router rule items and
  18 of 21 DRC rule items failing on a detailed route stopped after its second
  iteration, IR drop 2.99% and 4.00% at the error-log SRAM, slew over 320 ps
  at 390 pins (record Top first full pass). On that pass the top's M5 and M6
  supply straps ran over the slices across their own straps, which the closed
  abstract now prevents.
- Hold: the first pass needed 8,054 hold buffers after its tree and the
  redrawn spine's build 8,894; their cause is not yet studied, and the
  boundary skew check has not been run on the new spine.
- The top takes no threshold swaps: the swap search over its failing paths
  stopped twice with a segmentation fault in `get_property` on a path point's
  pin, not found yet (record Top first full pass).
- The project's own checks on a routed top: scan shift through all 20 chains,
  the four-state simulation and memory BIST of all 35 SRAMs passed on the
  first pass's final netlist; flat timing, boundary skew, flat IR and the final
  SLVT count have not been run to the end on a routed top.
- The hand-off views (`make views`) were written and read back only from the
  first pass's routed top; the IR table before and after the hot-spot fixes is
  not yet written.
- Known weaknesses: a tracker bank picks ready entries round robin, so a ready
  owed Complete can wait behind up to 63 others of its bank (specification,
  section Tracker); five mutants survive that no function test can see (run
  record Mutant survivors); the BIST check counts an SRAM as exercised from its
  pins, not from the controller's compare; a command buffer's queue entry is
  written on every arrival and relies on the slice's credits to keep that entry
  free, which the bench checks through the data it delivers but no assertion
  states; the scan ports' gates cannot be seen by the bench, because the
  slice's RTL ties its scan outputs to 0 and leaves its scan inputs unread.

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

`make ci` took about 15 minutes from an empty build folder and an empty HOME in
a fresh clone of commit b90afee, on 15 cores shared with the top's synthesis
(functional sign-off of the top 451 s and of the slice 281 s in one lane, the
slice's placement 473 s and the top's synthesis and early sign-off 374 s in the
other).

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
