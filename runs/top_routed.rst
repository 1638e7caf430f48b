Top routed on the redrawn spine
===============================

With the global route of the redrawn spine free of overflow, the top's
detailed route was run without an iteration cap. A trial on the committed
flow's global route of commit 82fac4b came first, in a build folder of its own
and at eight threads, then the committed flow of 68ca3a1 in build/.

Route trial on 82fac4b
----------------------

=========  ==========  ====================================================
Iteration  Markers     Largest kinds
=========  ==========  ====================================================
0          26,656      M2 end-of-line keep-out 8,901, M2 recheck 3,871,
                       M2 shorts 2,478, M3 recheck 2,594
1          5,609
2          4,850       M2 end-of-line keep-out 1,827, M3 metal spacing
                       517, M2 end of line 423
3          213
4          21
5          0
=========  ==========  ====================================================

The route took 87 minutes (5,225 s) with a peak of 23.2 GB, and left no open
net and no antenna violation. ``signoff run --only routing,drc,lvs`` on the
trial's GDS (after the fill stage, at two jobs) found no router marker, no
short or open and no DRC marker: routing passed 6 of 7 items in 1,672 s, lvs
7 of 8 in 622 s and drc 3 of 4 in 7,848 s, the failing item in each being the
pending row from the first pass, under which nothing failed any more. The first pass had left 26,687 markers and 765 LVS shorts, VDD to VSS
among them; the closed slice abstract and the overflow-free global route
removed both.

On the trial's extracted wires (func):

=====================================  ====================  ==================
Figure                                 SS                    FF
=====================================  ====================  ==================
setup, routed                          -72.7 ps (TNS -14.8   +186.7 ps
                                       ns)
setup after 2,510 threshold swaps      +8.4 ps               +188.3 ps
hold                                   -24.3 ps (4 home      -11.4 ps (core 4's
                                       input bits)           snoop ready and a
                                                             few scan inputs)
=====================================  ====================  ==================

The SLVT share after the swaps was 19.8% of 63,847 cells. The hold misses were
port paths into the home port's input buffer and core 4's snoop egress, and a
few scan-in connections; the global route's hold repair had used no margin.
Slew exceeded 320 ps at about 60 pins, nearly all home output pins driven by
BUFx2 output buffers about 165 um away (worst 463 ps) and two home input
buffers (439 ps at the buffer's input, from the port across the channel).

Repair on the routed wires, tried and set aside
-----------------------------------------------

A stage that repairs slew and hold on the extracted wires and routes the
changed nets again was tried on the trial's routed database at four threads,
as a script outside the flow. It resized 36 cells, added 18
buffers for slew and 199 hold buffers, and took the wires off 459 nets. Its
first run stopped at legalization, since resized cells were locked in place
(DPL-0033, 24 overlaps); locking only cells with an unchanged master cured
that. The router then worked through the whole die again (its first iteration
30% done after 7.6 minutes, at 22.4 GB), and with the committed flow's own
route running beside it the machine ran out of memory: the kernel stopped the
committed route in its second iteration. The repair stage was stopped and is
not in the flow. The global-route stage instead repairs hold with a 10 ps
margin and drives long port wires from strong buffers, so that the detailed
route needs no repair. Two detailed routes of the top do not fit in 47 GB side
by side.

Where the hold buffers stand
----------------------------

``flow/snoop_filter/clock_spread.tcl`` on the global route of 82fac4b
(global-route parasitics, func) gives the clock arrival at every flip-flop and
the hold buffers by the units they join:

=========================  =================  =================
Registers (count)          SS, late, mean     FF, early, mean
                           (10% to 90%)       (10% to 90%)
=========================  =================  =================
free of a clock gate       588.9 ps           307.8 ps
(3,320)                    (582.1 to 596.4)   (304.1 to 312.5)
behind a clock gate        595.7 ps           300.2 ps
(7,678)                    (582.0 to 609.3)   (293.8 to 306.7)
=========================  =================  =================

=================================================  ============
Hold buffers (9,000 in all), by what they join     Buffers
=================================================  ============
input ports to their input buffers                 2,392
within the fan-out's command buffers               2,145
within the tracker banks                           850
within each core port                              178 to 237
within the home port                               153
=================================================  ============

The gated registers come 7 ps after the free ones at SS and 8 ps before them
at FF: the clock-tree stage levels each gate's registers with the free ones at
SS by RVT delay buffers beside the gate, and the gate itself is RVT, while the
tree is LVT, so the gated branches speed up more at FF. Inside the command
buffers and the tracker banks, short paths run from one gate's registers to
another's (queue entry to offer register, offer register to retire record),
and every path pays the spread and the 5% derating of about 300 ps of tree
below the point where the gated and free branches part, besides the 8 ps of
hold uncertainty. The input ports carry a minimum input delay of 0 at the
registers' mean clock arrival, so every input needs the registers' spread
above the mean as wire or buffers. Levelling the gates at both corners and a
shallower tree below the split are the open fixes; neither was tried in this
session.

The committed flow's route (68ca3a1)
------------------------------------

The committed flow ran from the clock tree of b653784 through the global
route, detailed route, threshold swaps, fill and GDS in build/, at eight
threads. Its global-route stage set 70 output buffers to BUFx12f and added
2,564 hold buffers for its 10 ps margin (hold +12.5 ps SS and +8.5 ps FF after
it, setup -36.6 ps unchanged), and took 20 minutes in place of 5.

=========  ==========
Iteration  Markers
=========  ==========
0          26,738
1          5,592
2          4,978
3          294
4          18
5 to 7     11, 6, 6
8          0
=========  ==========

The route took 100 minutes (6,002 s) at a peak of 23.6 GB, with 553,620 um of
wire and 738,203 vias, no open net and no antenna violation.

.. image:: snoop_filter_spine_route.png

The routed top (``route_small.png`` of the final stage): the vertical arm
holds every wire of the top's logic, the channel carries the home, clock and
test wires, and over the slices only M7 and the reserved M6 stripes are used.

On the extracted wires (func), from the threshold-swap and final stages:

=====================================  ====================  ==================
Figure                                 SS                    FF
=====================================  ====================  ==================
setup, routed                          -77.2 ps (TNS -7.0    +167.0 ps
                                       ns)
setup after 1,198 threshold swaps      -13.6 ps (TNS         +167.0 ps
                                       -37.2 ps)
hold                                   -0.4 ps (one          -1.0 ps (one
                                       endpoint)             endpoint)
=====================================  ====================  ==================

A second search after the swaps found no cell left to swap on the failing
paths (tried on a copy of the same routed database), so the last 13.6 ps need
another fix. The SLVT share is 17.6% of 66,921 cells, and the cell area
81,325 um2 with the slices. The stage's own log in build/ was later
overwritten by a rerun that was stopped; the figures above are from its
output at the time and from the final stage's log.

Slew exceeds 320 ps at 73 pins at SS, by the final stage's report: 51 loads
of one net in slice 3's command buffer (a BUFx24 driving 99 loads over about
25 x 17 um, 450 ps at the far loads), 15 home input buffers whose input
crosses the channel from the east edge (439 ps), and a few wires and the
buffer of test_scan_in[17]. The home output pins, which reached 463 ps on
the trial, are within the limit with their BUFx12f buffers.

