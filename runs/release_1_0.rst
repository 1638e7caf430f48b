Release 1.0
===========

The release run: ``make signoff`` in a fresh clone of commit 3c4a06b with an
empty build folder, on this machine's 15 cores (routes at 14 threads, every
other stage at 8, the slice's sign-off at 6), started on 2026-12-22 at 16:31 and ended at
21:31 after 18,012 s (5 h 00 min), exit status 2 (the failures below). Then ``signoff run --release`` at both levels: the slice's from commit
69c4b18, which differs from 3c4a06b only in ``signoff/pending`` (the DRC tool
row removed, since this run's DRC passes) and in run records, and the top's
from commit 19c19e1, which adds the top's figures in ``runs/signoff.csv``
renewed by ``signoff run --record`` on this build (``--record`` cannot be
combined with ``--release``; that run's verdict was SIGNOFF OPEN: ir, slack
and electrical open, the rest passing). No design, constraint or flow file
differs between these commits. A top-level GRT
trial (record "Top: repair margins, scan-out buffers and setup repair at
global route") ran beside this run from 17:45 to 19:20 at 8 threads, so the
stage times of that span are somewhat longer than on an idle machine.

Verdicts
--------

==============================  =============================================
Run                             Verdict
==============================  =============================================
make signoff, sf_slice          SIGNOFF PASS (28 passed; lock, frozen,
                                antenna, rebuilt, levels and faults not
                                applicable; the lock read as not applicable
                                because the clone stood where no locked copy
                                is beside it: ``signoff lock`` in the clone
                                then passed, 0 of 2 files changed)
make signoff, snoop_filter      SIGNOFF FAIL: 26 passed; open ir, slack,
                                electrical (on the pending list); failed
                                record (the recorded figures were the first
                                full pass's: setup -211.3 ps, 801,000 um of
                                wire, 49,597 synthesis cells)
release, sf_slice               SIGNOFF PASS with ``--release`` (29 passed, the
                                lock among them), commit 69c4b18
release, snoop_filter           SIGNOFF FAIL with ``--release`` (27 passed, record
                                and lock among them; ir, slack and electrical
                                failed, since a pending row does not count
                                there), commit 19c19e1
==============================  =============================================

The top's sign-off, item by item where it does not pass:

- slack: setup -13.6 ps at SS in func and mbist (4 of 23,547 endpoints, TNS
  -37.2 ps), from the tracker's complete-room flag into its after-last mask;
  hold -0.4 ps at SS in every mode on one scan-in connection (the fan-out's
  read pointer to core 7's snoop register). Before the 1,198 threshold swaps
  the routed top read -77.2 ps (TNS -6.96 ns).
- electrical: 60 pins over the 320 ps slew limit at SS, 51 at TT and 60 at FF
  in every mode, worst 439 ps at SS on a home input buffer (input1844/A) and
  450 ps at FF in the fan-out's slice-3 command buffer; and 20 scan-out ports
  meet their AND gates with no buffer between.
- ir: 3.34% on VDD and 3.78% on VSS at 1.0 times the power-virus power
  (178.8 mW, of which 157.1 mW in the SRAMs and the slices), against 2.0%, at
  the error-log SRAM.
- drc: passes (258 rules on 189 of 943 windows); the pending row of the sixth
  session, about router patches cut at window edges, is no longer needed.

Every other check passes: lock, design, bench, coverage, mutants, gatesim,
size, equivalence, rtl, structure, crossings, placement, macros, grid,
routing (no router marker), power, lvs, corners, parasitics, clocks, sdc,
constrained, exceptions, levels and goals.

The slice's figures repeat the committed run exactly: setup +23.2 ps at SS,
hold +5.1 ps at FF, IR drop 0.36%, 31,085 cells, 190,971 um of wire.

Own checks
----------

====================  ======  ==============================================
Check                 Result  Figures
====================  ======  ==============================================
scan shift            PASS    slice 4 chains, 4,605 flip-flops; top 20 chains,
                              29,872 flip-flops
four-state            PASS    the top's RTL, the slice's and the top's final
                              netlists
memory BIST           PASS    35 SRAMs exercised and passing; a stuck bit
                              raises test_mbist_fail
flat timing           FAIL    setup -43.5 ps at SS in func and mbist (TNS
                              -7.82 ns), -43.5 ps into the slices and -30.9
                              ps out, where timing on the slice's views reads
                              +5.1 and +15.6 ps; hold -0.4 ps
boundary skew         FAIL    the session at each corner (SS, then FF) did
                              not finish within its one-hour time-out; the
                              check walks up to 100,000 paths across the
                              boundary with their points on the flat top
utilization           PASS    slice 52.9% at the start, 58.0% final
SLVT share            PASS    slice 1.0%, top 17.6% (limit 32%)
DRC wires (M3, M4)    PASS    0 markers on the top's GDS
flat IR               PASS    2.05% VDD and 2.36% VSS at 1.25 times
                              the power-virus power, flat with four slices, at
                              the error-log SRAM (limit 3%)
====================  ======  ==============================================

Flat timing against the slice's views
-------------------------------------

The cause of the views' optimism is found at the slice alone. On the slice's
routed netlist with its SS parasitics, an input delay of 0 at ``req_line[0]``
with a 30 ps transition leaves 920.0 ps of setup slack under the views' SDC;
the slice's SS Liberty view in a one-instance wrapper, under the same SDC,
leaves 954.6 ps: 34.6 ps optimistic. With every ``set_timing_derate`` taken
out of the SDC, the netlist leaves 943.7 ps and the model written from it has
the same setup arc (45.6 ps) as the view written with the derates: the model
writer leaves the on-chip-variation derates out of the arcs, which accounts
for 23.7 ps of the 34.6. The other 10.9 ps are not yet explained. The fix
(derated arcs in the views, or offsets per pin from the netlist's timing) is
open; the top's flow closes timing against the optimistic views until then.

IR drop at the error-log SRAM
-----------------------------

Sign-off's solver lists the error-log SRAM (u_config/u_log/u_macro, placed
at 224.05, 115.30 um, 14.63 by 6.0 um) as one supply node at its centre,
(231.365, 118.416) um, at 0.6766 V, while the cells around it stand at
0.6941 V: 17.5 mV of the 23.4 mV drop on VDD lies between the grid around the
SRAM and that node, not in the M7 to M9 mesh. The SRAM's 2.5 mW is drawn at
one point there, and only one or two of the spine's M6 straps (5.4 um pitch)
cross the 6 um SRAM to bring it down from M7. The next grid change is M6
straps over the SRAMs at the SRAM grid's pitch, joined to its M5 straps and
to M7, judged by sign-off's ir on the routed top. The project's own solver
(``make ir-table``) also puts the error-log SRAM at one node at its centre,
and on the same database reads 1.67% there and 1.94% worst on VDD (at slice
3's supply pins); why sign-off reads 3.34% is not found.

IR table
--------

``make ir-table`` in this run (``build/ir_table/summary.txt``) gives the
figures of the specification's table (section Power and IR drop) unchanged:
slice 0.34% / 0.31% before and after; top alone 3.06% / 2.79% before, 1.94% /
1.91% after; flat at 1.25 times 3.75% / 3.45% before, 2.05% / 2.36% after
(VDD / VSS).

Stage times
-----------

Wall-clock from the start of make signoff: slice global route at 11 min,
slice route done at 63 min, slice views at 66 min, slice sign-off at 81 min;
top global route at 102 min, top route at 134 min, top GDS at 139 min, top
sign-off at 180 min; then the own checks, whose boundary skew sessions
took their two hours of time-out, and the IR solves of phase three, which
ended at 300 min.

Each stage's own time and peak memory (``scripts/release_record.py``, from
the ``logs/*.time`` files of each level):

sf_slice (seconds, peak GB):

===================  =======  =======
stage                seconds  peak GB
===================  =======  =======
abstract             5        0.4
cts                  239      1.3
cts_shift            41       1.2
eco                  64       1.4
final                65       1.7
floorplan            10       0.5
gds                  8        0.7
global               80       0.8
global_route         132      1.8
handoff_check_func   52       1.8
handoff_check_mbist  50       1.8
handoff_check_shift  54       1.8
pdn                  8        0.5
place                39       0.7
route                3,144    15.3
scan                 10       0.4
stitch               11       0.4
synth                93       0.4
views FF             28       1.1
views SS             25       1.1
views TT             28       1.1
===================  =======  =======

snoop_filter (seconds, peak GB):

===================  =======  =======
stage                seconds  peak GB
===================  =======  =======
cts                  501      2.3
cts_mbist            82       2.1
eco                  144      2.8
final                128      3.2
floorplan            13       0.5
gds                  21       1.1
global               277      0.9
global_route         754      2.9
handoff_abstract     8        0.7
handoff_check_func   108      3.4
handoff_check_mbist  116      3.4
handoff_check_shift  114      3.5
handoff_model_FF     61       1.4
handoff_model_SS     69       1.4
handoff_model_TT     65       1.4
handoff_sdc_func     85       2.7
handoff_sdc_mbist    85       2.7
handoff_sdc_shift    79       2.6
pdn                  11       0.5
pins                 9        0.5
place                487      1.8
route                1,913    25.8
scan                 10       0.5
stitch               8        0.5
synth                189      0.5
===================  =======  =======
