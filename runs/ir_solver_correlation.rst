Own IR solver against sign-off's ir
===================================

On release 1.0's routed top, the project's own solver (``scripts/ir_level.tcl``,
as run by ``make ir-table``) read 1.94% worst drop on VDD and 1.91% on VSS at
1.0 times the power-virus power, while sign-off's ir check read 3.34% and 3.78%
on the same database, worst at the error-log SRAM (u_config/u_log/u_macro).
The flat figure at 1.25 times comes from the same solver, so the gap had to be
explained before that figure could be used.

Both run OpenROAD's grid solver on the same grid, and both draw each macro's
current at one node at its centre. Given the same inputs, with the feed points
as pin boxes as sign-off gives them, the two agree within 0.011 mV at every
pin, so every difference came from the inputs. The comparison was made
pin by pin (287,114 instance pins a rail on the top, 261,671 on the slice)
between the solvers' voltage files and sign-off's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of the release run.

Cause
-----

Before the fix, the own solver read lower at every pin of the top. The median
gap was 1.5 mV on VDD and 2.0 mV on VSS. The largest gaps were at the top's
three SRAMs (11.7 mV at the error-log SRAM, 9.4 and 9.1 mV at the tracker
banks, on VDD). Four inputs differed, and they were changed one at a time on
VDD:

================================================  ==========  ========  ===================
Own solver on the top alone, VDD, 1.0 x           worst mV    worst %   median gap per pin
================================================  ==========  ========  ===================
as in release 1.0                                 13.55       1.94      -1.50 mV
with sign-off's power per instance                24.29       3.47      -0.69 mV
and sign-off's feed points                        24.33       3.48      -0.36 mV
and M8 and M9 at 0.401 ohm a square               24.45       3.49      +0.06 mV
and no Liberty view loaded                        23.36       3.34      0.00 mV
sign-off's ir                                     23.36       3.34
================================================  ==========  ========  ===================

Power was most of the gap. The own solver gave each of the top's three SRAMs
2.5 mW in place of its row in the power table, and each slice 28.74 mW with
its way SRAMs at 2.5 mW. Sign-off counts each SRAM at its row in the table
(about 3.1 mW for a way SRAM, 3.08 mW for the error-log SRAM and 6.04 mW for a
tracker bank) and adds the configuration's ``macro_mw`` to it (2.5 mW on each
of the top's SRAMs, none on the slice's). The error-log SRAM therefore draws
5.58 mW, each tracker bank 8.54 mW and each slice 33.60 mW, which is the slice
run's own total. The top then draws 178.8 mW in all, not 144.2 mW. Most of the
error-log SRAM's drop lies between its one supply node and the grid around it,
so its drop follows its own power closely.

The feed points differed too. The own solver fed each bump over a 16 um square
of M9, while sign-off feeds the four crossings of the net's M8 and M9 straps
under each pad that ``signoff/snoop_filter.toml`` lists, each as a box the
width of the 1.6 um strap. The kit gives M8 and M9 no resistance. The own
solver took 8.4e-3 and 8.9e-3 ohm a um from the extraction rules, that is
0.336 and 0.356 ohm a square over the 40 nm layer width. Sign-off takes M7's
0.401 ohm a square for both.

Reading the top SRAMs' Liberty views, which the own solver did for units, made
the solver add the timer's own power estimate of each SRAM (0.27 mW for the
error-log SRAM and 0.40 mW for a tracker bank at the default activity) to the
power set on it. It added 1.09 mV at the error-log SRAM with every set power
the same. With the SRAMs' set power at zero the extra drop was still there.

Fix
---

The IR scripts now read the database without any Liberty view. Each layer
gets the kit's resistance, as ohm a square or ohm a cut, on the technology
layers, with M8 and M9 at M7's 0.401 ohm a square (``ir_read_database`` in
``flow/common/ir_flat.tcl``). Every cell and SRAM draws its row of its level's
power table, and each SRAM also gets the ``macro_mw`` of its master from its
level's sign-off configuration (``ir_read_signoff_power`` and
``ir_table_power`` in ``flow/common/ir_workload.tcl``). Each net is fed at the
points of the same configuration, each written to the solver's source file as
a square the width of the strap it lies on. A point that lies on no strap of
its net, a missing configuration or an unparsed line fails the run. The top
alone counts each slice as a sink of the slice table's total, as sign-off
counts a hardened block. The flat solve (``scripts/ir_flat.tcl``) uses the
same power, sources and resistances, with the four slices' cells and grids in
place. ``flow/ir_table.mk`` passes the two configurations and names them in
the summary. ``ir_read_top``, which the early estimate in
``flow/snoop_filter/ir.tcl`` still uses, now also gives M8 and M9 M7's
resistance.

