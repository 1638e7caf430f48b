Top routed with the west island and the ECO routed in full
==========================================================

This run rebuilds the top from its floorplan with the west end's port buffers
at its pins and the west repeater island (b469380), which record "Top routed
with home repeaters and the wider grid" had judged at global route only, and
carries the routed ECO stage through to the final database for the first
time. It was run with make at 8 threads and the detailed routes at 14, in a
build folder that held the release run's slice, and signed off with
``signoff run --record``. It is not a clean-checkout ``make signoff`` run.

Stages
------

====================================  ==========================  ==========================
Stage                                 Home repeaters (c71d1b0)    This run
====================================  ==========================  ==========================
after the tree, SS                    -43.4 ps                    -55.3 ps
global route, SS, after repair        -8.5 ps                     +16.4 ps
hold at global route, SS / FF         +14.6 / +10.7 ps            +12.4 / +10.5 ps
slew misses on the estimates          8 / 6 / 2                   0 / 0 / 0
(SS / TT / FF)
overflow                              0                           0
detailed route                        2,304 s, 0 markers          1,776 s, 0 markers,
                                                                  555,775 um
routed, before swaps                  -16.7 ps (TNS -148.3 ps)    -11.7 ps (TNS -170.3 ps)
threshold swaps on the route          191                         232
routed, after swaps                   +4.9 ps                     +5.1 ps
routed hold before the ECO, SS / FF   +8.3 / +3.2 ps              +1.0 / +4.7 ps
hold delay cells                      none (stage stopped)        26
ECO route                             stopped on 15 markers       full route, 1,880 s,
                                                                  27.7 GB, 0 markers
setup after the ECO route             (not run)                   -3.1 ps, +7.6 ps after
                                                                  11 more swaps
hold after the ECO, SS / FF           (not run)                   +1.9 / +6.5 ps
cells, SLVT                           68,789, 15.7%               69,482, 15.6%
====================================  ==========================  ==========================

The ECO route
-------------

The stage put a BUFx2 before each of the 26 endpoints below its 8 ps hold
margin at SS or FF: 14 in the recovery sequencer, 6 in cores 2 and 4's snoop
registers, 3 at tracker inputs and 3 home input registers (12 scan inputs,
13 data inputs and one tracker SRAM write-data pin). Every one already met
hold; the worst were 1.0 ps at SS at a home input register and 4.7 ps at FF. Routed incrementally around
the wires left in place, as the stage did until now, the changed nets did not
close:

- The first attempt stopped on DRT-1231 at
  ``u_home_port/u_input/tail[32]$_DFF_P_/SE``, a net it had not touched; the
  stage's retry dropped that net's wires and went on.
- Its 64 iterations ended on 3 shorts on M2 and M3 (x 191.5 um, y 19.7 um,
  and x 226.2 to 226.7 um, y 8.0 to 10.0 um), among the scan inputs of core 4's
  and core 7's port registers and the recovery sequencer's stored lines. The
  marker retry, which drops the wires of both nets of each short, came back
  with the same 3 shorts twice.
- With two free sites kept on either side of each new cell and, on a marker
  retry, the wires of every net within 1 um of a short dropped as well (255
  nets), the route ended on 5 shorts, at the same places, three times over.

The shorts stood where they were with the new cells moved, so the cells'
placement was not their cause; the wires left in place around the changed
nets were. The stage now drops every signal and clock wire after the cells go
in and routes the whole top again in detail on its global routes, as the
route stage does (commit 9f065cf). That route ended with 0 markers. It moved
the worst setup path (``u_core3/departed_valid`` into slice 3's command
buffer) from +5.1 to -3.1 ps at SS, so the stage now searches for threshold
swaps again on the new extraction, which swapped 11 cells and gave +7.6 ps.
The stage's checks::

  slack eco_check func slow: setup 7.6 ps (total 0.0), hold 1.9 ps (total 0.0)
  slack eco_check func fast: setup 191.7 ps (total 0.0), hold 6.5 ps (total 0.0)
  slack eco_check shift slow: setup 497.1 ps (total 0.0), hold 13.5 ps (total 0.0)
  slack eco_check shift fast: setup 913.2 ps (total 0.0), hold 6.5 ps (total 0.0)

Hold at SS is +1.9 ps at ``u_home_port/u_input/tail[3]``, an endpoint that
was at 10 ps or more before the full route, so it took no delay cell. The
swap and check steps were run by hand, with the stage's own commands, on the
routed ECO database after the first check had stopped on the setup miss;
``make`` would run the same steps in the same order.

