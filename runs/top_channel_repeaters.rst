Top routed with home repeaters and the wider grid
=================================================

This run rebuilds the top from its floorplan with three changes since record
"Top routed on the derated slice views": one fixed repeater on each home wire
at the channel's middle (885271e), M8 and M9 straps of 2.0 um with each slice's
own M7 straps (65491b5), and the routed ECO stage (1cb0441), on the same slice
views and synthesis. It was run with make at 8 threads, the detailed route at
14, in a build folder that held the release run's slice, and signed off with
``signoff run --record``. It is not a clean-checkout ``make signoff`` run, and
the ECO stage did not finish (below).

Stages
------

========================  ==========================  ==========================
Stage                     Derated views (de15213)     This run
========================  ==========================  ==========================
placed, SS                +30.1 ps                    +19.0 ps
after the tree, SS        -37.4 ps                    -43.4 ps
global route, SS          -65.6 ps before repair,     -73.6 ps before repair,
                          +20.2 after setup repair,   +20.2 after setup repair,
                          -28.8 ps (1 endpoint)       -8.5 ps (TNS -14.5 ps)
                          after hold repair           after hold repair
hold at global route      +2.6 ps SS, +0.1 ps FF      +14.6 ps SS, +10.7 ps FF
hold buffers, tree and    8,399 + 166 + 4,472         8,413 + 35 + 4,313
mbist and global route
overflow                  0                           0
routed, before swaps      -34.4 ps (TNS -413.6 ps)    -16.7 ps (TNS -148.3 ps)
threshold swaps           250                         191
routed, after swaps       +5.0 ps                     +4.9 ps
routed hold               -1.0 ps SS, +3.9 ps FF      +8.3 ps SS, +3.2 ps FF
router markers            0                           0
cells, SLVT               69,339, 15.7%               68,789, 15.7%
stage times (s)           global route 1,737,         global route 2,182,
                          route 2,105                 route 2,304
========================  ==========================  ==========================

The global route's worst estimated home-wire slew is 187.6 ps at SS and 176.9
ps at FF, against 348 ps without the repeaters on the same estimate. Its eight
remaining slew misses on the estimates lie on the west half of the channel
(``wire18313`` to ``wire18318`` at 346 to 356 ps, ``input1858`` and
``input1868`` at 328 ps), on the reset and test wires that come in from the
west pins over 164 um.

The hold ECO stage
------------------

The stage listed 27 endpoints below its 8 ps margin, 26 at FF, and put a
BUFx2 before each. Its first detailed route stopped on DRT-1231 at
``u_home_port/u_output/entry0[9]$_DFF_P_/SE``, an untouched net, and the retry
in the stage dropped that net's wires and routed again. The second attempt
ended its 64 iterations with 15 markers among the north core ports (x 191 to
208 um, y 210 to 220 um): shorts and end-of-line spacing on M2 to M4 between
two of the new cells' nets, three ``set_line_line`` bits and their neighbours.
The stage stopped, as it must (FLW-0043).

So that the other changes could be judged, ``6_eco.odb`` was written by hand
from the routed database with the 191 swaps alone, as the final stage applied
them before the ECO stage existed, and the final stage, GDS and sign-off ran
on it. The database of this record therefore has no hold delay cells.

The stage now also retries on markers that the router's iterations leave: it
drops the wires of every net that a marker names and routes again, at most
twice. On a copy of this run's routed database, at 8 threads with the
DRT-1231 net named up front (``TOP_ECO_REROUTE_NETS=net9581``), the same 27
cells routed to 0 markers without that retry (1,203 s, 25.0 GB), so the retry
itself has not yet run. The stage's checks on that copy:

======  ======  ==============  ==============  ===========  ==========
Mode    Corner  Setup before    Setup after     Hold before  Hold after
======  ======  ==============  ==============  ===========  ==========
func    SS      +4.9            +4.9            +8.3         +8.3
func    FF      +173.4          +173.4          +3.2         +8.0
shift   SS      +647.9          +647.9          +8.6         +8.6
shift   FF      +1,074.9        +1,074.8        +3.2         +8.0
mbist   SS      +4.9            +4.9            +8.3         +8.3
mbist   FF      +196.2          +196.2          +3.2         +8.0
======  ======  ==============  ==============  ===========  ==========

That database was not signed off.

The final stage's fill also failed at first: ``filler_placement`` keeps out of
placement blockages, so the repeater island's gaps were left open, and
sign-off's lvs check failed on four n-wells that reached no tap at x 317.3 um.
The final stage now removes the blockages before the fill, and the sign-off
below ran on that database.

Sign-off
--------

