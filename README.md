# Catfish-SF

Catfish-SF is the inclusive snoop filter of an 8-core server cluster. It tracks
every line held in the cores' private 64 KB data caches, sends the snoops that
keep them coherent, protects its 8,192 entries with a SEC-DED code, and recovers
from an uncorrectable entry by invalidating its set in every core and marking
dirty recalls poisoned. It is built in ASAP7 at 1.1 GHz as four identical
hardened slices (`sf_slice`) around a shared top (`snoop_filter`) that holds the
core ports, the crossbar, the snoop fan-out, a 128-entry tracker, the recovery
sequencer, the home port and the configuration with its error log.

![placed top with its four slices](runs/snoop_filter_place.png)

The design is **not signed off**. This is the trial netlist: RTL, testbench,
protocol models, constraints by mode, and both levels taken through placement.
Routing, GDS and a whole sign-off run follow.

## Targets and measured results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Fabric clock, SS corner | 909 ps, 27 ps setup uncertainty, 5% OCV | slice: +13.4 ps placed, +5.5 ps at global route; top: -166.2 ps placed (miss) | run records Slice placement and Top synthesis and placement |
| Throughput | 2.0 requests a cycle | 2.000 | bench run workload |
| Idle latency, request port to snoop port | at most 11 cycles | 9 edges, worse slot phase | bench run latency |
| Core and home port budgets | 410 ps and 360 ps | in the SDC; early sign-off of the constraints passes | `signoff run --early`, both levels |
| SLVT share | at most 32% a level | slice 0.7%, top 16.8% of placed cells | `make slvt` on the placed databases |
| Static IR drop, flat, 1.25 x power virus | at most 3% per rail | not measured yet | none |
| Slice cells | about 26,000 | 23,292 at synthesis, 8 ways | run record Slice first synthesis and the number of ways |
| Top cells | about 17,000 | 50,490 at synthesis | run record Top synthesis and placement |
| SRAMs | 35 | 35 | synthesis of both levels |
| Bench | every run passes | 12 of 12 | `signoff run --only bench`, both levels |
| Mutants | 26 of 30, and 14 of 20 in control | top 24 and 17, slice 22 and 15 (miss) | run record Bench: release of a set at the port |
| Coverage | 90% of lines and branches | not run | none |
| Sign-off | SIGNOFF PASS at every level | not run | none |

Timing figures at placement rest on the platform's typical-only SRAM views,
derated by 10%, and on estimated wires, so they are estimates.

## What is closed and what is open

Closed in this trial: the specification, interface guide, integration notes
and review table; both Murphi models with a counterexample for each weakened
rule; the whole RTL at full size; the self-checking bench with its reference
model, which passes every run and prints both figures; constraints for the func,
shift and mbist modes at both levels; the slice through detailed placement with
its floorplan checks, and through clock tree and global route; the top through
detailed placement on its cross-shaped spine.

Open, with their figures above and in `signoff/pending`:

- The top misses the placed timing goal by 166 ps. Its worst paths run from a
  slice's command-buffer offer into the tracker and every core's arbiter, and
  through the tracker's retirement pick; the fix is RTL pipelining.
- The top's own logic is three times the plan's 17,000 cells, because of the
  buffer depths that the plan sets (run record Top synthesis and placement).
- The bench catches 24 and 22 of 30 mutants at the two levels, against 26.
- Routing, GDS, views from the routed slice, IR drop at every level and flat,
  coverage, gate-level simulation, scan shift simulation and a whole sign-off
  run have not been run.

## Building and testing

The project needs these tools on the PATH: `signoff` (the sign-off command,
which judges every level), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and rumur for the
protocol models. The ASAP7 platform of OpenROAD-flow-scripts provides the cells
and the SRAM macros.

| Command | What it does |
| --- | --- |
| `make ci` | The test command that `.ci/run` calls: RTL lint, functional sign-off with mutants at both levels, the slice from synthesis through placement with its checks and early sign-off, and the top's early sign-off |
| `make model` | Both Murphi models (about 14 minutes); `make model-faults` shows a counterexample for each weakened rule |
| `make slice` | The slice from synthesis through detailed placement |
| `make top` | The top through detailed placement |
| `make lint` | Verilator lint of the RTL |
| `make slvt` | SLVT share of both placed levels; `make slvt-fault` shows that it fails below the share |

`make ci` took 41 minutes from an empty build folder on 15 shared cores, above
the 20 minutes aimed at, most of it in the two mutant runs (13 and 6 minutes) and
the slice's placement (9 minutes). `build/` is where every result goes; link it to a folder outside the checkout if
you want results to survive a fresh checkout.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | Behavioural models of the three SRAM macros |
| `tb/`, `tests/cases/` | Self-checking testbench, reference model, directed cases |
| `model/` | Murphi models of the protocol and the slice pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | Synthesis settings and the flow's own Tcl stages |
| `signoff/` | Sign-off configurations and the specification's locked limits |
| `designs/` | Design descriptions for the sign-off command |
| `doc/` | Specification, interface guide, integration notes, review table |
| `runs/` | Run table, run records and layout pictures |