For the repair at global route, the flow keeps its layer settings with a
setup margin of 20 ps and leaves the rest to the threshold swaps on the
routed database: on this run the global route read +16.4 ps and the
extraction -11.7 ps, a gap of 28.1 ps (40 ps on release 1.0, record "Top
global-route estimate against the routed extraction"), which 232 swaps closed.

Sign-off
--------

``signoff run signoff/snoop_filter.toml --record`` on this database (8
threads, 3,629 s, most of it in drc): SIGNOFF FAIL, 27 checks passed.

- slack: setup and hold met in every mode and corner: setup +7.6 ps at SS,
  hold +9.2 ps (func) and +7.2 ps (shift) at SS and +6.5 ps at FF.
- ir: 1.27% on VDD at slice 3's supply pin and 1.32% on VSS at the
  error-log SRAM, against 2.0%.
- clocks: every item passes. The worst clock transition at TT is 45.0 ps
  (record "Top routed with home repeaters and the wider grid": 66.0 ps at 5
  pins of core 4's snoop register), so the check failed only on its pending
  row, which is removed.
- electrical: no west wire misses any more, at any corner. 28 pins at SS
  and TT and 36 at FF miss the 320 ps slew limit, every one at the far end
  of one scan enable net in tracker bank 0 (``net9473``, 76 scan inputs,
  driven by a BUFx24 over a box of 11 by 21 um), worst 349.4 ps at SS, 352.4
  ps at TT and 370.1 ps at FF at ``u_tracker/g_bank[0].u_bank/pending[486]``.
  The driver's own slew is 58 ps; the rest is the routed net's resistance
  (5.6 kohm in 196 segments, 15.6 fF). On the detailed route of the route
  stage the same net read 266 ps at SS, so it came from the ECO stage's full
  route.
- drc, lvs, routing, bench, mutants and every other check pass.

With the clocks row removed and the electrical row renewed, ``signoff run
--only clocks,electrical`` (its own --out) gives electrical OPEN on its row;
its clocks item had not finished when this record was written, and the full
run above had passed every clocks item.

Own checks
----------

On this database: scan shift through all 20 chains of the top and the 4 of
the slice, the four-state simulation, memory BIST of all 35 SRAMs, the SLVT
share (15.6%) and the slice's utilization pass. Flat timing passes in every
mode at both corners::

  flat func slow: setup WNS 8.5 ps, TNS 0.0 ps; hold WNS 8.3 ps, TNS 0.0 ps
  flat func slow: across the boundary: setup 8.5 ps into the slices, 10.1 ps out; hold 130.8 ps into, 18.5 ps out
  flat func fast: setup WNS 201.0 ps, TNS 0.0 ps; hold WNS 6.4 ps, TNS 0.0 ps
  flat func fast: across the boundary: setup 370.1 ps into the slices, 370.1 ps out; hold 39.2 ps into, 11.0 ps out

The boundary skew check fails at both corners::

  FAIL boundary skew slow: worst pair 58.6 ps (u_slice0/u_update/cmd_set[0]$_DFF_P_/CLK -> u_snoop_fanout/g_slice[0].u_buffer/first[81]$_DFFE_PP_/CLK), bound 30.5 ps
  FAIL boundary skew fast: worst pair 34.5 ps (u_core4/u_request/out_data[46]$_DFF_P_/CLK -> u_slice2/u_queue/arrival_set[7]$_DFF_P_/CLK), bound 10.8 ps

The SS bound fell from 51.9 to 30.5 ps, since it is taken from the boundary
registers' fastest clock-to-output and largest hold time, which the hold
buffers before them change; the FF pair fell from 45.3 to 34.5 ps. The cause
is unchanged (records "Top clock trunk, trial at the tree stage" and "Slice
port registers on a clock branch of their own").

The wire check (``make check-drc-wires``) fails for the first time::

  drc wires: M4.W.5 6 markers, first at edge: (0.025,111.792;0.025,111.816)
  FAIL drc wires: 6 markers on M3 and M4 of build/snoop_filter/6_final.gds

The three markers (two edges each) stand at the west pins ``test_scan_in[16]``
and two of its neighbours. Their port buffers now stand at the pins, so the
router leaves each pin at once through a V3 at x 0.045 um, and the M4 wire is
40 nm long, under the 44 nm that M4.W.5 asks. The pin's own 192 nm of M4 is
in the GDS only on the pin purpose (40/251), which the platform's layer map
gives every top-level pin, and not on the drawing layer (40/0) that the rule
reads. Sign-off's drc passes the same GDS. The fix is to draw each top-level
pin on its drawing layer as well when the GDS is streamed; it is not yet
made, and is listed in ``signoff/pending``.

Slew repair before the full route
---------------------------------

Since the full route can move a high-fanout net's slew by a third, the stage
now also repairs slew and capacitance on the routed extraction, with the test
enables free and a margin of 25% (240 ps), before the delay cells go in
(``repair_design`` on the extraction of the route stage; the new buffers are
legalized with the delay cells and routed with the rest). On a copy of this
run's routed database, with the stage's own commands at its thread counts
(the route at 14, 2,970 s, 29.8 GB):

=====================================  ==================  ==================
Figure                                 This run            With the repair
=====================================  ==================  ==================
slew repairs (buffers, resized)        none                70, 4
router markers                         0                   0
setup at SS before / after the swaps   -3.1 / +7.6 ps      +3.5 / +8.5 ps
swaps after the route                  11                  6
hold, func, SS / FF                    +1.9 / +6.5 ps      +2.3 / +7.1 ps
hold, shift, SS / FF                   +13.5 / +6.5 ps     +14.4 / +7.4 ps
slew, capacitance and fanout misses    28 / 28 / 36 pins   none at SS, TT or
(SS / TT / FF, flow's extraction)      (sign-off)          FF (flow's probe)
clock transition at TT                 45.0 ps             46.8 ps
=====================================  ==================  ==================

The repaired copy's electrical figures come from a timing session on the
stage's own extraction of the rerouted wires, in the functional mode at each
corner, not from sign-off, and that copy was not taken through the final
stage or signed off. The flow now carries the repair (commit 5c4a4d4),
so the next run from the floorplan or the release run shows it at sign-off.
