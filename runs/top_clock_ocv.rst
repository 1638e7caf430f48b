Top clock tree against on-chip variation
========================================

The top's clock tree was measured on the release 1.0 build's routed top
(``6_final.odb`` of commit 3c4a06b, with its 1,198 threshold swaps) and its
extracted ``snoop_filter.spef``, timed on the routed slice's SS and FF views
(``sf_slice_SS.lib``, ``sf_slice_FF.lib``) in func mode. The libraries were
loaded as the flow's report stage loads them, one corner a session, SS and
then FF. At SS the session gives sign-off's figures. At FF it reads a little
apart from the final stage, which loads both corners in one session:

====================  ==========================  ==========  ====================
Corner                Setup                       Hold        Final stage
====================  ==========================  ==========  ====================
SS                    -13.6 ps (TNS -37.2 ps)     -0.4 ps     -13.6 ps, -0.4 ps
FF                    +161.3 ps                   +0.3 ps     +167.0 ps, -1.0 ps
====================  ==========================  ==========  ====================

The questions were where launch and capture clocks part, what the early and
late spread below that point costs each path, where the hold buffers stand,
and which tree structure the figures support. The flow was not changed.

The tree as built
-----------------

The clock enters on the west edge in the horizontal channel and runs about
164 um to a BUFx12f at the vertical arm's west side. The multiplexer
``u_clock_mux/u_select`` (AO22x2, RVT) stands at (201, 111) um, the centre of
the vertical arm, not at the channel's west end. Arrivals from the clock edge
at the port, late at SS and early at FF (the SDC's BUFx4 driving cell
included):

===================================================  ========  ===========
Point                                                SS late   FF early
===================================================  ========  ===========
``clk`` port, with its driving cell                  106.7     76.1
``u_clock_mux/u_select/Y``                           200.6     120.3
four slice taps (BUFx12 by the multiplexer, BUFx12   294.4 to  170.4 to
by the pin), at the slices' ``clk`` pins             307.9     180.4
two BUFx2 ``register_tree_delay``, where the gated   261.9     147.5
and free trees part
free tree: five ``delaybuf`` BUFx16f and             411.0     225.6
``clkbuf_regs_0``, then ``clkbuf_0_clock_regs``
free tree, arm halves (``clkbuf_1_0_0_clock_regs``,  450.2,    246.7,
``clkbuf_1_1_0_clock_regs``)                         450.8     246.8
gated tree, arm halves (``clkbuf_1_0_0_clock``,      331.2,    183.0,
``clkbuf_1_1_0_clock``)                              331.2     183.1
top flip-flops, mean of 11,452                       585.4     312.5
===================================================  ========  ===========

Below the split each free register passes 5.0 delay buffers (98.7 ps nominal
at SS), and each gated register 1.9 delay buffers (47.5 ps), 0.68 of the gate
delay BUFx2 cells (21.9 ps) and its ICGx1 (35.5 ps). Apart from the two
``register_tree_delay`` cells, every delay cell of the top's tree therefore
stands below the point where free and gated registers part. Of the 585.4 ps, 384.8 ps lie below the multiplexer and 323.5 ps below
the split.

The early-late spread in these sessions is about 14% of the nominal arrival,
not 10%. With every derate set to 1.0 the spread stays at 18.8 ps at
``clkbuf_1_1_0_clock_regs`` (429.3 late, 410.6 early). It starts at the
multiplexer (6.1 ps) and grows with the slews, and each ICG adds 5.3 ps and
each BUFx2 delay cell 3.0 ps of it. The tables below give the spread that CRPR
does not give back, and the part of it that remains without derates.

Setup at SS
-----------

The worst 3,000 setup endpoints at SS were reported with their clock paths
expanded (one path an endpoint); the worst 200 run from -13.6 to +48.6 ps.
For each path the common point is the last pin shared by the two clock paths,
traced through the netlist from both clock pins. Its early-late difference
equals the CRPR of the report on every path with a register at both ends.
Times below the common point are the late launch and early capture arrivals.
The skew is the nominal launch arrival minus the nominal capture arrival,
both below the common point. "Not given back" is the late excess on the
launch side plus the early shortfall on the capture side, both below the
common point.

The worst 200 by start and end (ps):

==================  =====  ======  ==============  ======  =======  ======  =========  =======  =====
Start to end        Paths  Worst   Common point,   Launch  Capture  Skew    Not given  Without  CRPR
                           slack   late arrival    below   below            back       derate
==================  =====  ======  ==============  ======  =======  ======  =========  =======  =====
slice to the same   66     15.6    slice ``clk``,  0       0        0       0          0        38.7
slice                              298.1
free to gated       51     35.1    split, 261.9    322.8   272.0    3.8     46.9       17.0     37.6
free to free        39     -13.6   arm half (one   140.7   112.2    8.8     19.6       7.1      60.9
                                   lower), 451.7
