Top: wire estimates of the global route against the routed extraction
=====================================================================

In the release 1.0 run the top read -36.6 ps of setup slack at SS on the
global route's estimates and -77.2 ps on the extracted wires of the detailed
route, before its threshold swaps. Repair at global route therefore worked on
delays that came out about 40 ps short at the worst path. This record
measures where the estimate and the extraction part, net by net and path by
path, and proposes wire settings for the estimates on the global routes.

Every figure comes from the release 1.0 build (commit 3c4a06b), timed in
OpenROAD at SS in the functional mode (the functional and common SDC,
propagated clocks, 5% OCV), with the flow's extraction (``snoop_filter.spef``,
and ``eco.spef`` of the routed database before the swaps). Sign-off's own SS
extraction gives the same worst slack, -13.579 ps. The measuring scripts were
kept outside the repository. Three estimates were compared:

- The flow guides are the global routes that the global route stage stored in
  ``6_1_grt.odb`` and that the detailed router followed. For the final
  netlist the release's 1,198 threshold swaps are applied to them.
- A fresh global route was run again on the placement of ``6_final.odb``, with
  the routed wires dropped in the session, at the flow's layer range and
  adjustments and with three congestion passes.
- Pre-swap means the flow guides on the netlist of ``6_1_grt.odb``, against
  ``eco.spef``. This is the netlist that repair at global route works on.

The flow guides give back the stage's own figure, so the estimate is the one
the flow used::

  slack repaired func slow: setup -36.6 ps (total -1284.7)     (global route stage, SS and FF loaded)
  slack estimated_base func slow: setup -36.6 ps (total -1276.4)   (flow guides, SS only)
  slack extracted func slow: setup -77.2 ps (total -6963.2)        (eco.spef)

Nets
----

Ratios are extracted over estimated, for nets of at least 1 fF estimated, on
the final netlist with the flow guides. Elmore delays run from the driver to
each sink with the Liberty pin capacitances added. The extracted coupling
capacitance is grounded, as the timer does.

=====================  ======  ===========  =====  ===========  ===========
Class                  Nets    C, median    C,     R, median    Elmore,
                               (p10-p90)    sum    (p10-p90)    median
                                                                (p10-p90)
=====================  ======  ===========  =====  ===========  ===========
clock                  1,516   0.86         0.90   0.80         0.82
                               (0.69-1.02)         (0.72-0.87)  (0.54-1.12)
over the slices        1       0.89         0.89   1.07         0.87
arms, over 20 um on    792     1.15         1.18   0.97         1.25
M6 and M7                      (0.94-1.42)         (0.91-1.01)  (0.97-1.68)
arms, other            12,129  1.01         1.02   0.94         1.16
                               (0.75-1.20)         (0.78-1.06)  (0.83-1.50)
=====================  ======  ===========  =====  ===========  ===========

A fresh global route gives nearly the same medians (clock C 0.86 and R 0.80,
arm nets on M6 and M7 C 1.14 and R 0.92, other arm nets C 1.01 and R 0.93),
with a wider spread of resistance (0.62 to 1.06 for the arm nets on M6 and
M7).

===============  ======  =========  =========  ==============
Highest routed   Signal  C, median  R, median  Elmore, median
layer            nets
===============  ======  =========  =========  ==============
M3               1,443   0.91       0.87       1.02
M4               6,072   0.96       0.91       1.11
M5               2,934   1.08       0.96       1.21
M6               1,722   1.14       0.98       1.23
M7               751     1.15       0.97       1.26
===============  ======  =========  =========  ==============

No class of long nets crosses the slices. The routed top has 58 um of wire
over the slices, on one net, and the stored global routes 55 um on M6 and M7,
at the slices' pin edges. Every long top net runs in the arms of the spine.

A fit of the extracted capacitance and resistance of every signal net to the
global routes' per-layer lengths gives the values below. Against the routed
lengths the extraction's own resistance lies 3 to 14% below the platform's
values on M3 to M7. The global route counts twice the M2 length that the
router uses (163,500 against 78,621 um), and 15% fewer vias.

=====  ================  =============  =========
Layer  C, flow (fF/um)   C, fit         R, fit
                                        / flow
=====  ================  =============  =========
M2     0.185             0.150          0.75
M3     0.154             0.157          0.98
M4     0.189             0.210          0.99
M5     0.172             0.190          0.98
M6     0.176             0.224          0.97
M7     0.147             0.183          0.93
=====  ================  =============  =========

