Hold delay cells on the routed top
==================================

The top's flow now ends in a routed ECO stage between the threshold swaps and
the final database. ``eco.tcl`` chooses the swaps by pin slack as before. The
new stage (target ``top-eco``, database ``6_eco.odb``) applies them to
``6_route.odb``, lists in one session a mode the endpoints whose hold slack
lies below the margin at SS or FF (each corner its own scene), puts a BUFx2
RVT delay cell in front of each such load pin where the setup slack leaves
room, legalizes the new cells with every other cell locked, drops the wires of
the changed nets, routes them with ``global_route -start_incremental`` and
``-end_incremental`` and ``detailed_route``, extracts, and times every mode at
both corners again. It stops with an error on a router marker, an open net,
setup below zero, hold below zero, or a touched endpoint's setup below its
20 ps margin. ``final.tcl`` reads the ECO database, which already holds the
swaps.

The run was made on a copy of the database of record "Top routed on the
derated slice views", at 4 threads, not from a clean checkout.

Hold margin
-----------

The margin is 8 ps. The flat timing check read -2.0 ps at SS at
``u_home_port/u_input/tail[33]/D``, where the top's own session (the one that
matches sign-off's -1.05 ps at the worst endpoint) reads +4.55 ps. That
endpoint's gap is 6.6 ps, larger than the 1.0 ps between the two levels'
worst figures, so the margin covers it with 1.4 ps to spare. At 8 ps the three
modes list 21 endpoints; at 10 ps they list about 100, nearly all at FF.

Detailed route
--------------

The first attempt stopped after 21 minutes (23.1 GB peak)::

  [ERROR DRT-1231] Pin u_tracker/g_bank\[1\].u_bank/valid\[5\]$_SDFFE_PN0P_/SE does not have access point

The pin is a tracker flip-flop's scan enable at 167 um, far from every new
cell, on a net that was not touched. The stage now drops the wires of the net
that a DRT-1231 names and routes again, at most three times, and takes a list
of such nets from make (``TOP_ECO_REROUTE_NETS``), so that a repeat on the
same routed database spares the failed attempt. The second attempt was given
``net9471``, the net of that pin.
The second attempt routed clean: 136 markers after iteration 0, then 5, 2
and 0, with no antenna and no open net.

Figures
-------

The ECO's own sessions, one a mode with SS and FF as scenes, on the routed
database's extraction with the swaps applied (before) and on the ECO
database's extraction (after). Slack in ps:

======  ======  ==============  ==============  ===========  ==========
Mode    Corner  Setup before    Setup after     Hold before  Hold after
======  ======  ==============  ==============  ===========  ==========
func    SS      +5.0            +5.0            -1.0         +9.9
func    FF      +181.6          +176.4          +3.9         +8.0
shift   SS      +589.0          +588.9          -1.0         +9.9
shift   FF      +1002.7         +1002.6         +3.9         +8.0
mbist   SS      +5.0            +5.0            -1.0         +9.9
mbist   FF      +181.6          +176.4          +3.9         +8.0
======  ======  ==============  ==============  ===========  ==========

The 21 endpoints below 8 ps (the sign-off endpoint at -1.05 ps, ``tail[33]``
at +4.55 ps at SS, and 19 at FF between 3.9 and 7.9 ps) each took one
BUFx2_ASAP7_75t_R; the least setup slack among them was
274.5 ps, so none was refused. The cell count rose from 69,339 to 69,360, and
the SLVT share stays 15.7%. ``final.tcl`` on the ECO database reads the same
figures as the check (func SS +5.0 and +9.9 ps, FF +176.4 and +8.0 ps).

Sign-off's slack check on the final database (``signoff run --only slack``,
457 s) passes all 54 of its items. Its one failure is the pending row for the
top's slack, which nothing fails under any more, so the row is removed::

  figures: period_ns=0.909 setup_slack_ns=0.005016 hold_slack_ns=0.008007

======  =============  =============  ============  ============
Mode    Setup SS (ps)  Setup FF (ps)  Hold SS (ps)  Hold FF (ps)
======  =============  =============  ============  ============
func    +5.0           +178.5         +9.9          +8.0
shift   +5,341.6       +5,596.9       +9.9          +8.0
mbist   +5.0           +178.5         +9.9          +8.0
======  =============  =============  ============  ============

Flat timing (``make check-flat-timing``), slow corner::

  func   slow  flat propagated |       5.0         0.0      7.2       0.0 |                  5.9 / 13.8 |                137.6 / 14.5
               views      |       5.0         0.0      9.9       0.0 |                  7.9 / 11.1 |                135.3 / 14.7
               views error |       0.0                  2.7           |                  2.0 / -2.7 |                  -2.3 / 0.2
  PASS flat timing within the pending -0 ps setup and -0 ps hold

At FF, in a second run of the check with the fast corner only, flat reads
setup +180.6 ps and hold +6.4 ps in func and mbist (views +180.0 and +8.0 ps),
and hold +6.4 ps in shift. The verdict script over all twelve summaries
passes. The flat hold at SS went from -2.0 to +7.2 ps in func and mbist, and
from -1.0 to +9.9 ps in shift, so the pending row of the flat check is
removed. The views now read hold 2.7 ps better than flat at
the worst endpoint, within the 8 ps margin.

Stage times
-----------

==================================  =============  ==========
Step (4 threads)                    Time (s)       Peak (GB)
==================================  =============  ==========
hold search, func / shift / mbist   92, 86, 87     2.6
ECO route, first attempt (failed)   1,278          23.1
ECO route, second attempt           2,680          23.6
ECO check, func / shift / mbist     108, 104, 106  2.6
final                               145            3.3
==================================  =============  ==========

Of the second attempt's 45 minutes, pin access took 8.5, and the detailed
route read every net's guides and went over the whole die (31.5 minutes, 22
GB), although only 42 nets had lost their wires.

Open
----

- The retry on DRT-1231 inside the session has not run: the second attempt
  was given the net by name. A rebuilt top has other net names, so a clean
  ``make signoff`` leaves ``TOP_ECO_REROUTE_NETS`` empty and depends on it.
- The ECO's detailed route takes 45 minutes at 4 threads and 23 GB, because
  the router passes over the whole die. At make's 8 threads it is expected to
  be shorter, not measured.
- Electrical, DRC and the GDS of the ECO database were not run. The repair at
  global route was left as it is (the flow's layer settings with their 20 ps
  setup and 13 ps hold margins).
