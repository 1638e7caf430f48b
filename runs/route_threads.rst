Detailed routes at fourteen threads
===================================

Commit daec313 runs the slice's and the top's detailed routes at 14 threads
(``ROUTE_THREADS``) and every other stage at 8 (``THREADS``). The reason is
time: the requirements' exit criteria ask for ``make signoff`` from a clean
checkout within one working session, and at 8 threads the two routes took
about 3 h 30 min of it (slice 6,702 s, record "Slice route with offset straps
and padded cells"; top 5,225 to 6,002 s, record "Top routed on the redrawn
spine"). Each route runs while no other stage does, so the cores were idle.

Run: ``make signoff`` in a fresh clone of commit 3c4a06b with an empty build
folder (the release run of record "Release 1.0").

Slice route, same global route database content
-----------------------------------------------

The slice's flow up to global routing repeated the committed figures exactly
(31,085 cells; repaired setup +5.3 ps at SS, hold +10.1 ps at FF; SLVT 1.0%).
The detailed router's markers after each iteration, and the iterations' wall
times, from ``build/sf_slice/logs/route.log``:

=========  ===============  ===============  ===============
Iteration  Markers          8 threads        14 threads
=========  ===============  ===============  ===============
0          7,057            28 min 46 s      13 min 23 s
1          765              46 min 39 s      18 min 29 s
2          445              not kept         8 min 46 s
3          14               not kept         4 min 58 s
4, 5       7, 7             not kept         41 s
6          0                not kept         5 min 33 s
whole      0                6,702 s          3,144 s
=========  ===============  ===============  ===============

The marker counts are the same at every iteration and the wire length ends
at 190,971 um, as at 8 threads, so the router's result does not depend on its
thread count here. The routed slice's sign-off figures are those of the
committed run: setup +23.2 ps at SS, hold +5.1 ps at FF, IR drop 0.36%, SIGNOFF
PASS. Peak memory was 15.3 GB, against about 13 GB at 8 threads.

A sample of the 8-thread route with ``perf`` (previous session) put 23% of its
time in the router's minimum-spacing lookups while it marks the cost of fixed
shapes: the SRAM grids' M5 straps every 1.08 um with their vias, the SRAMs'
obstructions and the slice's reserved-stripe obstructions. That cause is not
changed; it stays a lever for a later run.
