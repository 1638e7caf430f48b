Slice port registers on a clock branch of their own, trial at the tree stage
=============================================================================

The boundary skew check fails at FF on the routed top (45.3 ps against
11.1 ps), and record "Top clock trunk, trial at the tree stage" traced the
cause to the slice's own port registers, which stand too far apart below the
slice's ``clk`` pin for any level of the top's boundary registers to meet
them. This trial gives the port registers a branch of their own in the
slice's clock tree stage (``flow/sf_slice/cts.tcl``). It is a trial at the
tree stage on the placement estimate. It was not routed and not signed off,
and global route was not run on it. It is not in the flow: its scripts are
the patch beside this record, against commit e07db39, which also holds the
fix of the slice's threshold-swap margin (``flow/common/eco_vt.tcl`` passed
the margin through ``sta::time_ui_sta`` before ``find_timing_paths``
converted it again, so that 5 ps acted as about 0 ps; with a 30 ps margin on
the flow's ``5_1_cts.odb`` the fixed call returns 27 paths and the old one
none). Both are to go in with the slice's next rebuild, together with the
top's trunk, since either changes every later result.

Cause
-----

The port registers are found from the netlist's structure
(``slice_port_registers`` in ``flow/sf_slice/port_clock.tcl``): every
flip-flop that an input pin reaches through logic, and every flip-flop that
reaches an output pin, with every arc traced. The scan enable is left out.
There are 622 of them. 147 hang directly on the clock, and 475 sit behind 12
clock gates: the eight request queue entry gates (45 registers each), the
command gate (94), the error report gate (19) and two PLRU set gates that
hold a scan chain's first and last register. No input pin reaches a clock
gate's enable.

On the flow's tree (``scripts/slice_port_clock.tcl`` on the current
``5_cts.odb``, placement estimate) the spread comes from three sources:

- The command and report registers sit behind their gates 8 levels down, at
  282.6 to 286.8 ps at SS, 25 ps ahead of the mean of every register
  (307.7 ps).
- The free port registers hang on 11-level leaves of the register tree at
  316.4 to 335.6 ps, up to 28 ps behind the mean. Some stand far from the
  pin (``mbist_done`` and ``mbist_fail`` 135 um, ``cmd_valid`` 92 um).
- The queue entries sit between them at 307.6 to 313.0 ps.

The routed slice, measured the same way on ``6_final.odb`` with its own
extractions (``views/sf_slice_SS.spef`` and ``_FF.spef``), shows the same
pattern: 263.9 to 313.4 ps at SS (49.6 ps) and 154.2 to 185.3 ps at FF
(31.1 ps), with the command registers at 154.2 to 161.7 ps at FF against a
mean of 175.3 ps for the input registers.

What was built
--------------

- The free port registers are taken off the clock net while the register
  tree is built. The port gates stay on, so that the tree builder gives each
  its usual subtree. A second run of the tree builder in the same session
  stops in its characterization (CTS-0065, or exits without a message once
  the wire unit is reset), so every subtree comes from the one run.
- A chain of ``BUFx16f`` LVT buffers starts at the ``clk`` pin, placed by
  query in rows just inside the east edge, and is cut after its last stage in
  use (10 stages here). Each branch has a feed beside the chain: one for each
  port gate, and one for each of 14 groups of the free registers. The groups
  are found by place (seeded at the farthest registers, then k-means), and
  each hangs on a leaf buffer at its centre.
- The port gates are made LVT (``ICGx1_ASAP7_75t_L``). With the RVT gate a
  gated branch stood 7 ps late at SS and 5 ps early at FF against the free
  branches.
- Each feed's stage and cell (BUFx4 to BUFx16f, in LVT, RVT or SLVT) is
  chosen from its measured offset at both corners, in five passes. The gates
  are aimed at the mean of every register, and the free groups at the mean
  that the gated port registers are expected at.

The stage's own lines on the trial::

  port registers: 622, 147 free and the rest behind 12 clock gates, which clock 487 registers
  port clock tree slow: 622 port registers at 312.7 / 317.1 / 322.5 ps, spread 9.7 ps; every register 312.4 ps mean
  port clock tree fast: 622 port registers at 179.3 / 183.3 / 186.4 ps, spread 7.1 ps; every register 182.1 ps mean
  slack repaired func slow: setup 11.8 ps (total 0.0), hold 26.4 ps (total 0.0)
  slack repaired func fast: setup 264.0 ps (total 0.0), hold 9.7 ps (total 0.0)

Figures
-------

Both runs start from the same ``4_place.odb`` at 4 threads. The flow's tree
is ``cts.tcl`` and ``cts_shift.tcl`` at commit e07db39 (run "base"). The trial
is the same stages with this change (run "trial"). Arrivals are in ps below
the ``clk`` pin, as least, mean and most, taken midway between early and late
as the boundary check takes them.

=====================================  ========================  ========================
Figure                                 Flow's tree (base)        Trial
=====================================  ========================  ========================
port registers, SS                     282.6 / 309.1 / 335.6     312.7 / 317.1 / 322.5
port-register spread, SS (max 10)      53.1                      9.7, met
port registers, FF                     163.4 / 181.0 / 197.2     179.3 / 183.3 / 186.4
port-register spread, FF (max 6)       33.8                      7.1, missed by 1.1
inputs against outputs, mean FF        183.9 / 169.2             182.9 / 184.9
mean of every register, SS / FF        307.7 / 179.8             312.4 / 182.1
setup after repair, SS / FF            +11.7 / +254.6            +11.8 / +264.0
hold after repair, SS / FF (func)      +29.9 / +10.6             +26.4 / +9.7
hold after shift repair, FF            +15.0                     +15.0
hold buffers, func + shift             6,690 + 71                6,034 + 13
clock buffers (dummy loads apart)      1,298                     1,326
cell area                              10,124 um2                10,077 um2
stage time, cts + cts_shift            149 + 27 s                306 + 28 s
=====================================  ========================  ========================

