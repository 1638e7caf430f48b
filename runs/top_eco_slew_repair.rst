Top with the slew repair in the ECO stage and its pins drawn on metal
=====================================================================

This run takes the routed top of record "Top routed with the west island and
the ECO routed in full" through the ECO stage again with the slew and
capacitance repair on the routed extraction (commit 5c4a4d4), then the final
stage and the GDS with the top-level pins drawn on their drawing layers
(commit 3eb8c40). Everything before the ECO stage (floorplan to detailed
route) is that record's database, unchanged. It was run with ``make
top-final`` at 8 threads and the ECO stage's route at 14, in the build folder
that holds release 1.0's slice. It is not a clean-checkout ``make signoff``
run. Its layout picture is ``runs/snoop_filter_eco_slew.png``, drawn by
``flow/snoop_filter/route_image.tcl`` from this run's final database.

ECO stage
---------

====================================  ===========================  ===========================
Figure                                Previous ECO (9f065cf)       This run (5c4a4d4)
====================================  ===========================  ===========================
routed, before / after 232 swaps, SS  -11.7 / +5.1 ps              the same database
slew repair on the routed extraction  none                         70 buffers (81 slew misses
                                                                   at the 25% margin)
hold delay cells                      26                           26
full detailed route                   1,880 s, 27.7 GB, 0 markers  2,343 s, 29.8 GB, 0 markers
setup after the route, SS             -3.1 ps                      +3.5 ps
swaps after the route                 11                           6
setup at the stage's check, SS        +7.6 ps                      +8.5 ps
hold, func, SS / FF                   +1.9 / +6.5 ps               +2.3 / +7.1 ps
hold, shift, SS / FF                  +13.5 / +6.5 ps              +14.4 / +7.4 ps
cells, SLVT                           69,482, 15.6%                69,552, 15.6%
====================================  ===========================  ===========================

The figures of this run repeat those of the trial on a copy that the previous
record gives, as they should at the same thread counts. The stage's check
lists 6 endpoints (func and mbist) and 4 (shift) below its 8 ps hold margin
at SS or FF, all with positive slack; it adds no cell after the route.

Sign-off
--------

