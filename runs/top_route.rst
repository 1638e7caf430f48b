Top route and sign-off
======================

The top with the new clock-gate enables and the levelled tree (record "Top clock
tree, gated branches and the slices' level") went on to global and detailed
routing, eight threads, on the routed slice's views.

Global route
------------

The first global route stopped before every congestion pass to drop the
double-spacing rule from one clock net at a time (GRT-0273), and each pass then
ran about a minute. The stage now takes the tree's non-default rules off the 486
clock nets that carry them before it routes. Over the slices the top has only
the open M6 stripes and M7, clear of cells and pins, so the upper layers are
derated less (M2 and M3 0.25, M4 and M5 0.15, M6 and M7 0.05, against 0.25
throughout).

=============================  ==============  ==============  ==============
Global route of the tree's     2 passes, flat  15 passes,      3 passes,
database                       0.25 (trial)    graded          graded
=============================  ==============  ==============  ==============
Overflow, total                4,977           1,742           2,358
Overflow over the slices       4,598           not split       2,351
Setup on the routes, SS        not timed       -246.2 ps       -107.3 ps
Hold on the routes, SS / FF    not timed       -350.7 ps / -   -1.4 / -13.3 ps
Run time                       about 2 min     13 min 47 s     about 4 min
=============================  ==============  ==============  ==============

A diagnostic pass of two congestion iterations with the graded derating read
-109.8 ps and +0.9 / -11.5 ps. Fifteen passes cut the overflow further but
detoured nets so far that setup fell by 140 ps and hold by 350 ps, so the stage
stops after three and leaves the rest to the detailed router. After its slew and
hold repairs the stage reads -104.8 ps (TNS -33.9 ns) at SS and hold met.

The overflow lies over slices 1 and 3 beside the east half of the horizontal
arm, at x = 200 to 340 um and y = 60 to 160 um, nearly all horizontal on M4 and
M6. Most of its nets are repair buffers' nets, then the recovery sequencer's, the
fan-out's, and the set and syndrome buses between the slices and the east units.
The east half of the 20 um arm carries every wire between the east units and
the centre, and the slices leave only a third of M6 open beside it.

Detailed route
--------------

The detailed router's first iteration ran 53 minutes and left 30,041 markers,
against 7,057 for the slice's whole first iteration. The second iteration had
reached 60% of its tiles with 17,460 markers after 38 minutes when the run was
stopped at the end of the session's working window, so the top has no routed
database, GDS or whole sign-off run yet. The markers follow the global route's overflow
over slices 1 and 3, which the router can only clear through the open M6
stripes and M7.

Rebuild from the committed flow
-------------------------------

The committed flow was then run in the build folder from synthesis (four
threads), so that the next pass starts from a top whose clock gates' delay nets
carry their own names. Its placement met setup, its tree read -68.6 ps (TNS
-14.0 ns, 128 gate delay buffers, 8,856 hold buffers) and its global route,
three passes, read 4,393 overflow and -146.6 ps before the repairs. The global
route's layer resources are about 13% smaller than in the run above with the
same derating, and the overflow nearly twice as large; the cause was not found
before the end of this pass.

Checks on the global-routed netlist
-----------------------------------

The project's simulation checks ran on the netlist of the global-routed
database, with the routed slice (``make check-scan-top check-xprop-top
check-bist-netlist`` with ``CHECKS_TOP_DB`` set to a copy of that database).

- They first refused the netlist: the clock-tree stage had given each gate's
  delay buffer and its output net the same name, so 131 names stood twice in
  one scope. The stage now names the nets apart; the checks ran on a copy with
  the nets renamed.
- Scan shift: PASS, 20 chains, 29,418 of 29,418 flip-flops shifted (the slices'
  16 chains of 1,151 to 1,152 and the top's four of 2,749 to 2,750).
- Four-state simulation: PASS, no control output unknown after reset.
- Memory BIST: PASS, all 35 SRAMs exercised and passing, and a stuck bit raises
  ``test_mbist_fail`` in way 5 of slice 2, in tracker bank 1 and in the error
  log.

Flat timing, boundary skew, flat IR and the SLVT count need the routed top and
its extraction, and have not run on it.