The base figures for the port registers come from the current build's
``5_cts.odb``, made by the same flow on the same placement. The level stands
4.7 ps (SS) and 1.2 ps (FF) behind the mean of every register, which is the
insertion that the slice records for the top, so the top's boundary
registers are balanced to within that of the port registers.

What failed or was not checked
------------------------------

- The spread at FF is 7.1 ps against 6. The command gate's subtree alone
  spans 4.6 ps at FF, and a queue gate's up to 4 ps, since these subtrees come
  from the tree builder and cannot be rebuilt in the same session. The
  queue entry 2 branch sits lowest (179.3 to 181.6 ps at FF).
- The expected level of a feed moved by up to 7 ps between passes on the
  first runs, as choices changed the stages' loads. Five passes settled it,
  but the last pass's prediction was not checked against a further pass.
- The trial was not routed, and global route, extraction, the boundary check
  on the top, the views and the signoff checks were not run on it.
- Moving the port gates changes their threshold (RVT to LVT), which keeps the
  function but changes the netlist's cell list. Equivalence and the scan
  checks were not run.
- Clock slew and the clock transition of the small RVT feeds on long wires
  (the farthest group is 130 um from the pin) were not checked.

Routed trial
------------

The patch, renewed against commit 3eb8c40, was then run through the slice's
whole flow in a separate worktree and build folder: the tree stage, global
route, detailed route, the ECO and final stages, the views and a full
``signoff run`` of ``sf_slice``. The first attempt failed at sign-off in
gatesim, equivalence, rtl, structure, crossings and power: the chain's
buffers had been given nets of their own names, and Yosys stopped on
``Cannot add cell port_clock_chain_1``; 50 nets also had no parasitics. The
nets are now named ``NAME_net`` (the renewed patch). The figures below are
the second attempt's. Arrivals are measured as above, with
``scripts/slice_port_clock.tcl`` on ``6_final.odb`` and the slice's own SS
and FF extractions.

=====================================  ========================  ========================
Figure                                 Flow (release 1.0)        Trial, routed
=====================================  ========================  ========================
port registers, SS                     263.9 .. 313.4            280.8 .. 310.1
port-register spread, SS               49.6                      29.3
port registers, FF                     154.2 .. 185.3            163.7 .. 182.9
port-register spread, FF               31.1                      19.2
setup at the final stage, SS           +23.2                     +9.8
hold at the final stage, FF            +5.1                      -0.6 (2 endpoints)
=====================================  ========================  ========================

The routed spread is three times the tree stage's. The far free groups come
early: the group 135 um from the pin (``leaf_12``, the BIST done and fail
registers) at 280.8 ps at SS and 163.7 ps at FF, and the groups at 92 um
(``leaf_13``) and 75 um (``leaf_22``) next. Their feeds were chosen on the
placement estimate, which puts more delay on the long feed wires than the
routed extraction does, so their choice was too slow by 15 to 20 ps. The
gated groups, on short feeds, stayed within 172.9 to 182.9 ps at FF.

The slice's sign-off on the trial was SIGNOFF FAIL, with every other check
passing:

- electrical: 32, 32 and 39 pins over the slew limit at SS, TT and FF, worst
  344, 344 and 360 ps, all on one 101-load PLRU net (``u_plru/net1873``,
  driven by the placement buffer ``place1873``, a BUFx10); the flow's slice
  has no such miss. Not traced further.
- slack: hold -0.57 ps at FF on two endpoints, the way 5 SRAM's write data
  (``wd_in[40]``); 21 threshold swaps with the fixed margin.
- ir: 0.507% on VDD at ``port_clock_feed_2`` and 0.587% on VSS at
  ``port_clock_chain_1``, against 0.4%: the chain's ten BUFx16f stand
  together at the east edge beside the ``clk`` pin.

The views written from it give an insertion of 260.9 ps at SS and 161.3 ps
at FF (mean of every register). On the top, the tree stage (``cts.tcl`` and
the BIST tree on the build's ``4_place.odb``) was run again with these views
and judged by ``make check-boundary`` on the tree's database with estimated
parasitics:

=====================================  ========================  ========================
Boundary skew at the top's tree stage  release 1.0's views       trial's views
=====================================  ========================  ========================
SS, worst against bound                38.9 / 39.5, pass         29.9 / 39.7, pass
FF, worst against bound                35.3 / 13.6, fail         29.7 / 13.7, fail
top setup after the tree, SS           -55.3                     -54.3
=====================================  ========================  ========================

At FF the worst pairs are the top's core ports' request registers into the
slices' queues: the core 4 request group launches at 325.5 ps, the other
cores' at 330 to 333 ps, and the slices capture at 343.0 to 355.6 ps;
27,248 pairs into the slices stand over the bound and none out of them.

The branch is therefore not put into the flow. What it still needs: the
feeds chosen on the global route's parasitics (or on the extraction of a
routed copy) rather than the placement estimate; the chain's buffers spread
along the east edge, away from each other and from the ``clk`` pin's own
buffers; the PLRU net's slew found and repaired; and, at the top, the
boundary registers' gates trimmed one by one at both corners (the core 4
request group first), judged by the boundary check at the tree stage and
then routed.