``signoff run signoff/snoop_filter.toml --record`` (8 threads) on this
database: SIGNOFF FAIL with 28 checks passing. The one failure was
electrical, and only because nothing failed under its pending row any more
("nothing fails under the pending row snoop_filter:electrical: remove the
row"): no pin misses the slew, capacitance or fanout limit at SS, TT or FF in
any mode, where the previous ECO left 28/28/36 scan inputs on the tracker's
scan enable net over 320 ps. The row was removed, together with the wire
check's row below, and ``signoff run --only electrical`` (its own --out)
then passed 19 of 19 items.

- slack: setup +8.5 ps at SS, hold +7.4 ps, every mode and corner.
- drc, lvs, routing (no router marker), ir, clocks, sdc, gatesim, equiv,
  bench, coverage, mutants and every other check pass.
- Figures written by ``--record``: 50,986 synthesis cells, 9,842 um2 of cell
  area, 556,020 um of wire, 171.35 mW, 72,489 timed endpoints.

Then, with both rows removed and the figures committed, the full run
``signoff run signoff/snoop_filter.toml -j 8`` (its own --out, its last check ending at 2,537 s):
**SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna,
rebuilt, faults** (record compared, lock passing). Its items:

- slack: setup +8.5 ps at SS in func and mbist (``u_core3/request_offered``
  into ``u_slice0/req_line[38]``); hold +14.4 ps (func) and +12.9 ps (shift)
  at SS, +7.4 ps at FF in every mode.
- electrical: no pin over; worst slew 299.4 ps at SS, 300.1 ps at TT and
  315.0 ps at FF (a scan enable pin in the fan-out's slice-1 buffer), against
  320 ps; worst capacitance 15.0 of 23.0 fF.
- clocks: worst clock transition 46.8 ps at TT (limit 60); port-register skew
  21.3 ps at SS against 45.5 ps.
- ir: 1.27% on VDD at slice 3's supply pins and 1.32% on VSS at the error-log
  SRAM, against 2.0%.
- drc passes on 189 of the die's 943 windows (165,352 markers in the 18 rules
  that stock blocks break too, not judged); lvs, routing, gatesim, equiv,
  bench, coverage, mutants and every other check pass.

This is a sign-off of a build folder, not the release: the database comes
from the earlier rebuild of the top, and release 1.1 (a clean-checkout
``make signoff``) is still to run.

Own checks
----------

On this database (``make -k -j3`` of the routed own checks and the views):

- The wire check passes: ``PASS drc wires: 0 markers on M3 and M4`` (6
  markers of M4.W.5 at three west pins before the pins were drawn on metal).
  The GDS step reports ``2017 top-level pin shapes drawn on their drawing
  layers``.
- Flat timing passes in every mode at both corners::

    func slow: flat setup WNS 6.4 ps, hold 10.5 ps; views 8.5 / 14.4 ps
    func fast: flat setup WNS 192.9 ps, hold 6.4 ps; views 189.5 / 7.4 ps

  At SS the views read setup 2.1 ps better than the flat top (into the
  slices, the same 2.1 ps), so the views are optimistic there by that much.
- Scan shift (20 chains of the top, 4 of the slice), the four-state
  simulation, memory BIST of all 35 SRAMs, the SLVT share (slice 1.0%, top
  15.6%) and the slice's utilization pass. The views of both levels were
  written and read back.
- Boundary skew fails at both corners, unchanged in cause::

    FAIL boundary skew slow: worst pair 57.9 ps (u_slice0/u_update/cmd_set[0] -> u_snoop_fanout/g_slice[0].u_buffer/second[81]), bound 30.7 ps
    FAIL boundary skew fast: worst pair 34.8 ps (u_core4/u_request/out_data[46] -> u_slice2/u_queue/arrival_set[7]), bound 10.7 ps

- Flat IR (``make check-ir-flat``, after sign-off, from its power tables)
  passes: 1.46% VDD at a clock gate's delay buffer in core 3's snoop
  register and 1.68% VSS at the error-log SRAM, at 1.25 times the
  power-virus power, against 3%. ``make ir-table`` on this database: top
  alone 1.28% VDD (at slice 3's supply pins; sign-off reads 1.27%) and 1.32%
  VSS after the SRAM grids, 2.02% and 1.83% before; flat at 1.25 times 1.46%
  and 1.68% after, 2.55% and 2.32% before; the slice's rows are unchanged
  (0.36% and 0.33%). The specification's table keeps the figures of the run
  that it names, within 0.02 points of these.

Where the boundary pairs stand
------------------------------

The check's pair list at FF on this database, taken apart by direction and
unit (arrivals in ps from the top's clock source, mean of early and late):

- Into the slices, the top's 559 launch registers stand at 307.9 to
  336.5 ps, and the slices' 2,000 capture registers at 311.5 to 342.5 ps.
  The core ports' request registers sit in one gated group a core, each
  within 2 ps, but the groups differ: core 4's at 308.6 ps, cores 7, 2, 1
  and 6 at 317 to 319 ps, cores 3, 5 and 0 at 320 to 321 ps.
- Out of the slices, the slices' 480 launch registers stand at 303.8 to
  341.8 ps, and the top's capture registers mostly at 315 to 330 ps.
- At SS the worst pairs run from the slice's command registers (the earliest
  slice registers, behind the command gate) into the fan-out's buffers, whose
  3,108 registers spread from 416 to 551 ps.

With the slice's port registers level at the slice's mean insertion and 7 ps
apart at FF, the bound of 10.7 ps leaves the top's launch registers a window
at or after about 7 ps before that level, and its capture registers one at or
before about 7 ps after it. Core 4's request group stands about 11 ps before
its window, and cores 7, 2, 1 and 6 within about 2 ps of it; so the top's
side needs its boundary gates trimmed at both corners as well as the slice's
branch (record "Slice port registers on a clock branch of their own").

On this top's ``5_cts.odb``, with the wires estimated from the placement,
the check reads 35.3 ps at FF (bound 13.6 ps) on the same pair as routed, so
the FF side can be judged at the tree stage. At SS its bound is larger there
(39.5 ps, since the bound takes the boundary registers' hold times, which the
later hold buffers change), and it passes at 38.9 ps; the routed SS figure
cannot be read from the tree stage.