Three effects remain that no total shows:

- Coupling is 58% of the extracted wire capacitance (60.0 of 103.0 pF), and
  the long parallel buses of the arms carry the most. The home and scan-in
  wires of about 165 um read up to 1.5 times their estimated capacitance
  (test_scan_in[17]: 46.2 against 31.5 fF).
- The extraction puts a segment's coupling on one of its end nodes. On net8665,
  15.5 fF sits at the far end of a 1.64 kohm M5 segment. Over the 808 net
  stages of the worst 200 paths, the timer's wire delays sum to 7,463 ps
  extracted against 5,886 ps estimated, although the capacitance of the same
  623 nets is only 5% higher and their resistance 6% lower.
- A fresh global route assigns the long nets' layers differently from the
  flow's own, and the router follows the guides that it gets. For example,
  net6328 is on M3 and M4 in the flow's guides and in the route, but on M6 and
  M7 in a fresh route. Its estimate is then 1.41 kohm, where the flow guides
  give 3.18 and the extraction 3.14 kohm. For the arm nets on M6 and M7, the
  p10 of the resistance ratio is 0.62 with a fresh route and 0.91 with the
  flow guides. No wire setting removes this spread, so estimates must come
  from the global route that the router is given, as the flow's are.

Paths
-----

The worst 200 setup paths of the extraction (one per endpoint) were timed
again through the same pins and transitions on each estimate. Differences are
extracted minus estimated, in ps, so a negative slack difference means that
the estimate was optimistic. The clock part is capture latency plus
reconvergence credit minus launch latency.

=========================  ======================  ======================
Part, median (p10 to p90)  Pre-swap, flow guides   Final, fresh route
=========================  ======================  ======================
slack                      -29.9 (-41.6 to -17.2)  -16.8 (-44.7 to +2.1)
clock                      -1.5 (-5.5 to +2.8)     -2.3 (-4.7 to 0.0)
data, wire delays          +14.7 (+7.3 to +26.6)   +11.1 (+0.7 to +23.8)
data, cell delays          +9.5 (+2.4 to +21.0)    +0.6 (-10.8 to +13.4)
=========================  ======================  ======================

The clock paths differ by 8 ps at the clk port, which is common to launch and
capture, and so they add little. The data path's wire delays make up the
difference, and before the swaps so do the cell delays that they slow down.
The largest single misses are the home output home_out_data[41] (165 against
65 ps of wire on a fresh route, which put it on M4 where the router used M2),
the 99-sink u_snoop_fanout buffer nets of 120 to 180 um on M2 and M3 (132
against 91 ps to their OA211 loads), and test_scan_in[17] (about 70 ps).

Proposed settings
-----------------

Capacitance is the fit above, and resistance is 1.5 times the platform's on M3
to M7. This factor is not a physical resistance. It was chosen from the path
timing, where it brings the data path's wire delays to agreement (median -0.4
ps before the swaps, -3.3 ps after), and it covers the far-end coupling and the
routed trees' shape. M2 keeps the platform's resistance, because the global
route already counts twice its routed length. Vias are unchanged. Factors of
1.0, 1.15 and 1.3 were also tried, and so was 1.1 times the fitted
capacitance, which read 17 ps pessimistic over the near-critical endpoints.

The settings belong in a procedure of their own in
``flow/snoop_filter/views.tcl``. It is called in
``flow/snoop_filter/global_route.tcl`` right after ``asap7_parasitics``, and
in ``flow/snoop_filter/report.tcl`` before ``estimate_parasitics
-global_routing``. Keep them out of ``asap7_parasitics``, which also feeds
the clock estimate of placement (``set_wire_rc -clock -layer M5``), the flow's
own IR analysis and the slice::

  proc top_global_route_rc {} {
    set_layer_rc -layer M2 -resistance 4.6231E-02 -capacitance 1.500E-01
    set_layer_rc -layer M3 -resistance 5.4488E-02 -capacitance 1.570E-01
    set_layer_rc -layer M4 -resistance 3.0462E-02 -capacitance 2.100E-01
    set_layer_rc -layer M5 -resistance 2.8951E-02 -capacitance 1.900E-01
    set_layer_rc -layer M6 -resistance 1.7793E-02 -capacitance 2.240E-01
    set_layer_rc -layer M7 -resistance 1.8797E-02 -capacitance 1.830E-01
  }