After the fix, the own solver agrees with sign-off within 0.2 mV at every pin
and within 0.02 points on each figure, on the slice and on the top. On the top
the worst drop per rail is within 0.01 mV. Every pin is within -0.110 to
+0.038 mV on VDD and -0.054 to +0.020 mV on VSS, and the median gap is
-0.017 mV and +0.001 mV. The largest differences lie by the tracker bank of
slices 0 and 1, near (189, 158) um. They come from the square source in the
solver's file against sign-off's pin box. With pin boxes in an experiment the
gap was at most 0.011 mV. On the slice every pin is within -0.08 to +0.02 mV.

Results
-------

All figures are from the databases and both levels' sign-off power tables of
the release 1.0 run (record "Release 1.0"). The "before" figures are the
release run's ``make ir-table``. The "after" figures are ``make ir-table`` with
``IR_TABLE_THREADS=2`` and the release run's databases and power tables, and
``make check-ir-flat``, in a separate build folder. The sign-off figures are
the release run's sign-off of each level. Sign-off has no flat solve and no
grid before the fix, and those rows have no sign-off figure.

=======  ======  =====  ====  ===========  ===========  ===========
Level    Grid    Scale  Rail  Sign-off     Own, before  Own, after
=======  ======  =====  ====  ===========  ===========  ===========
slice    after   1.0    VDD   0.36%        0.34%        0.36%
slice    after   1.0    VSS   0.33%        0.31%        0.33%
top      after   1.0    VDD   3.34%        1.94%        3.34%
top      after   1.0    VSS   3.78%        1.91%        3.78%
slice    before  1.0    VDD                0.34%        0.36%
slice    before  1.0    VSS                0.31%        0.33%
top      before  1.0    VDD                3.06%        6.15%
top      before  1.0    VSS                2.79%        5.59%
flat     before  1.25   VDD                3.75%        7.69%
flat     before  1.25   VSS                3.45%        7.00%
flat     after   1.25   VDD                2.05%        4.17%
flat     after   1.25   VSS                2.36%        4.73%
=======  ======  =====  ====  ===========  ===========  ===========

Some lines from the runs::

  ir top, own: 287107 cells (66921 drawing power) draw 21.785 mW and 3 SRAMs 22.673 mW at 1.0 x
  ir top: each slice a sink of 33.598 mW on its supply pins
  ir top: VDD fed at 80 points of signoff/snoop_filter.toml
  ir top: after VDD worst 23.35 mV, 3.34% of 0.70 V at 1.00 x, at u_config/u_log/u_macro (231.3650, 118.4160 um, fakeram7_64x28) of 287114 pins
  ir top: after VSS worst 26.44 mV, 3.78% of 0.70 V at 1.00 x, at u_config/u_log/u_macro (231.3650, 118.0320 um, fakeram7_64x28) of 287114 pins
  ir flat: 178.8 mW at 1.0 x, 223.6 mW at 1.25 x
  FAIL ir flat: VDD 4.17% at u_config/u_log/u_macro (231.3650, 118.4160 um), VSS 4.73% at u_config/u_log/u_macro (231.3650, 118.0320 um), after grid at 1.25 x power-virus power, flat solve with four slices, limit 3.0% a rail

The flat figure is now 1.25 times the top-alone figure at the error-log SRAM,
because the drop there is nearly all the SRAM's own current and the slices'
spread makes little difference to it. With the corrected solver, release 1.0
misses the specification's 3% flat limit on both rails (4.17% and 4.73%), so
``make check-ir-flat`` now fails on it. ``make check-ir-flat-fault`` still
fails on its lowered 0.5% limit and reports "PASS the IR check fails at a 0.5%
limit". A configuration with a feed point moved off its strap failed with
"FAIL feed point M9 (24.0, 6.54) lies on no VDD strap", and one with a garbled
point failed with "unparsed source line".

Not checked
-----------

The steps in the first table were run on VDD alone. The flat solve has no
sign-off counterpart, so its figure rests on the agreement of the top and the
slice. Current density was not compared. The early estimate
(``flow/snoop_filter/ir.tcl``) still reads the top SRAMs' Liberty views, so
it keeps their timer power of about 1.1 mW in all on top of its planned power.
After the change to M8 and M9 it ran to the end on release 1.0's placed top
(flat at 1.25 times, 1.90% on VDD and 2.29% on VSS, with planned power), but
its figures were not compared with an earlier run. The own
solver now follows sign-off's count of SRAM power. That count is above the
specification's 2.5 mW an SRAM (the top's SRAMs draw 5.6 to 8.5 mW, the way
SRAMs 3.1 mW), because sign-off adds ``macro_mw`` to the Liberty power and
does not replace it.

Decision
--------

Sign-off's configuration of the top set ``macro_mw`` to 2.5 mW on each of the
top's SRAMs on the reading that it replaced the Liberty power, so each SRAM
was counted twice. It is removed: every SRAM now draws its own Liberty power
at the workload's activity (3.08 mW for the error log, 6.04 mW for a tracker
bank, about 3.1 mW for a way SRAM), which is at or above the specification's
2.5 mW an SRAM. The figures above still carry the double count, since they
are the release run's.
