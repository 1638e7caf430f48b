Release 1.1, first run (not completed, no release)
==================================================

The release run: ``make signoff`` in a fresh clone of commit 6be47b9 with an
empty build folder on a new machine, on its 15 cores (routes at 14 threads,
every other stage at 8, the slice's sign-off at 6), started on 2026-12-23 at
22:19. Then ``signoff run --release`` at both levels on that build, from the
project's checkout at commits b8586e1 (slice) and 28bf664 (top, with one
uncommitted analysis script beside it), which differ from 6be47b9 only in run
records, the README and a read-only measuring script
(``scripts/clock_tracking.tcl``); no design, constraint or flow file differs.

Other work shared the machine during the run, so the stage times from
00:17 on are somewhat longer than on an idle machine: the slice's release
run at 6 threads (00:17 to 00:40), CI in a fresh clone at up to 12 threads
(00:46 to 01:02), three read-only sessions of one thread on the top's
tree-stage database (record "Top clock tree from SS to FF, at the tree
stage"), and the top's release run at 4 jobs beside make signoff's second
phase (from 04:15).

The run did not give a release. The top's sign-off inside make signoff
failed on a time-out: its SDC audit session (``timing/func/SS/audit.log``),
which the clocks, sdc, constrained and exceptions checks read, had not
finished after 60 minutes, while the top's release run, the own checks and
the flat sessions shared the machine with it (load about 17 on 15 cores from
04:15). The same checks passed on the same database content in the build
folder run, alone on the machine. The cause is the schedule of this session,
not the design: the top's release run was started beside make signoff's
second phase to fit the session. The session ended before the top's release
run and make signoff's third phase (flat IR and the IR table) had finished,
so those have no verdict here.

Verdicts
--------

==============================  =============================================
Run                             Verdict
==============================  =============================================
make signoff, sf_slice          SIGNOFF PASS (28 passed; lock, frozen,
                                antenna, rebuilt, levels and faults not
                                applicable; the lock read as not applicable,
                                since the clone has no locked copy beside it)
make signoff, snoop_filter      SIGNOFF FAIL: 24 passed; clocks, sdc,
                                constrained and exceptions failed on the SDC
                                audit's 60-minute time-out, and record failed
                                since the three figures that audit gives
                                (timed and excepted endpoints, exceptions)
                                were not measured
release, sf_slice               SIGNOFF PASS with ``--release`` (29 passed, the
                                lock among them), commit b8586e1
release, snoop_filter           not finished in this session (started 04:15
                                at 4 jobs; 24 checks had passed and none had
                                failed when the session ended)
==============================  =============================================

The top's figures repeat those of the build-folder run of record "Top with
the slew repair in the ECO stage and its pins drawn on metal": 232 threshold
swaps, 70 slew repair buffers and 26 hold delay cells in the ECO stage,
69,552 cells, SLVT 15.6%. The slice's repeat release 1.0: 31,085 cells,
setup +23.2 ps at SS, hold +5.1 ps at FF.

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
slice views           PASS    SS, TT and FF against the routed slice
utilization           PASS    slice 52.9% at the start, 58.0% final
SLVT share            PASS    slice 1.0%, top 15.6% (limit 32%)
DRC wires (M3, M4)    PASS    0 markers on the top's GDS
boundary skew         FAIL    57.9 ps against 30.7 ps at SS, 34.8 ps against
                              10.7 ps at FF, 58,640 pairs (as in the build
                              folder run)
flat timing           PASS    every mode at SS and FF: setup +6.4 ps at SS
                              (+6.4 into the slices, +9.9 out); hold +10.5
                              ps at SS and +6.4 ps at FF; the views read
                              setup 2.1 ps better than flat at SS
flat IR, IR table     not     make signoff's third phase had not started
                      run
====================  ======  ==============================================

Stage times
-----------

Wall-clock from the start of make signoff: slice route done at 87 min, slice
views at 109 min, slice sign-off at 131 min; top global route at 206 min
(its repair at global route took most of the stage's 3,908 s), top route at
258 min, top ECO route at 333 min, top GDS at 353 min.

Each stage's own time and peak memory (``scripts/release_record.py``, from
the ``logs/*.time`` files of each level):

sf_slice (seconds, peak GB):

===================  =======  =======
stage                seconds  peak GB
===================  =======  =======
abstract             7        0.4
cts                  480      1.3
cts_shift            64       1.2
eco                  78       1.4
final                118      1.7
floorplan            14       0.5
gds                  12       0.7
global               120      0.8
global_route         196      1.8
handoff_check_func   145      1.8
handoff_check_mbist  106      1.8
handoff_check_shift  130      1.8
pdn                  14       0.5
place                78       0.7
route                4,067    15.2
scan                 14       0.4
stitch               14       0.4
synth                159      0.4
views FF             560      1.1
views SS             570      1.1
views TT             571      1.1
===================  =======  =======

snoop_filter (seconds, peak GB):

===================  =======  =======
stage                seconds  peak GB
===================  =======  =======
cts                  1,025    2.4
cts_mbist            160      2.2
eco                  238      2.8
eco_check_func       161      2.6
eco_check_mbist      230      2.6
eco_check_shift      201      2.6
eco_route            3,780    30.2
eco_search_func      165      2.6
eco_search_mbist     176      2.6
eco_search_shift     171      2.6
eco_swap             210      2.7
final                331      3.2
floorplan            13       0.5
gds                  55       1.1
global               336      1.0
global_route         3,908    3.1
handoff_abstract     20       0.8
handoff_check_func   247      3.4
handoff_check_mbist  284      3.4
handoff_check_shift  223      3.5
handoff_model_FF     233      1.4
handoff_model_SS     220      1.4
handoff_model_TT     233      1.4
handoff_sdc_func     218      2.7
handoff_sdc_mbist    227      2.7
handoff_sdc_shift    210      2.6
pdn                  12       0.5
pins                 12       0.5
place                353      2.0
route                3,096    26.2
scan                 14       0.5
stitch               18       0.5
synth                290      0.5
===================  =======  =======

Setup cost of meeting the boundary bound by the clock
-----------------------------------------------------

On this run's routed top, ``scripts/boundary_setup_cost.tcl`` (added with this
record) reads the boundary check's SS and FF reports and, in a flat SS session
of the functional mode, the setup slack at each pair's capture register. For
each capture register it takes the clock shift at SS that would bring all its
pairs within the bound at both corners (the excess over the SS bound, or the
excess over the FF bound scaled by the pair's own SS/FF skew, whichever is
larger) and subtracts it from the register's setup slack. It is an estimate:
it moves only the capture side, and leaves out the moved registers' other
paths, hold and any repair.

The first run of the script took the path slack, which the timer gives in
ps, as seconds and multiplied it by 1e12, so its own summary line read no
miss. The fixed script (the committed one) was then run again on the same
build and gave the figures below (the first run's per-register report, with
the slack put back in ps, reads the same but 4.9 ps for the one miss, from its
rounding):

==========  ==================  =============  ==============  ================
direction   capture registers   need a shift   largest shift   miss after shift
==========  ==================  =============  ==============  ================
into        2,000               1,876          22.6 ps         1, by 5.0 ps
out of      3,491               1,332          32.5 ps         none; worst +19.0
==========  ==================  =============  ==============  ================

The one miss is a register of slice 2's request queue. By this estimate the
capture registers have the setup room to move: the slice's input port
registers earlier, by up to 23 ps at SS, and the top's registers that capture
from the slices earlier, by up to 33 ps. Moving the top's launching request
registers later instead, as the trunk trial did, costs their other paths
(record "Top clock trunk, trial at the tree stage").
