Top clock tree from SS to FF, at the tree stage
===============================================

The boundary skew check fails at FF by more than at SS (record "Top with the
slew repair in the ECO stage and its pins drawn on metal": 57.9 ps against
30.7 ps at SS, 34.8 ps against 10.7 ps at FF), and at FF the worst pairs are
the core ports' request registers into the slices' queues. This record
measures how the top's tree levels its branches at each corner. The tree
stage levels every branch at SS alone: the clock gates' delay buffers, and
the slices' taps against the top's registers (``flow/snoop_filter/cts.tcl``).

What was run
------------

``scripts/clock_tracking.tcl`` (added with this record; it changes nothing in
the database) on ``build/snoop_filter/5_cts.odb`` of the release 1.1 run,
``make signoff`` in a fresh clone of commit 6be47b9, with the slice views of
the same run, the placement estimate, both corners loaded, 1 thread. An
arrival is the mean of early and late, as the boundary check takes it. The
routed top was not measured, and the boundary check was not run on this
database.

Figures
-------

========================================  ======================  ======================
Figure                                    SS                      FF
========================================  ======================  ======================
top registers, mean (every register)      541.9 ps                332.6 ps
free registers (3,710), mean              542.1 ps                337.9 ps
free registers, least .. most             534.7 .. 555.7 ps       331.8 .. 348.1 ps
slices' registers against the free mean   +0.1 .. +1.8 ps         +8.1 .. +9.5 ps
gated registers (232 gates, 7,742),       -17.1 / +1.4 / +23.9    -16.7 / -7.1 / +5.0
gate means against the free mean
(least / median / most)
========================================  ======================  ======================

By the number of delay buffers ahead of the gate (all 232 gates are
``ICGx1_ASAP7_75t_R``; the delay buffers are ``BUFx2_ASAP7_75t_R``), with the
FF offset less the SS offset scaled by the free registers' FF/SS ratio
(337.9/542.1):

==============  =====  ================  ================  ==================
delay buffers   gates  SS offset, mean   FF offset, mean   FF beyond scaled SS
==============  =====  ================  ================  ==================
0               57     -7.1 ps           -10.3 ps          -5.9 ps
1               163    +3.1 ps           -6.6 ps           -8.5 ps
2               12     +6.6 ps           -6.1 ps           -10.2 ps
==============  =====  ================  ================  ==================

The eight core ports' request head gates (48 registers each) stand at -12.0
(core 4, no delay buffer) to +10.8 ps at SS, and at -12.1 to -1.2 ps at FF.

Stage by stage, from the clock multiplexer's output (189.7 ps at SS, 127.7 ps
at FF):

- slice 0: tap BUFx12 38.2 / 19.5 ps (SS / FF), 91 um crossing wire 13.1 /
  12.5 ps, pin BUFx12 39.5 / 23.3 ps, then the slice's own insertion, 260.0 /
  161.0 ps from its views; 352.6 / 218.4 ps in all (FF/SS 0.619).
- a free core 4 request register: two BUFx2 delay buffers, the tree builder's
  five BUFx16f, four tree levels; 355.2 / 214.0 ps (0.602).
- a gated core 4 request register: the two delay buffers, three tree levels,
  the ICG (32.9 / 16.4 ps), two BUFx16f; 340.1 / 197.9 ps (0.582).

Reading
-------

- Each gated branch arrives 6 to 10 ps earlier at FF than a free register
  that is level with it at SS: the ICG and the BUFx2 delay buffers, driving
  light loads, take about half their SS delay at FF (core 4's ICG 32.9 to
  16.4 ps, a delay buffer ahead of core 0's 29.5 to 14.8 ps), while the free path's large buffers and
  wires take 0.60 to 0.62 of it. The more delay buffers, the earlier.
- The slices, level with the free registers at SS, stand 8 to 10 ps behind
  them at FF: the slice's own tree and the crossing keep a larger share of
  their SS delay at FF than the top's tree does.
- Together, at FF the slices' registers stand about 15 to 18 ps behind a
  typical gated request register, before either side's own spread. The
  request head gates of core 4 (12 ps early at SS, since a delay buffer of
  about 27 ps would overshoot the 12 ps step) are the earliest launchers at
  FF, as the routed check also found.
- The gate levelling's step (insert a buffer while a gate is more than 12 ps
  ahead) leaves gates from -17 to +24 ps of the free mean at SS.

What this suggests for the next tree, not yet tried: level each gate and the
slices' taps at both corners rather than at SS alone, with a finer last step
(a sized buffer or gate) so that no gate stays 12 ps off at SS; and give the
levelling delay the same mix of cells and wire as the paths it stands beside.
Delaying the request registers to the slices' FF level costs setup at SS on
the request paths into the slices, which are among the top's worst
(record "Top clock trunk, trial at the tree stage").