free to slice       37     5.1     multiplexer,    383.9   82.6     268.8   32.6       10.3     26.4
                                   200.6
input port to top   5      23.0    none            n/a     n/a      n/a     81.6       n/a      0
free to gate        1      46.7    split, 261.9    316.2   173.2    108.8   34.2       10.2     37.6
enable
free to output      1      46.8    none            n/a     n/a      n/a     0.2        n/a      0
port
==================  =====  ======  ==============  ======  =======  ======  =========  =======  =====

By unit, the worst 200 are tracker bank to the same bank (39, all from the
complete-room flag), core 3's request offer to slice 0's request pins (37),
each slice's request ready back through the crossbar to its own request
line and opcode pins (66),
core ports 0 and 2 into the command buffers (40), the command buffers into
core snoop registers (11), and seven more. The skew of the top to slice paths
is the slice's own insertion, which its views carry inside their arcs.

The four failing endpoints start at tracker bank 0's ``complete_room``
register and end in its ``after_last`` mask. Both ends are free registers of
the north half, so their common point is already ``clkbuf_1_1_0_clock_regs``
(CRPR 60.8 ps) or one level below it. The worst path loses 19.8 ps that CRPR
does not give back (7.2 ps of it without derate) and 7.7 ps of nominal skew:

::

   39.76  450.79 ^ clkbuf_1_1_0_clock_regs/Y (BUFx12_ASAP7_75t_L)
   42.49  493.28 ^ clkbuf_3_6_0_clock_regs/Y (BUFx12_ASAP7_75t_L)
   ...
    0.67  591.09 ^ u_tracker/g_bank[0].u_bank/complete_room$_SDFF_PN0_/CLK (SDFHx3_ASAP7_75t_SL)
   ...
   35.20 1299.02 ^ clkbuf_1_1_0_clock_regs/Y (BUFx12_ASAP7_75t_L)
   37.09 1336.11 ^ clkbuf_3_7_0_clock_regs/Y (BUFx12_ASAP7_75t_L)
   ...
    1.13 1411.83 ^ u_tracker/g_bank[0].u_bank/after_last[58]$_SDFFE_PN1P_/CLK (SDFHx1_ASAP7_75t_L)
  -27.00 1384.83   clock uncertainty
   60.77 1445.60   clock reconvergence pessimism
         -13.58   slack (VIOLATED)

Over the worst 3,000 the families weigh differently:

======================  =====  ======  =============  =========  =======  ==============
Start to end            Paths  Worst   Common point   Not given  Without  Hold buffers
                               slack                  back       derate   on the path
======================  =====  ======  =============  =========  =======  ==============
free to gated           1,457  35.1    split          46.6       16.6     0
input port to gated     631    47.2    none           83.5       n/a      3.2 (99.8 ps)
free to free            312    -13.6   mostly arm     20.3       7.1      0
                                       halves
free to output port     290    46.8    none           0.3        n/a      0
slice to the same       134    15.6    slice ``clk``  0          0        0
slice
input port to free      77     23.0    none           79.6       n/a      1.9 (79.0 ps)
free to slice           45     5.1     multiplexer    32.6       10.3     0
input port to gate      34     50.6    none           74.1       n/a      1.9 (56.9 ps)
enable
free to gate enable     14     46.7    split          34.6       10.7     0
slice to free           5      96.7    multiplexer    33.1       10.6     0
SRAM to free            1      139.6   split          40.6       11.6     0
======================  =====  ======  =============  =========  =======  ==============

Every port path reads a CRPR of 0 (742 input and 290 output paths here, and
all 983 input paths at FF), so no credit is given between the reference pin of
a port delay and the register at the other end. Such a path
pays the whole spread of both clock paths. Output delays take the reference
pin's late arrival at both ends, so output paths pay nothing.

Hold buffers
------------

Hold repair names its cells ``hold``\ *N*. The database holds 11,129 of them,
all BUFx2_ASAP7_75t_R, and 624 carry a unit's prefix (``u_core7/hold9882``).
The logs account for all of them: 8,399 from the clock-tree stage in func,
166 in mbist and 2,564 at the global route. They stand in 8,308 chains
(6,278 of one buffer, 1,394 of two, 481 of three, 155 of four or more),
counted here by the chain's driver and loads:

=============================================  =======
Where                                          Buffers
=============================================  =======
input ports to their input buffers             2,078
input buffers on to the core ports' registers  971
within the command buffers of the fan-out      2,536
within the core ports                          2,002
within the tracker banks                       1,478
between units                                  1,678
within the home port, recovery, tracker,       386
configuration and the fan-out's arbiters
on nets to or from a slice or an SRAM          0
total                                          11,129
=============================================  =======

