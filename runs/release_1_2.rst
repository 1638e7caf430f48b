Release 1.2
===========

Release 1.2 is the layout that the flow built from commit 249bdf3, with the
RTL that mends the two port faults (commit e817d07), judged by ``signoff run
--release`` at both levels at commit d36b277. Between 249bdf3 and d36b277
only the run records, the README and the recorded sign-off figures
(``runs/signoff.csv``) differ, so every flow stage, view and own check of the
build stands for d36b277 as well. The boundary skew check and the throughput
with a random slice for each request, both own checks of the project, fail in
it and stand in the pending list.

How the run was made
--------------------

The whole build ran in one fresh clone with its own build folder on this
project's 15-core machine, started empty, across two working sessions. It was
not one uninterrupted ``make signoff``:

- 2026-12-24, from 22:31: the slice's flow and views (``make slice-final
  slice-views``, 62 minutes, at commit cc601da, whose slice inputs equal
  249bdf3's), the slice's sign-off (SIGNOFF PASS, 29 passed, at 249bdf3),
  then the top from synthesis to GDS (131 minutes at 249bdf3), with most of
  the own checks on the routed databases. The top's first sign-off run was
  stopped unfinished at the end of that session (record "Both levels rebuilt
  for the port faults", which holds the stage figures and times).
- 2026-12-25, the same clone and build folder brought to commit 1a15a4a
  (records and README only): the top's sign-off with ``--record`` (05:06 to
  05:52, 8 jobs), its figures committed as d36b277; flat timing and boundary
  skew beside it (05:06 to 05:30, 2 threads); then the flat IR solve, the
  random-slice throughput check and the IR table; then ``--release`` at the
  slice (05:53 to 06:06, 6 jobs) and at the top (06:06 to 06:48, 8 jobs, with the
  IR table's last solves beside it for six minutes).

No flow stage was run in the second session, and no file of the build
folder that a stage writes was changed.

The top's first ``--record`` run moved these recorded figures (the power is
now counted over the power-virus window alone, commit edf3d82; the others
follow the rebuilt RTL and layout):

=====================  ===============  ===============
Figure, snoop_filter   Recorded before  Release 1.2
=====================  ===============  ===============
power_mw               171.35           173.48
setup_slack_ns         0.008495         0.008098
hold_slack_ns          0.007418         0.006442
synth_cells            50,986           50,874
timed_endpoints        72,489           72,215
wire_length_um         556,021          552,719
cell_area_um2          9,842.07         9,786.74
=====================  ===============  ===============

Verdicts
--------

==============================  =============================================
Run                             Verdict
==============================  =============================================
``--record``, snoop_filter      SIGNOFF PASS, 29 passed (frozen, antenna,
                                rebuilt, faults and record not applicable;
                                record wrote 18 figures), 47 minutes
``--release``, sf_slice         SIGNOFF PASS, 29 passed, the lock and record
                                among them (frozen, antenna, rebuilt, levels
                                and faults not applicable), 13 minutes
``--release``, snoop_filter     SIGNOFF PASS, 30 passed, the lock and record
                                among them (frozen, antenna, rebuilt and
                                faults not applicable), 42 minutes; its SDC
                                audits ended at 2,330 s, drc at 2,465 s
==============================  =============================================

Sign-off's figures, from the top's release run and the slice's:

================================  ==================  ==================
Figure                            sf_slice            snoop_filter
================================  ==================  ==================
setup, SS, every mode             +23.2 ps            +8.1 ps
hold, SS / FF                     +24.2 / +5.1 ps     +10.7 / +6.4 ps
worst slew, SS / TT / FF          282.2 / 249.9 /     265.6 / 267.8 /
                                  257.2 ps            281.9 ps
