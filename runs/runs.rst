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


Records
-------

- Slice first synthesis and the number of ways: cell counts and the choice of
  eight ways
- Slice placement: the slice's floorplan and placed timing
- Top synthesis and placement: the top's size and placed timing, which misses
- Bench, release of a set at the port: the release rule, the fix and the mutant
  scores