``set_wire_rc`` does not affect ``estimate_parasitics -global_routing``:
clock wires at 1 kohm and 1 fF per micron gave the same -19.4 ps on a fresh
route. Clock wires cannot be set apart from signal wires there. The clock part
of the path differences has a median between -2.3 and 0 ps with either
setting, and stays within -11 to +14 ps.

Re-estimated with these settings, the same 200 paths:

==========================  ========================  ========================  ========================
Slack difference (ps)       Pre-swap, flow guides     Final, flow guides        Final, fresh route
==========================  ========================  ========================  ========================
platform values, median     -29.9                     -16.3                     -16.8
(p10 to p90; min, max)      (-41.6 to -17.2;          (-38.8 to +0.7;           (-44.7 to +2.1;
                            -78.2, +5.0)              -72.0, +33.2)             -127.1, +33.9)
within 10 ps                7                         69                        68
proposed, median            -10.8                     +4.6                      +8.3
(p10 to p90; min, max)      (-27.1 to +0.8;           (-19.9 to +22.2;          (-20.5 to +27.4;
                            -44.9, +19.7)             -69.3, +41.0)             -91.4, +49.2)
within 10 ps                88                        120                       85
==========================  ========================  ========================  ========================

Over all endpoints that come within 50 ps of a miss in either timing, the
median difference is -17.8 ps with the platform values and +1.3 ps with the
proposal before the swaps. On the final netlist it is -12.8 and +12.8 ps with
the flow guides, and -13.2 and +15.3 ps with a fresh route. The design as a
whole reads as follows.

==================  ==========================  ==========================
Timing at SS        Pre-swap: worst, TNS,       Final: worst, TNS,
                    failing endpoints           failing endpoints
==================  ==========================  ==========================
extracted           -77.2 ps, -6.96 ns, 343     -13.6 ps, -37.2 ps, 4
flow guides,        -36.6 ps, -1.28 ns, 112     -18.0 ps, -25.4 ps, 2
platform values
flow guides,        -66.7 ps, -6.08 ns, 357     -10.1 ps, -22.5 ps, 5
proposed
fresh route,                                    -19.4 ps, -27.5 ps, 2
platform values
fresh route,                                    -22.7 ps, -149.1 ps, 17
proposed
==================  ==========================  ==========================

With these settings the median difference on the worst 200 paths is within
about 10 ps in all three cases. Before the swaps, where repair at global
route works, the estimate is still 10.8 ps optimistic at the median, and a
tenth of the paths miss by more than 27 ps. Those are the long buses and
high-fanout nets named above, whose error no per-layer value removes. Repair
at global route therefore still needs a setup margin of about 25 to 30 ps on
top of the proposed settings to cover nine paths in ten. The swaps put 1,198
cells of the failing paths on SLVT. After them the cell-delay part with the flow
guides falls from +9.5 to -0.3 ps, and the same settings read 5 to 15 ps
pessimistic.

Not checked
-----------

- No global route repair, detailed route or sign-off run used the proposed
  settings. How much repair, area and run time they add (the pre-swap
  estimate's TNS grows from -1.28 to -6.08 ns) and the routed result are not
  known.
- Hold and the FF corner, the shift and BIST modes, and the estimates of
  placement and clock tree synthesis (``set_wire_rc``) were not compared. The
  slice was not measured.
- With the flow guides, 11 output buffer pins have no route in the stored
  guides (EST-0026). Their port nets are estimated without the missing piece.
- Layer assignment of the long arm buses and of the 99-sink u_snoop_fanout
  buffer nets, or wider spacing on them, was not tried. These nets cause the
  largest remaining differences.

Trial at global route
---------------------

The proposed layer settings were tried once at global route on the clock-tree
database of the top run "Top routed on the derated slice views" (a copy of
``global_route.tcl`` with the six ``set_layer_rc`` lines after
``asap7_parasitics``, outside the repository, 8 threads). Before repair the
estimate read -104.0 ps at SS (TNS -15.0 ns), against -65.6 ps (TNS -5.1 ns)
with the flow's settings on the same database. That run repaired to +20.2 ps
on the flow's settings and then read -34.4 ps on its routed, extracted wires,
so the flow's estimate was about 55 ps optimistic at the worst path after
repair, in line with the measurement above. With the proposed settings,
``repair_design`` alone took over 30 minutes and had not finished when the
trial was stopped, so setup repair on them was not seen. The settings are not
in the flow.