Sign-off run
------------

``make THREADS=8 top-signoff`` (``signoff run signoff/snoop_filter.toml -j 8``)
ran on the routed top of 68ca3a1, with the slice's passing run of an earlier
session under build/signoff/sf_slice:

==================  ======  =====================================================
Check               Result  Figures
==================  ======  =====================================================
lock, placement,    PASS    every item
size, grid,
structure,
design,
crossings, equiv,
bench, parasitics,
coverage,
corners, power,
macros, rtl
electrical          OPEN    9 of 19: slew over 320 ps at 60 pins at SS, 51 at TT
                            and 60 at FF in every mode (worst 450 ps at FF in
                            slice 3's command buffer, 439 ps at SS at a home
                            input buffer); 20 scan-out ports driven by their
                            AND gates without a buffer
slack               OPEN    49 of 54: setup -13.6 ps at SS in func and mbist (4
                            of 23,547 endpoints, TNS -37.2 ps), from the
                            tracker's complete-room flag into its pick mask;
                            hold -0.4 ps at SS in every mode on one scan-in
                            connection; FF and TT met
lvs                 PASS*   7 of 8: no short and no open; the eighth item was the
                            pending row of the first pass, since removed
routing             PASS*   6 of 7: no router marker; the seventh item was the
                            pending row, since removed
ir                  OPEN    0 of 2: 3.34% on VDD and 3.78% on VSS at 1.0 times
                            the power-virus power, against 2.0%, worst at the
                            error-log SRAM (231.4 um, 118.4 um)
drc                 --      64 of 189 windows judged when this record was
                            written; the run went on
mutants, clocks,    --      not yet reported when this record was written
sdc, exceptions,
levels and the
rest
==================  ======  =====================================================

The power check took the bench's workload on the final netlist (each slice at
the 33.6 mW of its own run, each SRAM at 2.5 mW). The first pass's LVS shorts,
router markers and DRC items are gone, as on the trial.

Own checks on the routed top
----------------------------

``make -k own-checks`` less the flat IR (run by ``make ir-table`` instead), at
two threads, beside the sign-off run:

==========================  ======  ===============================================
Check                       Result  Figures
==========================  ======  ===============================================
scan shift, slice           PASS    4 chains, 4,605 of 4,605 flip-flops
scan shift, top             FAIL,   the first run stopped every chain at the AND
                            then    gates that hold the scan ports low outside
                            PASS    shift; with the tracer following gates opened
                                    by the scan enable: 20 chains, 29,872 of
                                    29,872 flip-flops shifted (``make
                                    check-scan-top``)
four-state simulation       PASS    RTL, the slice's and the top's final netlists
memory BIST                 PASS    35 SRAMs exercised and passing
flat timing, func, SS       miss    setup -43.5 ps (TNS -7.8 ns), -43.5 ps into
                                    the slices and -30.9 ps out; hold -0.4 ps
flat timing, func, FF       --      setup +161.1 ps, hold +0.3 ps
==========================  ======  ===============================================

The same session timed on the slice's Liberty views reads setup -13.6 ps, +5.1
ps into the slices and +15.6 ps out. Flat timing, with the slices' netlists and
parasitics, is therefore about 45 to 50 ps worse across the boundary at SS than
the slice's timing model. The cause is not found; the closing notes of the
sign-off tool name the driving cell counted into every arc of a written model as
one source of such a gap. The other modes, the boundary skew, the utilization
and the SLVT checks had not finished when this record was written.
