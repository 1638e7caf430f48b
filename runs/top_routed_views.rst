Top level on the routed slice's views
=====================================

This run takes the pipelined top (49,046 cells from synthesis) through placement and the clock
tree on the hand-off views of the routed slice (LEF abstract, Liberty written one corner a session,
clock insertion record). The placement trials before it used provisional views written from the
placed slice with ideal clocks. Global routing did not converge, so the run stops there.

Timing against the routed slice
-------------------------------

The routed slice's Liberty folds the slice's clock insertion (261 ps mean at SS) into its arcs and
gives it as ``min_clock_tree_path`` and ``max_clock_tree_path``. With ideal clocks OpenSTA takes
that delay back out ("macro clock tree delay"), so the placed timing is already the timing of a
tree that clocks the slice's registers level with the top's. Against these views the placed top
misses by 167 ps where the trial on provisional views met::

   func: setup WNS -167.1 ps, TNS -102169.4 ps
     -167.1 ps    125  u_slice3/cmd_valid ... -> u_core6/u_snoop
     -157.7 ps      4  u_core3/u_request -> u_core3/u_request
     -132.1 ps    183  u_core3/u_request -> u_slice*/req_*

A slice's command outputs arrive 203 ps after its registers' clock, and the path from them
through the fan-out's bypass and arbiter to a core's snoop register takes about 800 ps. A core's
request register reaches a slice's queue through the crossbar in about 800 ps too, against about
590 ps that the slice's setup (31 ps plus its insertion) leaves. The provisional views had no
insertion and a shorter clock-to-output, which hid both.

Clock tree
----------

The slices' and SRAMs' clock pins are taken off the clock net, the register tree is built, and
each is hung back on the tree net whose arrival suits it: a slice where its insertion puts its
registers level with the top's, through a BUFx12 by the tap and one by the pin, and an SRAM 10
to 50 ps ahead of the registers. Measured after legalization::

   insertion slow: top registers 549.6 ps mean
     u_slice0: pin 283.0 ps, registers 544.3 ps, -5.2 ps from the top's
     u_slice2: pin 309.4 ps, registers 570.7 ps, +21.1 ps from the top's
   insertion fast: top registers 330.1 ps mean
   register clock arrivals (slow, late): least 502.0, 10% 532.8, median 601.3, 90% 619.9 ps

The tree builder moves clock gates and the clock multiplexer next to the tree, far out of their
units' fences, and the legalizer then stopped (DPL-0017); 14,674 hold buffers later overfilled
the fences (DPL-0036, 265 cells). The fences are dropped after placement. The gated and free
registers form two groups about 70 ps apart, which makes the clock-gate enables of the cores'
egress buffers the worst endpoints (-305 ps) and costs 9,224 hold buffers, mostly on scan inputs.

Global routing
--------------

The scan enable reached its 11,264 flip-flops from one buffer, since placement repaired the
design under case analysis. Buffered first (303 buffers), the largest net has 96 pins, but the
router's extra iterations had not ended after 14 minutes. One pass with congestion allowed gives
48,504 overflow, nearly all horizontal::

   Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
   M2        513109   263656  51.38%      18 /  0 / 15407
   M4        925942   331174  35.77%      19 /  0 / 16338
   M6        983526   278871  28.35%       6 /  0 / 6576
   M7       1076816    96007   8.92%       0 /  7 / 5021

Of it, 23,473 lies in the 20 um horizontal arm (16,073 in its east 50 um, the fence of the home
port, configuration and recovery sequencer beside the log SRAM), 20,975 over the slices beside
the arms and 4,792 in the vertical arm. M7 is barely used.

.. table:: Stage results (SS setup, FF hold, THREADS=8)

   ==============  ======  =========  ========  ========  =====================  ======
   stage           WNS ps  TNS ns     hold ps   cells     spine rows             time s
   ==============  ======  =========  ========  ========  =====================  ======
   synthesis                                    49,046                           222
   floorplan                                              42.5%                  23
   global place    -191.1  -186.7                                                1,135
   placement       -167.1  -102.2     -29.9                                      882
   clock tree      -305.3  -206.0     +3.7      66,694    58.6%                  676
   mbist hold      -305.3  -206.0     +2.9                                       157
   ==============  ======  =========  ========  ========  =====================  ======

Global routing stopped with 48,504 overflow, so no later stage ran.

What failed or was not checked
------------------------------

No routed database, GDS or whole sign-off run exists for the top, and there is no routed
picture. Hold in scan shift was repaired with the functional mode's, which times the flip-flops'
scan inputs on the same tree; timed afterwards in shift it holds by 7.5 ps (SS) and 5.0 ps (FF)
on placement estimates. Setup in shift failed there only on the scan enable, still one buffer for
11,264 pins, which placement now buffers with the test enables free (not yet run). Stages through
the tree used the slice views written before the scan port fix; the views written after it (same
LEF and clock records, Liberty within 3 ps but for one hold arc) were used from global routing on.
The stages after global routing (route.tcl, final.tcl, gds.py, route_image.tcl) exist in the flow
and have never run.
