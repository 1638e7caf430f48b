Top: repair margins, scan-out buffers and setup repair at global route
======================================================================

The routed top of the release run (record "Release 1.0") misses setup by
77.2 ps at SS before its threshold swaps and 13.6 ps after, hold by 0.4 ps (SS)
and 1.0 ps (FF) on one endpoint, and the slew limit at 60 pins at SS; its 20
scan-out ports meet their AND gates with no buffer between. At global route
the same database read -36.6 ps after repair: the flow repairs setup only
before the clock tree, and repairs slew on the estimates with no margin.

The changes of trial 2 are committed after the release commit, so that
release 1.0's flow stays that of its run.

Trials, each from the release run's own scan database (same slice views, same
synthesis netlist, checked by checksum), judged at global route with its
repair. Not routed.

Changes tried
-------------

1. ``stitch``: a BUFx2 between each scan-out port and its gate, on all 20
   chains (``buffer_ports`` passes the RTL's AND gates by, since their enable
   is held low in func). The global route stage then upsizes a buffer that
   stands over 100 um from its pin, as for the other outputs.
2. ``place`` and ``global_route``: ``repair_design -slew_margin 20
   -cap_margin 20``.
3. ``global_route``: ``repair_timing -setup -setup_margin 20`` on the routed
   estimates, before hold repair.
4. ``global_route``: hold margin 13 ps in place of 10 (the detailed route
   lowered hold by up to 11 ps at FF, and the 10 ps margin left a 1.0 ps
   miss).

The first trial also set a flow-only fanout limit of 32 before each
``repair_design``.

Figures (SS unless named)
-------------------------

==========================  ======================  ==================  =======================
Stage                       Release run (3c4a06b)   Trial 1, fanout 32  Trial 2, changes 1-4
==========================  ======================  ==================  =======================
placement repair            283 buffers, 12 nets;   1,600 buffers, 281  345 buffers, 20 nets;
                            +32.9 ps, TNS 0         nets; -14.3 ps,     +32.9 ps, TNS 0
                                                    TNS -63.7 ps
clock tree, repaired        -28.9 ps, TNS -296.6    -95.1 ps, TNS       -28.9 ps, TNS -308.7
                                                    -30.5 ns
global route, before        -36.6 ps, TNS -1,272    -87.1 ps, TNS       -38.7 ps, TNS -1,685
repair                                              -49.0 ns; stopped
after setup repair          (none)                                      +20.0 ps
after hold repair and       -36.6 ps, TNS -1,285;                       -21.2 ps, TNS -25.2;
legalization                hold +12.5 / +8.5 (FF)                      hold +17.2 / +11.6 (FF)
hold buffers at global      2,564                                       3,778
route
cells, SLVT                 66,921, 15.8%                               68,191, 15.6%
slew misses on estimates    not counted                                 8
overflow                    0                                           0
global route stage time     754 s                                       1,966 s
==========================  ======================  ==================  =======================

Reading
-------

- The fanout limit of 32 buffered 281 nets, many of them on the critical
  select and enable nets, and cost 47 ps at placement and 66 ps after the
  tree. It is not kept.
- Setup repair at global route takes the worst slack from -38.7 to +20.0 ps.
  Hold repair and legalization then give back 41 ps: hold buffers land on
  paths that share their start with setup-critical ones. The end figure,
  -21.2 ps with TNS -25.2 ps, is 15 ps and 1.26 ns of TNS better than the
  release run's. The detailed route lost 40.6 ps against the global route's
  estimate in the release run; whether it loses the same here is not known
  until it is routed.
- The 20 scan-out ports now each have a buffer; whether the electrical
  check's port_buffers item passes is known only from a sign-off run on a
  routed database.
- Open for the next run: a setup pass after hold repair (or hold repair that
  keeps setup slack), then a detailed route of this database.
