Top spine drawn again
=====================

The first full pass left the top's global route with 3,855 overflow on the
slice's as-drawn abstract and about 20,000 on one that leaves only the reserved
M6 stripes open (records "Top first full pass" and "Top spine arrangement and
clock-gate grouping trials"). This record covers the two changes that answer
it: the slice's abstract closes every track that the top may not use, and the
spine is drawn again within the same outline. Every run here used the slice's
routed database and views, the top's committed synthesis, and a build folder
of its own.

The slice's abstract
--------------------

``flow/sf_slice/abstract.tcl`` now writes the pins with M1 to M5 obstructed over
the whole outline and M6 obstructed between the 19 reserved stripes, in 20
bands. Over a slice the top can reach only M7 and the stripes.

On the first pass's power grid with the as-drawn abstract, 143 M5 and 63 M6
shapes of the top's supply grid ran over the slices, across the slices' own
straps, where they can join VDD to VSS. The first pass's LVS found VDD to VSS
shorts. With the closed abstract the power grid generator puts no M5 or M6
shape over a slice, and the slices are fed only through the M7 straps, as the
specification gives.

What crosses the spine
----------------------

Nets whose pins lie on both sides of a line, counted with
``flow/snoop_filter/cuts.tcl`` on the placed databases (``CUT_LINES`` as in the
first column; a y line is limited to the vertical arm):

==================================  ===============  =================
Line                                First pass       This spine
                                    (50 and 20 um    (76.5 um arm,
                                    arms)            4.86 um channel)
==================================  ===============  =================
across the west arm or channel      43 (x = 120)     37 (x = 100)
across the east arm or channel      1,084 (x = 250)  93 (x = 300)
                                    799 (x = 300)
vertical arm, south third           1,364 (y = 60)   1,385 (y = 56)
vertical arm, centre                958 (y = 119.6)  1,416 (y = 111.8)
vertical arm, north third           1,304 (y = 180)  1,250 (y = 168)
==================================  ===============  =================

On the first pass the east arm carried the recovery sequencer's set-line buses
(248 repeated nets at x = 250 um) and the fan-out that spilled out of the
vertical arm (297). On this spine the channel carries only the home port's 132
wires east and the clock, reset and test wires west. A cut across the
76.5 um arm has about 2,100 M3, 1,600 M5 and 1,200 M7 tracks, so the 1,250 to
1,416 nets that cross it need about a third of the vertical tracks.

Placement trials
----------------

The die is 403.002 x 223.56 um (90,095 um2, within the 90,100 um2 goal). The
global placer failed on the first arrangements tried, and each failure pointed
at the next change:

=================================================  ===================================
Arrangement                                        Global placement
=================================================  ===================================
67.9 um arm, 9.72 um channel with rows,            diverged: wire length 4.0e5 to
routability mode on                                1.1e7 um
76.5 um arm, channel rows under a placement        diverged: the blockage was counted
blockage, core ports fenced                        in every fence (utilization
                                                   -292%)
channel rows cut but for 6 um at each end          converged (+10.0 ps), but the
                                                   legalizer failed (DPL-0036) on 81
                                                   home port cells and port buffers
                                                   left in the bare channel
channel rows kept (with and without the timing     diverged (wire length 6.9e6 to
and routability modes)                             9.5e6 um)
rows cut, 25 um east end, core ports fenced        diverged when the fences converged
all units fenced into the arm                      converged, with 3,600 cells over
                                                   the tracker banks: the placer takes
                                                   a fence's bounding box as its core
home port and configuration fenced at the          diverged when the fences converged
junction, core ports fenced
no fences, channel rows cut to the arm             converged: +8.3 ps (timing mode),
                                                   +7.1 ps (timing and routability)
=================================================  ===================================

The committed flow has no fences, rows in the channel only where the arm
crosses it, and the timing mode alone: the routability model counts the slices'
closed M1 to M6 as tracks in use, so 47% of its tiles overflow wherever the
cells stand. Without fences the core ports stand at the arm's ends by their
pins (the median of each port's cells lies within 16 um of its edge) and the
home port's cells at the arm's east side beside the channel.

Through the global route
------------------------

The trial without fences went on through the committed clock-tree and
global-route stages at eight threads (func, SS unless named):

================================  ===========================================
Stage                             Figures
================================  ===========================================
Global placement                  +8.3 ps, wire length 4.4e5 um
Placement and repair              -35.1 ps (TNS -0.17 ns), 79,652 um2 with
                                  the slices, 855 cells moved out of the bare
                                  channel and the macros' halos
Clock tree                        232 gates, 117 gate delay buffers; register
                                  arrivals 520 to 564 ps; setup -153.6 ps
                                  (TNS -22.8 ns); 8,171 hold buffers; SLVT
                                  14.8% of 62,384 cells
Global route, three passes        overflow 0 on every layer; 660,543 um of
                                  wire; setup -162.7 ps before and after its
                                  repair (TNS -31.7 ns), hold +0.7 ps SS and
                                  +0.3 ps FF
================================  ===========================================

The global route reports no overflow on any layer (usage M2 41.7%, M3 44.1%,
M4 30.9%, M5 36.1%, M6 9.0%, M7 6.9%), against 3,855 on the first pass with
the as-drawn abstract and about 20,000 with the stripes alone open. The wire
is 18% shorter than the first pass's 801,000 um. The review table's row on
the reserved M6 tracks is closed by this route.

What still fails setup
----------------------

The worst endpoints after the global route, counted by kind on its database
with placement parasitics:

==============================================================  =====  =========
Paths                                                           Count  Worst
==============================================================  =====  =========
slice 3's command valid to the tracker bank entries' clock      28     -153.6 ps
gates, pending, valid, waiting and owed flags, and payload      260
write data
the slices' scan outputs to the scan-out ports (func mode)      16     -134.9 ps
the fan-out's complete-left flags to the core snoop buffers     ~330   -57.4 ps
(cores 4, 5 and 7 most)
the scan inputs to slices 1 and 3 (func mode)                   3      -41.1 ps
==============================================================  =====  =========

The clock tree hangs each slice on the multiplexer's output, the earliest tap,
and the slices' registers still came 63 ps behind the top's mean at SS and
47 ps at FF, since the top's registers now sit in one compact arm (a mean of
496.5 ps against 512.5 ps on the first pass). That lag falls straight on every
path out of a slice. The scan ports carry no function in the func mode and are
now held low outside scan shift in the RTL.

On the worst path the clock reaches slice 3's pin at 311 ps, its command valid
leaves the slice 540 ps later (the slice's own tree of about 260 ps, the
register and the wire to its pin), and five gates of the tracker bank's
allocation take it to an entry's clock-gate enable at 1,375 ps, against
1,213 ps required by a gate clocked 27 ps ahead of the registers it drives.
Two causes are open: the slices' clock lag, and an allocation that decides a
clock gate's enable in the same cycle as the command arrives from across the
arm.

The placed picture of the trial is ``snoop_filter_spine_place.png``: the cells
fill the vertical arm around the two tracker banks and the log SRAM, and the
channel and the slices hold none.

Early IR estimate
-----------------

``make top-ir`` on the trial's placed database, with the plan's power (each
SRAM 2.5 mW, cells spread by area) and the bumps centred on the new die, 8 x 5
sites:

============================  =========  =========  ==============================
Run                           VDD        VSS        Worst place
============================  =========  =========  ==============================
top alone, 1.0 x              1.94%      1.91%      over slice 3, (321, 57) um
top alone, 1.25 x             2.42%      2.39%      the same
flat with the slices, 1.0 x   1.51%      1.76%      error-log SRAM, (231, 118) um
flat with the slices, 1.25 x  1.89%      2.20%      the same
============================  =========  =========  ==============================

These are estimates on the placed floorplan, with the plan's power rather than
the power-virus run's, and they are within the top's 2.0% at 1.0 times and the
flat 3% at 1.25 times. The sign-off configuration takes the new die's bump
sources from this stage's ``power_sources.toml``.

The slices' clock level
-----------------------

The clock-tree stage now puts BUFx2 steps in front of the register tree's
root, behind the slices' taps, until the slices' registers are within 10 ps of
the top's mean at SS. A second trial ran the committed clock-tree and
global-route stages on the same placement at eight threads:

================================  ==================  ==================
Figure (func)                     First trial         Register tree
                                                      delayed
================================  ==================  ==================
Slices' registers against the     +63 ps SS,          -9.4 ps SS,
top's mean                        +47 ps FF           +7.4 ps FF
Register tree delay steps         none                3
Setup after the tree, SS          -153.6 ps           -86.3 ps
                                  (TNS -22.8 ns)      (TNS -9.4 ns)
Hold buffers after the tree       8,171               8,414
Global route overflow             0                   0
Setup on the global routes,       -162.7 ps           -126.2 ps
before its repair                                     (TNS -16.4 ns)
================================  ==================  ==================

After the second trial's global route and repair, the worst path (-172.2 ps)
ran from test_scan_in[14] into slice 3 in the func mode. The RTL now holds the
slices' scan inputs low outside scan shift, as it does the scan outputs; both
trials used the synthesis from before those changes. Counted by kind on the
second trial's database with placement parasitics, the paths that remain are:

==============================================================  =====  ========
Paths                                                           Count  Worst
==============================================================  =====  ========
slice 3's command valid to the tracker bank entries' clock      67     -86.3 ps
gates and pending flags
the fan-out's complete-left flags to the core snoop buffers     ~330   -55.2 ps
(cores 4, 5 and 7 most)
core 4's and core 7's request-taken flags to the slices'        ~70    -33.5 ps
request lines
==============================================================  =====  ========

These cross the arm from a slice or the fan-out to a far unit within one
cycle, and are the next work: the tracker decides a
clock gate's enable in the cycle that the command arrives, and the core ports'
snoop buffers do the same with the fan-out's flags. Hold needs more buffers
with the tree delayed, and its cause is not yet studied.

Build of the committed flow
---------------------------

The committed flow (commit 66f0679 and the RTL before it, with both scan gates)
ran from synthesis through the global route in the project's build folder at
eight threads:

================================  ==========================================
Stage                             Figures (func, SS unless named)
================================  ==========================================
Synthesis to global placement     229 s synthesis, 395 s global placement;
                                  +26.6 ps
Placement and repair              +20.0 ps, TNS 0 (686 s)
Clock tree                        3 register tree steps, slices -12.2 ps SS
                                  and +6.6 ps FF from the top's registers;
                                  setup -54.7 ps (TNS -4.4 ns); 8,894 hold
                                  buffers, hold then +5.1 ps SS, +4.2 ps FF
                                  (861 s)
Global route and its repair       overflow 0 on every layer, 663,786 um;
                                  setup -42.8 ps (TNS -7.0 ns), hold -0.1 ps
                                  SS and +0.1 ps FF; 63,847 cells, SLVT
                                  15.8% (341 s)
================================  ==========================================

Counted by kind on its global-route database with placement parasitics, the
worst paths now run from core 7's request-taken flag to the slices' request
lines and opcodes (about 180 endpoints, -54.7 ps), then slice 3's command
valid into two tracker entry clock gates (-30.5 ps) and the fan-out's
complete-left flags into core 5's and core 6's snoop buffers (-26.4 ps).