At FF, 7,358 of the 24,151 endpoints have a worst hold path through one or
more hold buffers. Their clock figures (nominal arrivals; the skew is the
capture arrival minus the launch arrival below the common point):

======================  =====  ======  =====  =======  ======  =======  ======  =========  =======  =======  ======
Start to end            Paths  Worst   Mean   Common   Launch  Capture  Skew    Not given  Without  Buffers  Buffer
                               slack   slack  point    below   below            back       derate   a path   ps
======================  =====  ======  =====  =======  ======  =======  ======  =========  =======  =======  ======
gated to gated          5,211  0.3     17.3   250.4    83.6    84.0     0.4     14.8       6.5      1.1      16.4
input port to gated     805    11.4    22.4   none     n/a     n/a      n/a     49.5       n/a      4.5      55.7
gated to free           483    4.1     14.8   158.5    175.8   183.2    7.4     25.9       8.0      2.1      28.4
free to gated           373    6.6     17.2   158.5    182.4   177.1    -5.2    25.9       8.0      1.2      18.6
free to free            317    8.8     22.0   280.7    60.9    64.0     3.2     9.5        3.2      1.0      15.9
input port to free      96     7.6     27.5   none     n/a     n/a      n/a     48.5       n/a      2.5      39.4
free to SRAM            41     9.0     15.8   158.5    181.8   160.9    -20.9   22.9       5.7      1.0      14.8
input port to gate      32     62.5    72.9   none     n/a     n/a      n/a     45.0       n/a      2.0      26.3
enable
======================  =====  ======  =====  =======  ======  =======  ======  =========  =======  =======  ======

The common point of 158.5 ps nominal at FF is the split. Most of these paths
lie within one unit: the command buffers (2,316), the tracker banks (1,349)
and each core port (about 150). The common point of a gated to gated path is
the leaf that feeds both gates, and each side keeps its gate, its delay
buffer and its own subtree below it, 84 ps at FF. None of the 2,960 slice paths needed a
hold buffer (worst hold slack 28.7 ps out of the slices, 48.8 ps into them).

Insertion at SS and FF
----------------------

Late arrival at SS and early arrival at FF at the top's flip-flop clock pins
(ps):

=======================  ======  ========================  ========================
Registers                Count   SS late: mean, 10% to     FF early: mean, 10% to
                                 90%, range                90%, range
=======================  ======  ========================  ========================
all                      11,452  585.4, 575.0 to 597.1,    312.5, 303.9 to 320.4,
                                 564.7 to 620.1            298.7 to 329.1
free                     3,710   583.9, 578.1 to 590.3,    318.9, 314.5 to 324.3,
                                 570.4 to 599.8            309.9 to 329.1
free, north half         1,743   582.1                     317.5
free, south half         1,907   585.4                     320.2
gated                    7,742   586.1, 573.8 to 598.1,    309.4, 303.3 to 315.1,
                                 564.7 to 620.1            298.7 to 322.4
gated, north half        3,798   586.9                     310.0
gated, south half        3,788   585.0                     308.7
=======================  ======  ========================  ========================

The other 216 registers stand at the channel. Gated registers by unit, with
each unit's gate means against the free registers' mean on nominal arrivals
(free mean 543.9 ps at SS and 342.4 ps at FF):

====================  =====  =========  ========  ========  =========  =========
Unit                  Gates  Registers  SS late   FF early  SS, from   FF, from
                                        mean      mean      free mean  free mean
====================  =====  =========  ========  ========  =========  =========
core ports 0 to 7     6 a    328 a      576.4 to  304.9 to  -10.8 to   -13.3 to
                      port   port       596.7     314.5     +8.4       -2.9
home port             4      224        594.1     312.1     +5.5       -5.3
recovery              8      344        588.2     311.4     +0.8       -6.5
command buffers       32     2,920      584.1     308.1     -4.4       -9.3
tracker banks         140    1,630      587.2     310.2     -0.2       -7.7
====================  =====  =========  ========  ========  =========  =========

Over the 232 gates the gate means lie -2.6 ps from the free mean at SS
(-20.7 to +24.1) and -8.9 ps at FF (-18.6 to +4.0). 82 gates with 3,433
registers are after the free mean at SS and before it at FF, and none are
the other way. The clock-tree stage levels each gate at SS with RVT BUFx2
cells, and the gate itself is RVT, while the tree is LVT. The segments
(nominal, mean over the registers):

===============================  =======  =======  ==========
Segment                          SS       FF       FF over SS
===============================  =======  =======  ==========
port to multiplexer output       187.4    128.6    0.69
multiplexer to split             55.7     29.9     0.54
split to register (free)         300.8    183.9    0.61
split to the gate's branch       177.8    108.3    0.61
gate delay buffers and gate      56.5     28.6     0.51
gate output to register          64.6     38.7     0.60
===============================  =======  =======  ==========