``signoff run signoff/snoop_filter.toml --record`` on this database:

- slack: setup and hold met in every mode and corner (setup +4.9 ps at SS,
  hold +8.3 ps at SS and +3.2 ps at FF). The check's one failure is the
  pending row for the top's slack, under which nothing fails any more.
- electrical: one pin over the slew limit, at SS in every mode,
  ``wire18318/A`` at 334.2 ps, on a west channel wire. TT and FF pass, and no
  home wire misses (release figures: 45, 33 and 48 pins).
- ir: met; the one failure is the pending row, under which nothing fails.
- lvs and every other check pass.

Own checks
----------

Flat timing passes in every mode at both corners::

  flat func slow: setup WNS 4.9 ps, TNS 0.0 ps; hold WNS 16.7 ps, TNS 0.0 ps
  flat func slow: across the boundary: setup 15.3 ps into the slices, 22.7 ps out; hold 117.1 ps into, 17.3 ps out
  flat func fast: setup WNS 164.9 ps, TNS 0.0 ps; hold WNS 3.2 ps, TNS 0.0 ps
  PASS flat timing within the pending -0 ps setup and -0 ps hold

The boundary skew check passes at SS and fails at FF::

  PASS boundary skew slow: worst pair 50.8 ps (u_slice1/u_update/cmd_set[0]$_DFF_P_/CLK -> u_snoop_fanout/g_slice[1].u_buffer/g_entry[1].stored[81]$_DFF_P_/CLK), bound 51.9 ps
  FAIL boundary skew fast: worst pair 45.3 ps (u_core7/u_request/out_data[11]$_DFF_P_/CLK -> u_slice2/u_queue/arrival_set[7]$_DFF_P_/CLK), bound 11.1 ps

The SS bound moved from 27.1 to 51.9 ps because it is taken from the
boundary registers' fastest clock-to-output and largest hold time, which the
tree's hold buffers change.

West end, judged at global route
--------------------------------

The remaining slew miss lies on the west half of the channel, where the reset
and test pins stand 164 um from the arm with their port buffers in the arm.
The flow now treats that end as the east one (b469380): the port buffers of
``rst_n``, ``test_mode``, ``test_scan_en``, ``test_mbist_*`` and the scan
inputs and outputs are BUFx6f (inputs) and BUFx4f (outputs) fixed on 8 rows
8.1 um wide at the west edge, and each wire has a repeater on an island at
the middle of the west half (x 81.6 to 89.7 um). ``clk`` and ``test_clk`` keep
no buffer of their own. The scan chains' port buffers appear only at
stitching, so the west end is placed in the placement stage. The clock tree's
repair put a buffer on the ``clk`` wire in the bare channel, 57 um from the
arm, so the tree's legalization now reaches as far as the placement's.

A run of that flow from the floorplan to the global route (6 threads, in a
separate build folder), against this record's global route, both read by the
same script on the global-route estimates:

=================================  ===================  ===================
Figure                             This record          West end added
=================================  ===================  ===================
slew misses, SS / TT / FF          8 / 6 / 2            0 / 0 / 0
worst west wire, SS / TT / FF      355.5 / 333.1 /      171.4 / 153.2 /
                                   326.0 ps             148.4 ps
worst home wire, SS / TT / FF      187.6 / 177.8 /      167.8 / 151.6 /
                                   176.9 ps             147.5 ps
setup at SS after hold repair      -8.5 ps              +16.4 ps
hold at SS / FF                    +14.6 / +10.7 ps     +12.4 / +10.5 ps
overflow                           0                    0
=================================  ===================  ===================

It was not routed in detail, so the routed slew of the west wires is not yet
shown.

IR drop
-------

Sign-off's ir check reads 1.27% on VDD at slice 3's supply pin (321.4, 56.6
um) and 1.32% on VSS at the error-log SRAM, against 2.0%, where the derated
views' top read 2.47% and 2.45% at the slices' supply pins. The own solver
had predicted 1.27% and 1.32% on that top's cells with the new grid. Most of
the gain at the slices' pins comes from the M7 pair over each slice's centre
line, since sign-off and the solver draw a slice's whole current from its M6
supply straps at that line; the wider M8 and M9 alone gave 2.26% and 2.23% by
the solver. The flat solve, which spreads each slice's current over its own
grid, reads 1.44% on VDD and 1.68% on VSS at 1.25 times (``make
check-ir-flat``), against 1.68% and 1.97% before.

Further own checks on this run: scan shift through all 20 chains of the top
and 4 of the slice, the four-state simulation, memory BIST of all 35 SRAMs,
the SLVT share (15.7%), the slice's utilization and the M3/M4 wire check pass.
