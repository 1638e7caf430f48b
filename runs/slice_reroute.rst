Slice route with offset straps and padded cells
===============================================

The trial of record "Slice route time and IR drop, trial" went into the
committed flow and the slice was routed anew from it.

- The core M5 straps stand at an offset of 3.32 um on their 5.4 um pitch, so
  that each SRAM channel keeps two strap pairs clear of the halos, and each SRAM
  gets M5 straps every 1.08 um joined to the M6 straps.
- Every cell keeps one free site on each side in global and detailed placement,
  through the clock tree and the repairs after global routing.
- Global routing derates M2 by 0.6, M3 by 0.45, M4 by 0.25 and M5 and M6 by
  0.15, in place of a flat 0.25.
- A new stage after detailed routing extracts the wires, times the functional
  mode and lists the LVT and RVT cells of every path within 5 ps of setup at SS.
  The final stage swaps them to their SLVT twins, which have the same footprint
  and pins, so nothing is routed again.

Route
-----

Eight threads, on a machine shared with the top's clock-tree runs. Pin access
took under 20 s, against 8 minutes without the padding.

=====================  ==========  =========================
Iteration              Markers     Note
=====================  ==========  =========================
0                      7,057       10,257 in the earlier route
1                      765
2                      445
3                      14
4, 5                   7
6 (stubborn tiles)     0
=====================  ==========  =========================

Detailed routing took 6,702 s (1 h 52 min), against about 4 h 45 min at four
threads for the earlier route. Global routing had no overflow.

Timing and ECO
--------------

=======================================  ==============  ============
Extracted, func                          Setup, SS       Hold, FF
=======================================  ==============  ============
Routed database                          -6.1 ps         +3.7 ps
After the swap of 25 cells to SLVT       +23.2 ps        +3.7 ps
=======================================  ==============  ============

The final database has 31,085 cells (SLVT 1.0%), 58% of the core. Its clock
insertion is 259.8 ps mean at SS (261.3 ps before), so the top's clock tree,
built against the earlier views, sees the slice within 1.5 ps of what it
expected. The LEF abstract differs from the earlier one only in the implant
layers that the swap changed.

Sign-off
--------

The whole ``signoff run signoff/sf_slice.toml -j 4 --record`` on the new
database, every mode and corner, ended in 1,750 s with ``SIGNOFF PASS
sf_slice: 27 passed`` (not applicable: frozen, antenna, rebuilt, levels, goals,
faults, record). Its figures are in ``runs/signoff.csv``.

==========================  =================  ==================
Figure                      Earlier route      This route
==========================  =================  ==================
Setup slack, worst          +6.9 ps            +23.2 ps
Hold slack, worst           +4.7 ps            +5.1 ps
IR drop VDD / VSS           0.65% / 0.68%      0.36% / 0.33%
Power                       33.6 mW            33.6 mW
Wire length                 not recorded       190,970 um
==========================  =================  ==================

IR drop, the one miss of the earlier route, now meets 0.4% fed at the top's M7
crossings as before, so its pending row is gone. Three mutants survive at this
level as before (record "Mutant survivors"); the DRC check passed with 14,590
markers in 15 rules that the kit's stock blocks break too, which sign-off does
not judge.
