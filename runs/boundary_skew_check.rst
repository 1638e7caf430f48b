Boundary skew check without path enumeration
============================================

The boundary skew check (``make check-boundary``, ``scripts/boundary_skew.tcl``)
took its register pairs from up to 100,000 hold paths through the slice pins,
each with its points. On the flat routed top of release 1.0 it did not finish
within its hour at either corner, which counted as a failure.

It now takes, for each slice pin, the registers of its fan-in and fan-out
(``get_fanin -startpoints_only`` and ``get_fanout -endpoints_only``, through
the top and the slices but not through constants), each register's early and
late clock arrival at its clock pin, and each capture register's required time
from its one worst hold path. The exclusions (ports, SRAMs, constant drivers),
the bound (fastest clock-to-output, less the largest hold time and the 8 ps of
hold uncertainty) and the test (each pair's skew of mean arrivals at most the
bound) are unchanged. Every fan-in register now pairs with every capture
register behind the pin, where the old check took one path an endpoint, and
clock-to-output counts both edges, so the bound is the same or tighter. A
register without a clock or output arrival fails the check.

Results on release 1.0's routed top (the release run's databases and SPEF,
two threads):

========================================  ============  ============
Figure                                    SS            FF
========================================  ============  ============
session time                              137 s         134 s
pairs (into / out of the slices)          52,052/6,588  52,052/6,588
fastest clock-to-output                   43.9 ps       24.5 ps
largest hold time                         7.7 ps        5.0 ps
bound                                     28.2 ps       11.5 ps
worst pair skew                           43.5 ps       39.6 ps
result                                    FAIL          FAIL
========================================  ============  ============

The worst pair at SS is ``u_slice0/u_update/cmd_set[0]`` into the fan-out's
command buffer of slice 0, whose endpoint still has +47.3 ps of hold slack;
at FF it is core 3's request register into slice 2's queue. The slices' port
registers spread over about 49 ps at SS and 31 ps at FF, the top's registers
that face them over 106 to 131 ps at SS and 65 to 84 ps at FF, so the top's
clock tree is what breaks the bound. A ``report_checks`` of the SS worst pair
gave the same slack (47.3 ps), with 470.9 ps of launch clock, 600.1 ps of
capture clock and 26.4 ps of reconvergence credit.

The fault run (``make check-boundary-fault``, the top's registers clocked
100 ps late on an ideal clock) fails as it must::

  FAIL boundary skew fast: worst pair 132.3 ps (u_slice0/u_update/cmd_set[0]$_DFF_P_/CLK -> u_snoop_fanout/g_slice[0].u_buffer/first[81]$_DFFE_PP_/CLK), bound 8.2 ps, 58640 pairs, top clock ideal
  PASS the boundary check fails with the top's registers 100 ps late

Open: the check fails on release 1.0 at both corners. The fix is the top's
clock tree, not the check.