clock slew, TT                    36.1 ps             42.0 ps
port skew, SS                     28.0 ps             22.1 ps
IR drop, VDD / VSS, 1.0 x         0.37% / 0.33%       1.33% / 1.46%
power, power-virus window         33.9 mW             173.5 mW
cells at synthesis / placed       23,284 / 31,085     50,874 / 68,954
wire                              190,971 um          552,719 um
router markers, DRC, LVS          0, pass, pass       0, pass, pass
mutants, all / control            29 of 30, 18 of 20  28 of 30, 20 of 20
lines / branches                  100% / 100%         99.8% / 99.3%
================================  ==================  ==================

The top's two surviving mutants are those of record "Mutant survivors" (the
tracker's free slot bit 4 stuck at 1 and the decode clear flag reset to 1,
both in slice 2's logic as the top's draw places them).

Own checks
----------

====================  ======  ==============================================
Check                 Result  Figures
====================  ======  ==============================================
scan shift            PASS    slice 4 chains, 4,605 flip-flops; top 20
                              chains, 29,831 flip-flops
four-state            PASS    the top's RTL, the slice's and the top's final
                              netlists
memory BIST           PASS    35 SRAMs exercised and passing, a stuck bit
                              raising ``test_mbist_fail``
slice views           PASS    0 optimistic arcs at SS, TT and FF, at most
                              4.9 ps pessimistic
utilization           PASS    slice 52.9% at the start, 58.0% final
SLVT share            PASS    slice 1.0%, top 15.9%
DRC wires (M3, M4)    PASS    0 markers
flat timing           PASS    setup +6.0 ps at SS (+6.0 into the slices,
                              +20.1 out); hold +9.2 ps at SS, +6.4 ps at FF,
                              every mode; the views read setup 2.1 ps better
                              than flat at SS
flat IR, 1.25 x       PASS    1.69% VDD, 1.86% VSS (3% limit)
IR table              made    before the SRAM grids' straps 2.56% VDD and
                              2.33% VSS flat; after, as above
boundary skew         FAIL    56.0 ps against 29.3 ps at SS, 29.3 ps against
                              11.0 ps at FF, 58,640 pairs
throughput, random    FAIL    1.818 requests a cycle against 2.0
====================  ======  ==============================================

Flat timing ran 19.5 minutes, boundary skew 4.5, the flat IR solve 5.3 and
the IR table 19.

Boundary skew
-------------

The worst pair at both corners runs from u_slice1's command register
``cmd_snoop_tag[31]`` into the tracker's ``cmd_snoop_tag_q[63]``, which
captures too late. The slices' port registers spread over 48.6 ps at SS and
31.1 ps at FF below their clock pins; the top's registers that face a slice
spread over 115 to 139 ps at SS and 75 to 85 ps at FF. By
``scripts/boundary_windows.py`` on this run's pair reports:

======  =====  ===========================  ==============================
Corner  Bound  Capturing from a slice       Launching into a slice
======  =====  ===========================  ==============================
SS      29.3   2,416 of 5,287 need an       none of 559 need a later clock
               earlier clock, by up to
               26.7 ps
FF      11.0   1,325 of 5,287, by up to     232 of 559, by up to 17.9 ps
               18.3 ps                      (core 7's request registers)
======  =====  ===========================  ==============================

Forty registers both launch and capture, and each has a shift that meets every
pair, so the miss lies in the clock trees and not in the logic. The three
attempts at its cause stand in records "Top clock trunk, trial at the tree
stage", "Slice port registers on a clock branch of their own" and "Top clock
tree levelled at both corners, trial at the tree stage"; none is in the flow.

Afterwards, in the same clone at commit 654c588, ``make own-check-faults``
(06:49 to 07:10, beside CI) showed each of the eleven own checks failing on its broken
input and passing where its fault target expects it to, and ``.ci/run`` in a
fresh clone of 654c588 with an empty HOME passed 5 of 5 steps in 11 minutes,
as it did in a fresh clone of d36b277, the release's commit.

What was not run
----------------

``make signoff`` in one piece. Its time is an estimate from the parts above,
about 4 h 25 min.
