Top first full pass
===================

This pass rebuilt both levels in an empty build folder from the committed flow
(commit "Group the top's clock gates within 50 um and cap the top's detailed
route"): the slice at eight threads, the top at eight threads, with the slice's
sign-off run beside the top's flow.

Slice
-----

The slice came out as before, figure for figure: setup +23.2 ps after 25
threshold swaps (-6.1 ps on the routed database), hold +24.2 ps at SS and
+3.7 ps at FF in the flow's own report, insertion 259.8 ps at SS and 160.9 ps
at FF, 7,057 markers after the router's first iteration and none after its
seventh. The route took 7,926 s at eight threads, on a machine shared with the
top's trials. ``signoff run signoff/sf_slice.toml -j 6 --record`` printed
``SIGNOFF PASS sf_slice: 27 passed`` in 1,447 s and left the recorded figures
unchanged. The own checks on it pass: scan shift through 4 chains of 4,605
flip-flops, four-state simulation, utilization 52.9% at the start and 58.0%
final.

Top, to the global route
------------------------

================================  ==========================================
Stage                             Figures (func, SS unless named)
================================  ==========================================
Placement                         setup +0.6 ps, placement parasitics
Clock tree                        232 gates, 205 gate delay buffers; register
                                  late mean 538.3 ps, 10% to 90% of arrivals
                                  544 to 565 ps; setup -74.1 ps (TNS
                                  -14.2 ns)
Hold repair after the tree        8,054 buffers; setup -74.2 ps (TNS
                                  -14.9 ns), hold +5.6 ps SS, -1.2 ps FF;
                                  64,593 cells, SLVT 14.3%
Memory BIST mode after the tree   setup -74.2 ps, hold +1.0 ps FF
Global route, three passes        overflow 3,855 (3,453 horizontal, nearly all
                                  over slices 1 and 3 beside the east arm at
                                  x = 200 to 340 um, y = 80 to 160 um);
                                  setup -156.7 ps before repair
Global route after its repairs    setup -130.7 ps (TNS -36.6 ns), hold
                                  +0.9 ps SS, -1.3 ps FF; 64,913 cells,
                                  SLVT 14.3%
================================  ==========================================

The worst endpoints after the tree, counted by kind on the tree's database with
placement parasitics, all cross the spine:

==============================================================  =====  ========
Paths                                                           Count  Worst
==============================================================  =====  ========
tracker bank notice count to the home port's output entries     92     -74.2 ps
fan-out's complete-left flags to the core snoop buffers' gates  11     -72.8 ps
core 5's request registers to the slices' request pins          59     -63.2 ps
the slices' scan outputs to the scan-out ports (func mode)      16     -58.1 ps
core 5's departed flag to the fan-out's offer registers         370    -53.9 ps
==============================================================  =====  ========

Each runs from one end of an arm to the far side of the junction, 150 to
200 um, so repeaters and wire take most of the cycle. Neither the clock-gate
grouping nor a multiplexer at the centre (record "Top spine arrangement and
clock-gate grouping trials") moved the worst of them.

Detailed route
--------------

The route stage now stops after the iteration that ``TOP_ROUTE_ITERATIONS``
gives (1, so iterations 0 and 1), so that the pass reaches GDS and sign-off in
a working session. The first iteration took 73 minutes at eight threads and
left 55,615 markers, against 30,041 in the earlier trial on the same flow with
2,358 overflow; the second took about 67 minutes and left 26,687. The stage ran
9,194 s in all, at 23.8 GB peak.

Timed on the extracted wires of the routed database (func), the top reads
setup -211.3 ps at SS (TNS -138.2 ns), hold +4.4 ps at SS and -10.9 ps at FF
(TNS -0.41 ns): the detours around the markers cost another 80 ps against the
global routes.

Threshold swaps
---------------

The swap stage's search over the failing paths (every path within 5 ps of
setup at SS) stopped twice with a segmentation fault inside ``get_property`` on
a path point's pin, the second time with points without a pin skipped. The
fault was not found. Since the paths miss by about 210 ps, beyond what a swap
recovers, the top's stage now takes no swaps and writes an empty list; the
slice's stage is unchanged.

Final database and GDS
----------------------

The final stage filled the rows, extracted the wires and read the same setup
-211.3 ps at SS and hold -10.9 ps at FF; 64,913 cells, LVT 33.2%, RVT 52.6%,
SLVT 14.3%. The GDS (198 MB) merges the slice's own GDS into its four copies.
The picture shows the top's own wires over the slices' outlines; the horizontal
runs over slices 1 and 3 beside the east arm are the overflow's.

.. image:: snoop_filter_route.png

Sign-off run of the top
-----------------------

``signoff run signoff/snoop_filter.toml -j 12 --out build/signoff/snoop_filter
--record`` started on the routed top's GDS, with the slice's passing run of this
pass under build/signoff/sf_slice. When this record was written it had judged:

================  ======  =====================================================
Check             Result  Figures
================  ======  =====================================================
lock              PASS    2 of 2
size              PASS    2 of 2
placement         PASS    4 of 4
design            PASS    14 of 14
grid              PASS    7 of 7
structure         FAIL    5 of 6: 272 unread inputs not under [[allow]],
                          248 of them the reserved bits of the request and
                          response data that the interface guide marks ignored
bench             PASS    16 of 16
crossings         PASS    4 of 4
equiv             PASS    6 of 6, compared with test_scan_en at 0
coverage          PASS    3 of 3
parasitics        PASS    3 of 3
electrical        FAIL    10 of 19: slew over 320 ps at 390 pins at SS (worst
                          464 ps, the fan-out's slice-3 command buffer and the
                          crossbar's repeaters), 60 at TT, 93 at FF, in every
                          mode
slack             OPEN    43 of 54; setup -211.3 ps at SS in func and mbist
                          (1,988 of 22,655 endpoints, TNS -133.1 ns), output
                          setup -64.4 ps at core 5's snoop data, hold -10.9 ps
                          at FF (164 endpoints in func, 305 in shift), -4.3 ps
                          at TT, -7.3 ps at SS in shift; all under the pending
                          row
corners           PASS    14 of 14
gatesim           PASS    24 of 24
macros            PASS    15 of 15
power             PASS    3 of 3
rtl               PASS    7 of 7
lvs               FAIL    6 of 7: 765 shorts, VDD to VSS among them, from the
                          router's markers
ir                FAIL    0 of 2: 2.99% on VDD and 4.00% on VSS against 2.0%,
                          worst at the error-log SRAM (309 um, 120 um)
mutants           PASS    2 of 2
routing           FAIL    4 of 41: the router's rules, the most on M2 end-of-
                          line keep-out (4,173), V3 and V4 cut spacing (954,
                          717) and V2 cut shorts (153)
drc               FAIL    3 of 21: M4 horizontal spacing 1,270, M4 bends 568,
                          M4 vertical spacing 450, M5 vertical spacing 378 and
                          more; the first listed lie near x = 330 um in the
                          east arm
================  ======  =====================================================

The run then passed exceptions, constrained, clocks, sdc and levels, and
ended with ``SIGNOFF FAIL snoop_filter (not signed off): 22 passed; failed:
structure, routing, ir, drc, lvs, electrical; open: slack``. Each failed check
has its row in signoff/pending. Recorded figures (runs/signoff.csv): 49,597
cells at synthesis, cell area 9,399.8 um2, wire length 801,000 um, power
180.3 mW, setup -0.211 ns, hold -0.011 ns, 69,837 timed endpoints.

Own checks on the routed top
----------------------------

``make -k own-checks CHECK_THREADS=2`` on the final databases of both levels,
beside the sign-off run: scan shift PASS (20 chains, 29,418 of 29,418
flip-flops, the slices' 16 chains of 1,151 to 1,152 and the top's four of 2,749
to 2,750), four-state simulation PASS on the RTL, the slice's and the top's
final netlists, memory BIST PASS (35 SRAMs exercised and passing; a stuck bit
raises ``test_mbist_fail`` in way 5 of slice 2, in tracker bank 1 and in the
error log). Flat timing, boundary skew, flat IR and the final SLVT count had
not finished when this pass ended.
