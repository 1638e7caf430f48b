Catfish-SF runs
===============

Every run that decided something, at both levels. Timing is at the SS corner
with 5% OCV, 10% on the typical-only SRAM views and 27 ps of setup
uncertainty, with ideal clocks before the clock tree. Hold is not judged before
the tree. The records beside this table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS, SS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis
     - sf_slice
     - synthesis
     - not timed
     -
     -
     -
     -
     - 24,956 cells
     - Slice first synthesis
   * - nine ways
     - sf_slice
     - synthesis
     - not timed
     -
     -
     -
     -
     - 25,208 cells
     - Slice first synthesis
   * - slice placement
     - sf_slice
     - detailed placement
     - +13.4 ps
     - 0
     - not judged
     - not routed
     - not routed
     - 9,195 um2 on 163.2 x 108.8 um
     - Slice placement
   * - slice clock tree
     - sf_slice
     - global route
     - +5.5 ps
     - 0
     - +10.0 ps (FF)
     - 0
     - not routed
     - 163.2 x 108.8 um
     - Slice placement
   * - top, first RTL
     - snoop_filter
     - global placement
     - -524.8 ps
     - -479 ns
     - not judged
     - not routed
     - not routed
     - 50,607 cells
     - Top synthesis and placement
   * - top placement
     - snoop_filter
     - detailed placement
     - -166.2 ps
     - -94.5 ns
     - not judged
     - not routed
     - not routed
     - 50,490 cells on the die
     - Top synthesis and placement

   * - top pipelining trial
     - snoop_filter
     - detailed placement, provisional slice views
     - -0.5 ps
     - -0.002 ns
     - not judged
     - not routed
     - not routed
     - 49,046 cells
     - Top pipelining for placed timing
   * - slice sign-off
     - sf_slice
     - routed GDS, whole sign-off
     - +6.9 ps
     - 0
     - +4.7 ps (FF)
     - 0
     - 0 router markers
     - 57.2% of 17,470 um2
     - Slice routing and sign-off
   * - top on routed slice views
     - snoop_filter
     - clock tree; global route stopped
     - -305.3 ps
     - -206.0 ns
     - +5.1 ps (sign-off)
     - 48,504
     - not routed
     - 66,694 cells, spine rows 58.6%
     - Top level on the routed slice's views

   * - top boundary RTL trial
     - snoop_filter
     - detailed placement, density 0.62
     - -127.3 ps
     - -0.75 ns
     - not judged
     - not routed
     - not routed
     - 47,824 cells
     - Top RTL for the routed slice's boundary

   * - top, new RTL, committed flow
     - snoop_filter
     - detailed placement, density 0.62
     - -115.2 ps
     - -1.5 ns
     - not judged
     - not routed
     - not routed
     - 47,824 cells
     - Top RTL for the routed slice's boundary

   * - top, fence fixes
     - snoop_filter
     - detailed placement, density 0.62
     - -6.7 ps
     - -0.08 ns
     - not judged
     - 10,692 (trial, previous RTL)
     - not routed
     - 51,865 cells, spine rows 41.9%
     - Top fences and congestion

   * - top, fence fixes, clock tree
     - snoop_filter
     - clock tree
     - -150.5 ps
     - -47.4 ns
     - +4.8 ps (FF)
     - not routed
     - not routed
     - 63,436 cells
     - Top fences and congestion

   * - slice route, offset straps and padding
     - sf_slice
     - sign-off, SIGNOFF PASS
     - +23.2 ps (after 25 SLVT swaps; -6.1 ps routed)
     - 0
     - +5.1 ps (FF)
     - 0
     - 0 router markers; sign-off drc passes
     - 31,085 cells, 58% of the core
     - Slice route with offset straps and padded cells
   * - top, gate delays on the previous RTL
     - snoop_filter
     - clock tree, before hold repair
     - -121.5 ps
     - -25.4 ns
     - not repaired
     - not routed
     - not routed
     - previous RTL
     - Top clock tree, gated branches and the slices' level
   * - top, new gate enables, gate delays
     - snoop_filter
     - clock tree
     - -78.4 ps
     - -13.2 ns
     - +3.2 ps (FF)
     - not routed
     - not routed
     - 66,255 cells
     - Top clock tree, gated branches and the slices' level
   * - top, slices level with the late mean
     - snoop_filter
     - clock tree
     - -63.2 ps
     - -9.9 ns
     - +2.9 ps (FF)
     - not routed
     - not routed
     - 66,175 cells
     - Top clock tree, gated branches and the slices' level
   * - top, global route, 15 congestion passes
     - snoop_filter
     - global route (stopped in repair)
     - -246.2 ps
     - -93.0 ns
     - -350.7 ps (SS)
     - 1,742
     - not routed
     - 66,175 cells
     - Top route and sign-off
   * - top, global route, 3 congestion passes
     - snoop_filter
     - global route and repair
     - -104.8 ps
     - -33.9 ns
     - 0.0 ps (FF)
     - 2,358 (2,351 over the slices)
     - not routed
     - 66,175 cells and repairs
     - Top route and sign-off
   * - top, detailed route
     - snoop_filter
     - detailed route, stopped in its second iteration
     - -104.8 ps on the global routes
     - -33.9 ns
     - 0.0 ps (FF), global routes
     - 2,358 at the start
     - 30,041 markers after iteration 0; 17,460 at 60% of iteration 1
     - 66,175 cells and repairs
     - Top route and sign-off
   * - top, committed flow rebuilt in build/
     - snoop_filter
     - global route (before its repairs, when this table was written)
     - -146.6 ps on the global routes (-68.6 ps after the tree)
     - -37.2 ns
     - -38.6 ps (FF) before repair
     - 4,393
     - not routed
     - 8,856 hold buffers at the tree
     - Top route and sign-off
   * - slice, rebuilt in an empty build folder
     - sf_slice
     - signoff run, SIGNOFF PASS
     - +23.2 ps
     - 0.0 ns
     - +5.1 ps (sign-off)
     - 0
     - 0
     - 31,085 cells, 58.0%
     - Top first full pass
   * - spine trials A to E (provisional slice views)
     - snoop_filter
     - placement and a trial global route
     - not comparable (placed on the placed slice's view)
     -
     -
     - 20,385 (A, committed floorplan), 26,274 (E); B, C and D stopped in
       placement
     - not routed
     -
     - Top spine arrangement and clock-gate grouping trials
   * - clock gates grouped within 50 um (trial F1)
     - snoop_filter
     - clock tree and hold repair
     - -172.4 ps (placed on the placed slice's view)
     - -45.5 ns
     - +2.2 ps (FF)
     -
     -
     - 7,527 hold buffers, against 8,473
     - Top spine arrangement and clock-gate grouping trials
   * - clock multiplexer at the centre (trial G)
     - snoop_filter
     - clock tree and hold repair
     - -80.2 ps, against -74.2 ps
     - -9.9 ns, against -14.9 ns
     - +0.2 ps (FF)
     -
     -
     - 8,540 hold buffers, against 8,054
     - Top spine arrangement and clock-gate grouping trials
   * - top, first full pass
     - snoop_filter
     - detailed route, stopped after iteration 1
     - -211.3 ps routed and extracted (-130.7 ps on the global routes, -74.2 ps
       after the tree)
     - -138.2 ns
     - -10.9 ps (FF)
     - 3,855
     - 55,615 markers after iteration 0, 26,687 after iteration 1
     - 64,913 cells, SLVT 14.3%
     - Top first full pass
   * - redrawn spine, placement trials (strict slice abstract)
     - snoop_filter
     - global placement
     - +8.3 ps (no fences); five other arrangements diverged or failed
       legalization
     -
     -
     -
     - not routed
     - die 90,095 um2
     - Top spine drawn again
   * - redrawn spine, no fences (trial)
     - snoop_filter
     - global route and its repair
     - -162.7 ps (-35.1 ps placed, -153.6 ps after the tree)
     - -31.7 ns
     - +0.3 ps (FF)
     - 0
     - not routed
     - 62,513 cells, SLVT 14.8%
     - Top spine drawn again
   * - redrawn spine, committed flow
     - snoop_filter
     - global route and its repair
     - -42.8 ps (+20.0 ps placed, -54.7 ps after the tree)
     - -7.0 ns
     - -0.1 ps (SS), +0.1 ps (FF)
     - 0
     - not routed
     - 63,847 cells, SLVT 15.8%
     - Top spine drawn again
   * - redrawn spine, detailed route trial on 82fac4b's global route
     - snoop_filter
     - detailed route, fill and GDS
     - -72.7 ps routed and extracted, +8.4 ps after 2,510 threshold swaps
     - -14.8 ns before the swaps, 0 after
     - -24.3 ps (SS), -11.4 ps (FF)
     - 0
     - 0 markers after iteration 5; sign-off's routing, drc and lvs find nothing
     - 63,847 cells, SLVT 19.8% after the swaps
     - Top routed on the redrawn spine
   * - cross-arm registers (b653784), committed flow
     - snoop_filter
     - global route and its repair
     - -36.6 ps (+32.9 ps placed, -28.9 ps after the tree)
     - -1.3 ns
     - +5.1 ps (SS), +0.3 ps (FF)
     - 0
     - not routed
     - 64,180 cells after the tree, SLVT 16.5%
     - Top cross-arm paths
   * - release 1.0, make signoff from a clean clone of 3c4a06b
     - sf_slice
     - routed, signed off
     - +23.2 ps
     - 0
     - +5.1 ps (FF)
     - 0
     - passes
     - 31,085 cells, SLVT 1.0%
     - Release 1.0; Detailed routes at fourteen threads
   * - release 1.0, make signoff from a clean clone of 3c4a06b
     - snoop_filter
     - routed, sign-off open (slack, electrical, ir)
     - -13.6 ps after swaps (-77.2 ps before)
     - -37.2 ps
     - -0.4 ps (SS)
     - 0
     - passes
     - 66,921 cells, SLVT 17.6%
     - Release 1.0
   * - repair margins, scan-out buffers, setup repair at global route (trial)
     - snoop_filter
     - global route and its repair
     - -21.2 ps
     - -25.2 ps
     - +17.2 ps (SS), +11.6 ps (FF)
     - 0
     - not routed
     - 68,191 cells, SLVT 15.6%
     - Top: repair margins, scan-out buffers and setup repair at global route
   * - slice views from the routed slice's boundary timing (439e38c)
     - sf_slice
     - views and view check
     - view never optimistic, at most 4.9 ps pessimistic (SS, TT, FF)
     -
     -
     -
     -
     - release 1.0's routed slice
     - Slice views with derates and slews
   * - derated slice views, home port rows, SRAM straps, hold repair with setup margin (de15213)
     - snoop_filter
     - sign-off (--record), own checks
     - +5.0 ps (-34.4 before 250 swaps); -28.8 ps at global route
     - 0.0 ps
     - -1.05 ps (SS), +3.9 ps (FF)
     - 0
     - 0 markers; DRC passes
     - 69,339 cells, SLVT 15.7%
     - Top routed on the derated slice views
   * - clock trunk with boundary groups, trial on that top's placement (not in the flow)
     - snoop_filter
     - clock tree
     - -62.4 ps (flow's tree -37.4 ps)
     -
     - +5.0 ps (FF), every mode
     - not routed
     - not routed
     - 9,883 hold buffers at the tree
     - Top clock trunk, trial at the tree stage
   * - routed ECO stage on the derated-views top: 21 hold delay cells, incremental route (copy of that run)
     - snoop_filter
     - sign-off slack, flat timing at SS and FF
     - +5.0 ps
     - 0.0 ps
     - +9.9 ps (SS), +8.0 ps (FF)
     - 0
     - 0 markers
     - 69,360 cells, SLVT 15.7%
     - Hold delay cells on the routed top
   * - home repeaters, 2.0 um M8/M9 and slice M7 straps, ECO stage (c71d1b0; ECO stopped, swaps alone)
     - snoop_filter
     - sign-off (--record), own checks
     - +4.9 ps (-16.7 before 191 swaps); -8.5 ps at global route
     - 0.0 ps
     - +8.3 ps (SS), +3.2 ps (FF)
     - 0
     - 0 markers; DRC passes
     - 68,789 cells, SLVT 15.7%
     - Top routed with home repeaters and the wider grid
   * - west end port buffers and repeater island (b469380)
     - snoop_filter
     - global route
     - +16.4 ps
     - 0.0 ps
     - +12.4 ps (SS), +10.5 ps (FF)
     - 0
     - not routed
     - 0 slew misses on the estimates
     - Top routed with home repeaters and the wider grid
   * - slice port registers on a branch of their own (trial, copy of the slice's placement)
     - sf_slice
     - clock tree, placement estimate
     - +11.8 ps
     - 0
     - +9.7 ps (FF)
     - not routed
     - not routed
     - 10,077 um2; port-register spread 9.7 ps (SS), 7.1 ps (FF)
     - Slice port registers on a clock branch of their own
   * - top with the west island, ECO routed in full (flow 9f065cf)
     - snoop_filter
     - routed, ECO, signed off
     - +7.6 ps (-11.7 ps before 243 swaps)
     - 0
     - +7.2 ps (SS), +6.5 ps (FF)
     - 0
     - 0 router markers; sign-off drc passes; 6 M4.W.5 markers by the wire check
     - 69,482 cells, SLVT 15.6%
     - Top routed with the west island and the ECO routed in full
   * - ECO stage with slew repair before its full route (copy of the run above)
     - snoop_filter
     - routed ECO database, not finished or signed off
     - +8.5 ps
     - 0
     - +2.3 ps (SS), +7.1 ps (FF), flow's extraction
     - 0
     - 0 router markers
     - 70 repair buffers; no slew miss by the flow's timing
     - Top routed with the west island and the ECO routed in full
   * - top from the ECO stage again with the slew repair, pins on metal (flow 3eb8c40)
     - snoop_filter
     - routed, ECO, signed off: SIGNOFF PASS, 30 checks
     - +8.5 ps (-11.7 ps before 238 swaps)
     - 0
     - +12.9 ps (SS), +7.4 ps (FF)
     - 0
     - 0 router markers; sign-off drc passes; 0 markers by the wire check
     - 69,552 cells, SLVT 15.6%; no slew miss; boundary skew 57.9/34.8 ps against 30.7/10.7 ps
     - Top with the slew repair in the ECO stage and its pins drawn on metal
   * - release 1.1 run's tree stage, clock tracking measured (commit 6be47b9)
     - snoop_filter
     - clock tree, placement estimate
     - -55.3 ps
     - -2.34 ns
     - +6.0 ps (SS), +3.7 ps (FF)
     - not routed
     -
     - gated branches 6 to 10 ps early at FF against SS; slices +8 to +10 ps at FF
     - Top clock tree from SS to FF, at the tree stage
   * - release 1.1, first run: make signoff from a fresh clone of 6be47b9
     - both
     - routed, ECO, final; top sign-off failed on a time-out; not completed
     - +6.4 ps flat (slice +23.2 ps)
     - 0
     - +10.5 ps (SS), +6.4 ps (FF), flat
     - 0
     - slice drc passes; 0 markers by the wire check
     - 69,552 cells, SLVT 15.6%; boundary skew 57.9/34.8 ps against 30.7/10.7 ps
     - Release 1.1, first run (not completed, no release)
   * - release 1.1: make signoff in the clone of 6be47b9 again, then --release at both levels
     - both
     - sign-off, own checks, IR; make rebuilt no stage
     - +8.5 ps (slice +23.2 ps)
     - 0
     - +12.9 ps (SS), +7.4 ps (FF)
     - 0
     - drc passes at both levels; 0 markers by the wire check
     - SIGNOFF PASS at both levels with --release; boundary skew 57.9/34.8 ps against 30.7/10.7 ps
     - Release 1.1
   * - top tree levelled at both corners, trial B at the tree stage (patch against 5f70c7c, not in the flow)
     - snoop_filter
     - clock tree, placement estimate
     - -55.4 ps
     - -2.44 ns
     - +13.7 ps (SS), +4.2 ps (FF)
     - not routed
     -
     - 64,469 cells, SLVT 20.2%; boundary skew 39.8/25.4 ps against 39.3/13.8 ps (base 38.9/35.3)
     - Top clock tree levelled at both corners, trial at the tree stage
   * - port faults rebuild: slice, make slice-final slice-views from a fresh clone of cc601da, sign-off at a50a360
     - sf_slice
     - routed, views, sign-off
     - +23.2 ps
     - 0
     - +24.2 ps (SS), +5.1 ps (FF)
     - 0
     - drc passes
     - 31,085 cells; SIGNOFF PASS, 29 passed; IR 0.367% over the power-virus window
     - Both levels rebuilt for the port faults
   * - port faults rebuild, first routed top (bc1771b), stopped at its ECO stage
     - snoop_filter
     - routed, threshold swaps
     - -71.2 ps after 65 swaps (-115.2 before)
     - -229.8 ps
     - +12.8 ps (SS), +4.1 ps (FF)
     - 0
     - 0 router violations
     - test_mbist_en into the slices' mbist_en pins; port registers -45.3 ps with those held
     - Both levels rebuilt for the port faults
   * - port faults rebuild, second top (249bdf3): routed, ECO, final; sign-off stopped unfinished
     - snoop_filter
     - routed, ECO, final
     - +7.2 ps after 230 swaps (-54.5 before)
     - 0
     - +10.7 ps (SS), +6.4 ps (FF)
     - 0
     - 0 router markers; 0 markers by the wire check
     - 68,954 cells, SLVT 15.9%; sign-off slack, lvs, ir, routing passed before the stop
     - Both levels rebuilt for the port faults
   * - release 1.2: the second top's sign-off with --record, own checks, --release at both levels (d36b277, layout of 249bdf3)
     - both
     - sign-off
     - slice +23.2 ps, top +8.1 ps
     - 0
     - slice +5.1 ps, top +6.4 ps (FF)
     - 0
     - DRC pass at both levels; 0 router markers
     - top 68,954 cells, slice 31,085; SIGNOFF PASS at both levels with --release; boundary skew and random-slice throughput fail
     - Release 1.2

Records
-------

- Slice first synthesis and the number of ways: cell counts and the choice of
  eight ways
- Slice placement: the slice's floorplan and placed timing
- Top synthesis and placement: the top's size and placed timing, which misses
- Bench, release of a set at the port: the release rule, the fix and the mutant
  scores
- Top pipelining for placed timing: the fan-out and tracker pipelining, and
  the bench's fairness check
- Mutant survivors: the tests added for survivors and the five that no
  function test can see
- Early IR estimate of the placed floorplan: the split between slice and top
- Slice routing and sign-off: scan port names, the slice's feed points, its
  whole sign-off run and IR miss
- Top level on the routed slice's views: timing against the routed views, the
  clock tree and the global route's overflow
- Top RTL for the routed slice's boundary: the fan-out without a bypass and the
  registered take at the core ports
- Top fences and congestion: the flip-flops lost from their fences, the west
  fence, and the top placed within the goal
- Slice route time and IR drop, trial: the M5 offset that fixes the drop, and
  the padding and layer adjustments that shorten the route
- Slice route with offset straps and padded cells: the trial's fixes in the
  flow, the threshold-swap ECO and the slice's SIGNOFF PASS
- Top clock tree, gated branches and the slices' level: the clock-gate
  enables, the gated branches' delay and the slices' clock level
- Top route and sign-off: the clock nets' spacing rules, the graded derating
  and the congestion passes of the top's global route, and its detailed route
- Top spine arrangement and clock-gate grouping trials: where the recovery
  sequencer and the west fence could go, the clock gates' grouping and a
  clock multiplexer at the centre
- Top first full pass: both levels rebuilt in an empty build folder, the top's
  tree, global and detailed route, and its sign-off
- Top spine drawn again: the slice's closed abstract, the cut counts, the
  placement trials of the new spine and its global route without overflow
- Top cross-arm paths: the offers, flags and commands registered at their
  source, and the setup they gained before the detailed route
- Top routed on the redrawn spine: the detailed route without an iteration
  cap, the threshold swaps by pin slack, the repair on the routed wires that
  was set aside, where the hold buffers stand, and the top's sign-off run
- Detailed routes at fourteen threads: the routes' thread count, with the
  slice route's markers per iteration at 8 and 14 threads
- Release 1.0: the make signoff run from a clean clone, both levels' sign-off
  and release verdicts, own checks, stage times, and the causes found for the
  views' optimism and the error-log SRAM's drop
- Top: repair margins, scan-out buffers and setup repair at global route:
  two trials judged at global route
- Slice views with derates and slews: why the views were optimistic, the
  characterized boundary arcs, and the view check against the routed slice
- Boundary skew check without path enumeration: the register pairs from each
  slice pin's fan-in and fan-out, its run time and its figures on release 1.0
- Own IR solver against sign-off's ir: the inputs that differed, the fix and
  the corrected figures of release 1.0, and the SRAMs' power count
- Top clock tree and on-chip variation: where launch and capture clocks part
  on release 1.0's routed top, what the reconvergence credit leaves, where the
  hold buffers stand, and what a shared trunk would save
- Top global-route estimate against the routed extraction: per-net ratios by
  class and layer, the worst 200 paths both ways, and proposed layer settings
- Top routed on the derated slice views: the top rebuilt on the new views with
  the home port's buffers at its pins and straps over its SRAMs, its sign-off,
  flat timing, boundary skew and IR figures
- Top clock trunk, trial at the tree stage: the boundary windows below the
  slices' pins, the proposed trunk and its review, the tree built as a trial,
  and why it is not taken
- Hold delay cells on the routed top: the routed ECO stage, its hold margin
  from the flat check's gap, the DRT-1231 retry, and its sign-off slack and
  flat timing
- Top routed with home repeaters and the wider grid: the repeater island on
  the home wires, the wider grid, the ECO stage's stop on router markers, the
  fill of the islands, the top's sign-off, flat timing, boundary skew and IR
  figures, and the west end judged at global route
- Slice port registers on a clock branch of their own: where the slice's port
  registers stand below its clock pin, the branch built for them at the tree
  stage, and its spread, slack and buffer counts against the flow's tree
- Top routed with the west island and the ECO routed in full: the west end
  routed, the incremental ECO route's repeated shorts and the full route that
  replaced it, the swaps after it, the scan enable net's slew and the repair
  before the route, the west pins' M4 stubs, the top's sign-off and own checks
- Top with the slew repair in the ECO stage and its pins drawn on metal: the
  ECO stage run again with the slew repair on the routed extraction, the GDS
  with the top-level pins on their drawing layers, the top's first SIGNOFF
  PASS, its own checks, and where the boundary pairs stand by unit
- Top clock tree from SS to FF, at the tree stage: how the gated branches and
  the slices' taps, levelled at SS, stand at FF, stage by stage
- Release 1.1, first run (not completed, no release): make signoff from a
  fresh clone on a new machine, the slice's release verdict, the top's
  sign-off time-out, own checks, stage times, and the setup cost of meeting
  the boundary bound by the capture clocks
- Release 1.1: make signoff's second invocation in the first run's clone, the
  release verdicts of both levels, own checks and IR, and what stays open
- Top clock tree levelled at both corners, trial at the tree stage: the
  boundary pairs' clock windows on release 1.1, the SLVT tree and gates, the
  two-corner levelling and the slices' level at SS and FF in two trials
- Both levels rebuilt for the port faults: the RTL changes for the two port
  faults, the review that followed, the slice rebuilt and signed off, the
  first routed top that timed test_mbist_en into the slices, and the top
  built again
- Release 1.2: the rebuilt top's sign-off with its figures recorded, the own
  checks and IR table on the same build, the release verdicts of both levels,
  and the boundary pairs' clock windows