The slices' registers (the ``clk`` pin plus the insertion of the slice's clock
record, 259.8 ps at SS and 160.9 ps at FF) and the SRAMs' clock pins, against
the mean of the top's registers on nominal arrivals:

==========================================  ============  ============
Sink                                        SS            FF
==========================================  ============  ============
slices 0, 1 and 3                           -7.6 to -6.2  +6.4 to +7.5
slice 2                                     +5.3          +16.8
tracker SRAMs (``rclk``, ``wclk``)          -21.5 to      -16.4 to
                                            -26.9         -18.1
error-log SRAM                              -27.3         -17.3
==========================================  ============  ============

Slices 0, 1 and 3 cross as the gates do. They stand before the top's
registers at SS and after them at FF. Slice 2's pin is 12 ps later than the
others', so it stands after them at both corners.

What the figures support
------------------------

- A common trunk from the multiplexer to the centre of each arm half,
  carrying the levelling delay that now stands below the split, with gated
  and free branches both hung from it. Today's gate branches start at 421 ps
  nominal at SS and the free tree's half buffers stand at 420 ps, so the
  sinks' arrivals would stay as they are. Paths within a half would part at
  420 ps, paths across the halves at the arm's centre (383 ps).
- The slices' ``clk`` pins are already fed from the multiplexer's output, the
  earliest point, and the slice's own 260 ps of insertion already stands in
  for the top's delay. The common point of every path between the top and a
  slice is therefore the multiplexer's output (32.6 ps not given back). It can
  move down only by the first trunk buffer, since the slices' pins must be
  reached at 275 to 288 ps nominal at SS.
- Gate branches levelled by LVT cells of the tree's own types, or gates hung
  at the depth they need without delay buffers, would keep them level at both
  corners. Today the gate segment speeds up to 0.51 of its SS delay at FF,
  against 0.61 for the tree.
- The input-port paths gain from no tree shape, since they get no CRPR. They
  pay the whole spread (79.6 to 83.5 ps for setup at SS, 48.5 to 49.5 ps for
  hold at FF), and this spread is what the 3,049 hold buffers behind the input
  ports cover, with the 8 ps of hold uncertainty. Only less insertion lowers
  it, by about 14% of each picosecond removed.

The estimate for the trunk takes each path's present launch and capture
arrivals and moves its common point to the arm-half buffer
(``clkbuf_1_x_0_clock_regs``) for paths within a half, or to
``clkbuf_0_clock_regs`` across the halves, with the spread measured there. A
path whose common point is already lower keeps it. Paths with a slice or a
port at one end are left as they are.

=========================================  =====  ========  =========  =======
Paths (the spread not given back, ps)      Paths  Now       With the   Saving
                                                            trunk
=========================================  =====  ========  =========  =======
setup SS, worst 200, free to gated         51     46.9      26.1       20.8
setup SS, worst 3,000, free to gated       1,457  46.6      26.8       19.8
setup SS, worst 3,000, free to gate        14     34.6      13.4       21.2
enable
setup SS, worst 3,000, SRAM to free        1      40.6      22.0       18.6
setup SS, free to free, slice and port     1,528  as now    as now     0
paths
hold FF, gated to free and free to gated   856    25.9      12.7       13.2
hold FF, free to SRAM                      41     22.9      9.8        13.0
hold FF, gated to gated                    5,211  14.8      13.0       1.8
hold FF, free to free and input ports      1,250  as now    as now     0
=========================================  =====  ========  =========  =======

The saving on a hold path between a gated and a free register is about one
hold buffer (13.9 ps at FF on these paths). Counted path by path, with a
buffer on several paths counted on each, the hold paths through buffers would
need about 7,144 buffers in place of 8,605 for a 5 ps margin, and 10,176 in
place of 10,970 for 13 ps. The trunk would not mend the four failing endpoints,
whose common point is already the north half's buffer or lower.

What was not measured
---------------------

- Only func mode. Shift and mbist, and the typical corner, were not timed.
- The slices are their Liberty views. Their internal trees are not seen, so
  CRPR for a path into or out of a slice stops at its ``clk`` pin, and the
  SDC's cell derate acts on a slice's arcs, which hold its insertion, as on
  any cell's. No flat timing with the slices' netlists was run.
- Setup was taken over the worst 3,000 endpoints at SS, one path each, and
  hold over every endpoint's worst path at FF. FF setup (+161.3 ps) and SS
  hold were not analysed.
- The trunk figures are an estimate from the present arrivals and spreads. No
  tree was built, and the buffer counts are summed over paths.
- The part of the spread without derates comes from the same sessions with
  every derate set to 1.0, on the clock tree only.

The tables were made by scripts outside the repository. No file of the
repository other than this record was changed.
