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
(`SIGNOFF PASS sf_slice`, every mode and corner), again on this pass's rebuild
from an empty build folder. The top misses setup by 74 ps after its clock tree,
131 ps on its global routes and 211 ps on its routed wires, and its global route
overflows over slices 1 and 3 beside the east arm, so its detailed route does
not converge: the flow stops it after its second iteration with 26,687 markers
(record Top first full pass). The top's first whole sign-off run on its routed
GDS ends in SIGNOFF FAIL, with 22 checks passed and each miss in
`signoff/pending`.

## Targets and measured results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Fabric clock, slice, SS corner | 909 ps, 27 ps setup uncertainty, 5% OCV | routed: setup +23.2 ps, hold +5.1 ps (FF), every mode and corner | run record Slice route with offset straps and padded cells |
| Fabric clock, top, SS corner | the same | +0.6 ps placed, -74.2 ps after the clock tree (TNS -14.9 ns), -130.7 ps on the global routes (TNS -36.6 ns), -211.3 ps routed and extracted (TNS -138.2 ns), hold +4.4 ps SS and -10.9 ps FF routed (miss) | run record Top first full pass |
| Throughput | 2.0 requests a cycle | 2.000 | bench run workload |
| Idle latency, request port to snoop port | at most 11 cycles | 10 cycles, worse slot phase (9 before the fan-out registered every command) | bench run latency |
| Core and home port budgets | 410 ps and 360 ps | in the SDC; early sign-off of the constraints passes | `signoff run --early`, both levels |
| Static IR drop, slice, 1.0 x power virus | at most 0.4% | 0.36% VDD, 0.33% VSS | run record Slice route with offset straps and padded cells |
| Static IR drop, top alone, 1.0 x | at most 2.0% | 2.99% VDD, 4.00% VSS on the routed top (sign-off's ir); 1.99% and 2.17% in the early estimate (miss) | run records Top first full pass; Early IR estimate |
| Static IR drop, flat, 1.25 x | at most 3% per rail | 1.60% VDD, 2.26% VSS, estimate with planned power on the placed top | run record Early IR estimate |
| SLVT share | at most 32% a level | slice 1.0% routed; top 14.3% on the global routes | slice sign-off run; run record Top first full pass |
| Slice cells | about 26,000 | 23,292 at synthesis, 8 ways | run record Slice first synthesis and the number of ways |
| Top cells | about 17,000 | 47,824 at synthesis (the buffer depths of the plan) | run records Top synthesis and placement, Top RTL for the routed slice's boundary |
| SRAMs | 35 | 35 | synthesis of both levels; `make check-bist-netlist` |
| Bench | every run passes | every run at both levels (16 items at the top, 15 at the slice) | `signoff run --only bench` |
| Mutants | 26 of 30, and 14 of 20 in control | slice 29 and 18, top 28 and 20 | run records Mutant survivors, Top RTL for the routed slice's boundary |
| Coverage | 90% of lines and branches | passes at both levels | `signoff run --only coverage` |
| Sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS, 27 checks, again on this pass's rebuild; top: first whole run on the routed GDS, SIGNOFF FAIL: 22 passed, structure, routing, ir, drc, lvs and electrical failed, slack open (miss) | run records Slice route with offset straps and padded cells; Top first full pass |

Timing figures rest on the platform's typical-only SRAM views, derated by 10%,
so they are estimates. The IR figures of the top rest on the plan's power, not
on a simulated power-virus run.

## What is closed and what is open

Closed: the specification, interface guide, integration notes and review table;
both Murphi models; the whole RTL at full size; the self-checking bench with its
reference model, which passes every run at both levels, prints both figures and
meets both mutant bars; coverage at both levels; constraints for the func,
shift and mbist modes; the slice from synthesis to routed GDS with its whole
sign-off run passing, and its hand-off views (LEF abstract with the top's M6
stripes open, Liberty one corner a session, netlist, SPEF, clock insertion
record); the project's own checks, each shown to fail on a broken input.

RTL freeze: the RTL is frozen at commit a766a60 ("Open the command buffer's
clock gates from registers and pins"). A later change needs a reason from a
report, a review finding or a failing test, given in its commit. The die is
376.5 x 239.2 um: four slices of 163.2 x 108.8 um, from the slice's 53%
starting utilization, around a vertical arm of 50 um and a horizontal arm of
20 um (specification, section Floorplan and clocking).

Open, with their figures in `signoff/pending` where sign-off has judged them:

- The top misses setup. On this pass it places at +0.6 ps (func, SS) and
  misses by 74.2 ps after its clock tree (TNS -14.9 ns) and by 130.7 ps on the
  global routes (TNS -36.6 ns). The worst paths all cross the spine, 150 to
  200 um from one end of an arm to the far side of the junction: the tracker's
  notice counts to the home port, the fan-out's flags to the core snoop
  buffers' clock gates, core 5's requests to the slices, and the slices' scan
  outputs to their ports (record Top first full pass). Grouping the clock
  gates within 50 um and a clock multiplexer at the centre did not move them
  (record Top spine arrangement and clock-gate grouping trials).
- The top's global route leaves 3,855 overflow after three congestion passes,
  nearly all horizontal over slices 1 and 3 beside the east arm. The fan-out
  and the tracker fill the vertical arm and spill into the east arm, and the
  recovery sequencer's set-line buses from the eight core ports run its whole
  length. Moving the recovery sequencer or opening the west arm made it worse or
  stopped placement (record Top spine arrangement and clock-gate grouping
  trials).
- The top's detailed route does not converge: its first iteration took 73
  minutes at eight threads and left 55,615 markers, its second 26,687. The flow
  stops it there (`TOP_ROUTE_ITERATIONS`, default 1), so that the pass reaches
  GDS and sign-off with the markers left in, and the detours cost another 80 ps
  of setup against the global routes (record Top first full pass).
- The top's sign-off run: 765 shorts in LVS, VDD to VSS among them,
  37 of 41 of the router's rule items and 18 of 21 DRC rule items failing,
  from the unconverged route; static IR drop 2.99% on VDD and 4.00% on VSS
  against the top's 2.0%, at the error-log SRAM; slew over its 320 ps limit at 390 pins at SS
  on the routed wires; 272 unread inputs not yet listed under `[[allow]]` (248
  of them reserved bits that the interface guide marks ignored), setup and
  hold as above; bench, gate-level simulation, equivalence, coverage, corners,
  macros, power, rtl and mutants pass (record Top first full pass).
- The top takes no threshold swaps on this pass: the swap search over its
  failing paths stopped twice with a segmentation fault in `get_property` on a
  path point's pin, not found yet (record Top first full pass).
- The top's router uses openings in the slices' M3 to M6 that the as-drawn
  abstract shows, beyond the reserved M6 stripes, where the specification
  gives it only M7 and those stripes. With only the stripes open, a trial's
  global route overflowed about 20,000 (record Top spine arrangement and
  clock-gate grouping trials).
- The project's own checks on the routed top: scan shift through all 20
  chains (29,418 flip-flops), the four-state simulation and memory BIST of all
  35 SRAMs pass on its final netlist; flat timing, boundary skew, flat IR and
  the final SLVT count had not finished by the end of this pass.
- Known weaknesses: a tracker bank picks ready entries round robin, so a ready
  owed Complete can wait behind up to 63 others of its bank (specification,
  section Tracker); five mutants survive that no function test can see (run
  record Mutant survivors); the BIST check counts an SRAM as exercised from its
  pins, not from the controller's compare; a command buffer's queue entry is
  written on every arrival and relies on the slice's credits to keep that entry
  free, which the bench checks through the data it delivers but no assertion
  states.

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
| `make model` | Both Murphi models (about 14 minutes); `make model-faults` shows a counterexample for each weakened rule |
| `make lint` | Verilator lint of the RTL |

`make ci` took 20 minutes from an empty build folder in a fresh clone of commit
e8a3002, on 15 cores shared with the top's clock-tree stage at four threads
(functional sign-off of the top 9 minutes and of the slice 5 minutes in one
lane, the slice's placement 11 minutes and the top's synthesis and early
sign-off 8 minutes in the other).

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
