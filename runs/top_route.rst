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

The detailed router's first iteration ran 45 minutes and reported about 18,500
markers at 80% of its tiles, against 7,057 for the whole first iteration of the
slice. The route had not ended when this record was written, so the top has no
routed database, GDS or whole sign-off run yet.
