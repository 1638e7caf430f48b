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

The design is **not signed off**. The slice is routed and passes every check of
its whole sign-off run except IR drop. The top has run through placement and
its clock tree on the routed slice's views, where it missed timing and its
global route overflowed. With its RTL and fences changed for that, it now
places at -6.7 ps and misses by 150.5 ps after its clock tree; it has not been
routed.

## Targets and measured results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Fabric clock, slice, SS corner | 909 ps, 27 ps setup uncertainty, 5% OCV | routed: setup +6.9 ps, hold +4.7 ps (FF), every mode and corner | run record Slice routing and sign-off |
| Fabric clock, top, SS corner | the same | against the routed slice's views, current RTL and flow: -6.7 ps placed, -150.5 ps after the clock tree, hold +4.8 ps (FF) (miss; -305.3 ps before the fence and RTL fixes) | run records Top fences and congestion, Top level on the routed slice's views |
| Throughput | 2.0 requests a cycle | 2.000 | bench run workload |
| Idle latency, request port to snoop port | at most 11 cycles | 10 cycles, worse slot phase (9 before the fan-out registered every command) | bench run latency |
| Core and home port budgets | 410 ps and 360 ps | in the SDC; early sign-off of the constraints passes | `signoff run --early`, both levels |
| Static IR drop, slice, 1.0 x power virus | at most 0.4% | 0.65% VDD, 0.68% VSS (miss) | run record Slice routing and sign-off |
| Static IR drop, top alone, 1.0 x | at most 2.0% | 1.99% VDD, 2.17% VSS, estimate with planned power (miss) | run record Early IR estimate |
| Static IR drop, flat, 1.25 x | at most 3% per rail | 1.60% VDD, 2.26% VSS, estimate with planned power on the placed top | run record Early IR estimate |
| SLVT share | at most 32% a level | slice 1.1% routed; top 18.2% placed | `make check-slvt-final`; top placement timing report |
| Slice cells | about 26,000 | 23,292 at synthesis, 8 ways | run record Slice first synthesis and the number of ways |
| Top cells | about 17,000 | 47,824 at synthesis (the buffer depths of the plan) | run records Top synthesis and placement, Top RTL for the routed slice's boundary |
| SRAMs | 35 | 35 | synthesis of both levels; `make check-bist-netlist` |
| Bench | every run passes | 12 of 12 at both levels | `signoff run --only bench` |
| Mutants | 26 of 30, and 14 of 20 in control | slice 29 and 18, top 28 and 20 | run records Mutant survivors, Top RTL for the routed slice's boundary |
| Coverage | 90% of lines and branches | passes at both levels | `signoff run --only coverage` |
| Sign-off | SIGNOFF PASS at every level | slice: 26 checks pass, IR fails; top: not run | run record Slice routing and sign-off |

Timing figures rest on the platform's typical-only SRAM views, derated by 10%,
so they are estimates. The IR figures of the top rest on the plan's power, not
on a simulated power-virus run.

## What is closed and what is open

Closed: the specification, interface guide, integration notes and review table;
both Murphi models; the whole RTL at full size; the self-checking bench with its
reference model, which passes every run at both levels, prints both figures and
meets both mutant bars; coverage at both levels; constraints for the func,
shift and mbist modes; the slice from synthesis to routed GDS, its hand-off
views (LEF abstract with the top's M6 stripes open, Liberty one corner a
session, netlist, SPEF, clock insertion record) and its whole sign-off run
except IR; the project's own checks, each shown to fail on a broken input.

Open, with their figures in `signoff/pending` where sign-off has judged them:

- The top missed setup by 305 ps after its clock tree against the routed
  slice's views, and its global route overflowed by 48,504, nearly all
  horizontal. The causes were a slice's command outputs through the fan-out and
  a core's request through the crossbar (about 800 ps each), and flip-flops that
  the scan swap had dropped from their fences. The RTL now registers every
  command before the arbiters and the crossbar's take at the core ports, the
  swap keeps each flip-flop in its fence, and the west fence keeps the shared
  logic in the centre. The top now places at -6.7 ps (func, SS) and misses by
  150.5 ps after its clock tree, on clock-gate enables that the tree clocks
  early. A trial of the fence fixes cut the overflow after placement from 39,095
  to 10,692. Global and detailed routing of this placement have not run, so the
  top has had no whole sign-off run, no GDS and no flat IR or flat timing on a
  routed database.
- The top's own IR share is 2.17% on VSS at 1.0 times in the early estimate,
  against 2.0%, at the error-log SRAM.
- The slice's IR drop is 0.65% and 0.68% against 0.4%, in the channel between
  ways 2 and 3 (and 6 and 7), where the core M5 straps fall inside the SRAM
  halos. A trial with the straps offset reads 0.33% and 0.35% on a grid that has
  not been routed (run record Slice route time and IR drop, trial).
- A fresh detailed route of the slice takes about 4 h 45 min at four threads;
  cell padding and layer adjustments cut the first iteration from 68 to 51
  minutes in the same trial.
  The routed slice signed off here is the previous session's route with its
  eight scan port buffers and their nets renamed to the stitch stage's new
  names; `make slice-final` from the committed flow routes it anew.
- RTL freeze is not declared: the top's timing against the routed slice calls
  for RTL changes.
- Known weaknesses: a tracker bank picks ready entries round robin, so a ready
  owed Complete can wait behind up to 63 others of its bank (specification,
  section Tracker); five mutants survive that no function test can see (run
  record Mutant survivors); the BIST check counts an SRAM as exercised from its
  pins, not from the controller's compare.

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
| `make slice-final slice-views` | The slice to routed GDS and its hand-off views |
| `make top-place`, `make top-cts` | The top through detailed placement and its clock tree |
| `make top-ir` | Early IR estimate of the placed top, alone and flat, with the planned power |
| `make model` | Both Murphi models (about 14 minutes); `make model-faults` shows a counterexample for each weakened rule |
| `make lint` | Verilator lint of the RTL |

`make ci` took 16 minutes from an empty build folder in a fresh clone of commit
17d53a0, on 15 cores shared with another run (functional sign-off of the top 8
minutes and of the slice 5 minutes in one lane, the slice's placement 9 minutes
and the top's synthesis and early sign-off 7 minutes in the other).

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
