Top spine arrangement and clock-gate grouping trials
====================================================

These trials ran while the slice was being routed again from the committed flow,
so they use provisional slice views: the abstract of the placed slice with M1 to
M5 closed and M6 closed except in the reserved stripes, and timing views written
one corner a session from the slice's clock-tree database with placement
parasitics. Each trial ran in a copy of the checkout and a build folder of its
own, at two to four threads. Timing through the slices' pins is not comparable
with the routed slice's views; congestion and the clock tree are.

What crosses the east arm
-------------------------

On the committed floorplan (trial A), nets whose pins span a vertical line across
the horizontal arm, counted on the globally placed database:

=====================  ========  ========  ========
Line                   x=250 um  x=300 um  x=340 um
=====================  ========  ========  ========
All nets               1,058     753       288
Repeaters into the     221       338       0
recovery sequencer
Recovery sequencer     67        107       111
inside
Fan-out inside         274       35        0
=====================  ========  ========  ========

The recovery sequencer sits in the east fence, and its widest inputs, the eight
core ports' set-line buses (8 x 47 bits), come from the ends of the vertical
arm, so they run the length of the east arm with repeaters. The fan-out and the
tracker fill the vertical arm and spill into the east arm as far as the log
SRAM; the west arm is held almost empty by the west fence, which reaches to
within 30 um of the vertical arm and holds 38 um2 of cells.

A global route of each placed database with the flow's layers and derating,
three congestion passes, gave the overflow below. These abstracts close M1 to
M5 and leave only the reserved M6 stripes open, as the specification has it. The
routed slice's own abstract, written as drawn, leaves 23% of M3, 24% of M4, 39%
of M5 and 62% of M6 open over the slice (measured from its obstructions), and the
top's global routes on it overflowed about a tenth as much (2,358 to 4,393, record
"Top route and sign-off"). So the top's router also uses openings in the slices'
M3 to M6 beyond the reserved stripes.

==========================================  ===========  ============  ==================
Trial                                       Placement    Overflow      Where
==========================================  ===========  ============  ==================
A: committed floorplan                      met          20,385        east of the
                                                                       vertical arm, x =
                                                                       200 to 340 um
B: recovery fenced at the east arm's        -295 ps      not reached   
inner end                                   before
                                            repair;
                                            DPL-0017
C: recovery not fenced, west fence cut to   diverged     not reached
its own area
D: recovery fenced just west of the log     DPL-0017     not reached
SRAM, density 0.35
E: recovery fenced at the centre of the     -8.7 ps      26,274        the junction, x =
vertical arm, west fence cut to its area                               140 to 180 um
==========================================  ===========  ============  ==================

- B: the recovery fence took the place of the fan-out's spill, which moved past
  it along the arm; slice 1's command buffer then missed by 295 ps before repair,
  and the legalizer could not place a repeater of the recovery sequencer
  (DPL-0017).
- C: global placement did not converge (overflow 0.86 after 3,680 iterations)
  and was stopped.
- D: the legalizer stopped on a repeater of the recovery sequencer again, also
  with the cells outside their fence released from its group.
- E: the fan-out was pushed out of the vertical arm along both arms, and the
  overflow moved to the junction and grew.

None of the four was adopted. The spine has too little room near the junction
for the fan-out and the tracker, so some of their cells stand in an arm wherever
the recovery sequencer goes, and the wires back to the junction overflow there.
A fix needs more room near the junction or less wiring between the units; both
are open.

Clock-gate grouping
-------------------

The tree builder counts the 232 clock gates as macro sinks. On trial A it
grouped them four at a time with a cluster diameter of up to 326.5 um, so one
buffer drove gates on opposite arms. Trial F1 set groups of up to eight within
50 um (``-macro_clustering_max_diameter 50 -macro_clustering_size 8``); F2 added
``-balance_levels``, which changed nothing.

===============================  =============  =============
Clock-tree stage on trial A's    Stock          Groups of 8
placement                        grouping       within 50 um
===============================  =============  =============
Clock-gate groups                58             34
Gate delay buffers               102            62
Registers' late mean, SS         542.0 ps       514.4 ps
Register arrivals, 10% to 90%    540 to 568 ps  525 to 552 ps
Setup WNS after the tree, SS     -168.9 ps      -172.3 ps
Hold buffers                     8,473          7,527
===============================  =============  =============

The setup figures of both rest on the placed slice's ideal-clock view used in
placement, which puts the slices' command outputs about 130 ps late into the
tracker, and so are not comparable with the committed flow's. The grouping went
into the clock-tree stage for its earlier arrivals and its 946 fewer hold
buffers.

Clock multiplexer at the centre
-------------------------------

The multiplexer stands at the west end of the horizontal arm, beside the clock
pins, so the whole tree past it spans the die, and launch and capture part at
its output. Trial G took the committed flow's placement (the release build of
this pass, with the routed slice's views), moved the multiplexer's two cells to
the die's centre before the clock tree, and built the tree with the committed
stage, four threads. The 188 um from the pins to the multiplexer then lie before
the point where the paths part.

=================================  ===============  ===============
Clock-tree stage, func, SS         Multiplexer      Multiplexer at
                                   west (release)   the centre (G)
=================================  ===============  ===============
Registers' late mean               538.3 ps         527.8 ps
Gate delay buffers                 205              280
Setup WNS after the tree           -74.1 ps         -78.5 ps
Setup TNS after the tree           -14.2 ns         -8.5 ns
Hold buffers                       8,054            8,540
Setup after hold repair            -74.2 ps         -80.2 ps
                                   (-14.9 ns)       (-9.9 ns)
=================================  ===============  ===============

The total fell by a third, but the worst paths, which cross the die from one
end of an arm to the other, did not gain, and hold needed more buffers. Not
adopted; the worst paths are wire-bound (see record "Top first full pass").
