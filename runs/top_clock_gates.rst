Top clock tree, gated branches and the slices' level
====================================================

After its clock tree the top missed setup by 150.5 ps at SS (record "Top fences
and congestion"). A count of the 1,181 failing endpoints by kind, on that
database with placement parasitics, showed three causes.

===============================================  =========  ==========
Endpoints                                        Count      Worst
===============================================  =========  ==========
core snoop buffer entries (data)                 925        -109.0 ps
command buffer offer register (data)             118        -43.1 ps
command buffer queue-entry gates (enable)        22         -150.5 ps
core snoop buffer gates (enable)                 14         -81.5 ps
command buffer offer-register gates (enable)     5          -137.0 ps
slice request pins                               about 80   -44.4 ps
===============================================  =========  ==========

- The tree builder puts the 232 clock gates on a tree of their own, apart from
  the 3,320 free registers, and levels the two only coarsely. The registers
  behind a gate were clocked 10 to 45 ps ahead of the free registers' mean, up to
  115 ps for single paths, so paths into them lost that much.
- The command buffer's gates took their enables through the retire and shift
  logic from the core ports, a full cycle of logic, and then lost the gated
  branch's depth and the gate's 79 ps setup on top.
- The slices were hung on the tree against mean_clock_arrival, the midpoint of
  the registers' early and late arrivals, while the tree nets' arrivals used to
  place them are late ones. The slices' registers stood 42 ps ahead of the top's
  late arrivals, so the top's paths into the slices were short by that much.

Fixes
-----

- The clock-tree stage measures, for each gate, the mean late arrival of the
  registers behind it, and puts BUFx2 buffers in front of the gate's clock pin,
  one a round, until that mean is within 12 ps of the free registers' mean
  (131 buffers on the current RTL).
- The command buffer's gates open on a superset of their loads formed from
  registers and the slice's pins, and the exact load selects the data at the
  flip-flops (RTL commit "Open the command buffer's clock gates from registers
  and pins"). The bench, coverage and mutants still pass at the top.
- The slices are hung so that their registers meet the top registers' late
  mean, with the crossing buffers' delay estimated from the distance (26 ps
  plus 0.48 ps/um, from the first tree's 72 ps over 95 um and 96 ps over
  145 um). The SRAMs keep their lead against the midpoint mean.

Results
-------

Each column is the committed flow's clock-tree stage on a placement with the
routed slice's views, eight or four threads, SS setup after the tree with
placement parasitics, before the hold repair.

=========================  =============  =============  =============  =============
Run                        committed      gate delays,   new RTL,       new RTL, gate
                           flow           old RTL        gate delays    delays, slice
                                                                        level
=========================  =============  =============  =============  =============
Setup WNS, func, SS        -150.5 ps      -121.5 ps      -78.2 ps       -63.2 ps
Setup TNS                  -47.4 ns       -25.4 ns       -13.2 ns       -9.9 ns
Register arrivals, 10%     553 to 591 ps  584 to 603 ps  560 to 592 ps  550 to 583 ps
to 90%, late
Hold buffers               8,849          not reached    9,776          9,696
=========================  =============  =============  =============  =============

The placement of the new RTL met setup at +1.8 ps with ideal clocks. After the
hold repair the last column reads -63.2 ps (TNS -9.9 ns) and hold +10.8 ps at
SS, +2.9 ps at FF; 66,175 cells, SLVT 14.0%.

What is left
------------

The worst endpoints are now the slices' request pins (-63 to -79 ps before the
slice fix), the command buffer's offer registers and the core snoop buffers,
all data paths of 650 to 750 ps across the spine. The tree's insertion is about
560 ps at SS, 420 ps of it after the clock multiplexer where launch and capture
part, so the 5% derate alone costs about 40 ps a path, and the same spread makes
almost 10,000 hold buffers. A tree with less insertion after the multiplexer, or
fewer and larger clock gates, would cut both; neither was tried.
