Release 1.1
===========

Release 1.1 is the build of commit 6be47b9, made by ``make signoff`` in a
fresh clone of that commit with an empty build folder, on this project's
15-core machine, and judged by ``signoff run --release`` at both levels in
the same clone. The boundary skew check, one of the project's own checks,
fails in it, as it did in every run before it; that miss is open and is
stated below.

How the run was made
--------------------

``make signoff`` needs about 8 hours on this machine (an estimate: 353
minutes to the top's GDS in the first invocation below, and 124 minutes from
the second invocation's second phase to its end), longer than one working
session, so it ran in two invocations in the same clone and the same
build folder:

- The first, started on 2026-12-23 at 22:19 with the build folder empty,
  rebuilt both levels from the RTL through GDS, views and own checks (record
  "Release 1.1, first run (not completed, no release)", which holds its stage
  times). Its top sign-off failed on a 60-minute time-out of the SDC audit
  while other work shared the machine, and the session ended during its third
  phase.
- The second, ``make signoff`` again in the same clone on 2026-12-24 from
  06:10 to 08:39 (8,928 s), alone on the machine but for the slice's release
  run in its first phase. Make found every flow stage and every view up to
  date and rebuilt none of them (``Nothing to be done for 'top-final'`` and
  for ``views``); it ran its three phases: the slice's sign-off, then the
  top's sign-off beside the own checks, then the flat IR solves and the IR
  table. The top's SDC audits finished in about 51 minutes.

Between the two invocations nothing in the clone or its build folder was
changed. The stage figures are therefore those of the first invocation; the
verdicts below are the second's.

Verdicts
--------

==============================  =============================================
Run                             Verdict
==============================  =============================================
make signoff, sf_slice          SIGNOFF PASS, 28 passed (lock, frozen,
                                antenna, rebuilt, levels and faults not
                                applicable; the clone had no locked copy
                                beside it when this run started)
make signoff, snoop_filter      SIGNOFF PASS, 30 passed (frozen, antenna,
                                rebuilt and faults not applicable)
``--release``, sf_slice         SIGNOFF PASS, 29 passed, the lock among them
                                (06:11 to 06:37, 6 jobs)
``--release``, snoop_filter     SIGNOFF PASS, 30 passed, the lock among them
                                (08:48 to 10:01, 8 jobs, alone on the
                                machine but for one tree-stage trial at 4
                                threads; its SDC audits took about 55
                                minutes)
==============================  =============================================

The release runs ran in the clone at commit 6be47b9, with a read-only copy of
the locked limits beside it, as CI has.

Figures of the top's sign-off in make signoff: setup +8.5 ps at SS, hold
+14.4 ps at SS and +7.4 ps at FF in every mode; 69,552 cells; 556,021 um of
wire and 0 router markers; IR drop 1.32%; clock slew 46.8 ps; 72,489 timed
endpoints; 90,095 um2. The slice's: setup +23.2 ps, hold +5.1 ps, 31,085
cells, 17,762 um2. They repeat the first invocation's and the build-folder
runs' figures.

Own checks
----------

From the second invocation's log:

====================  ======  ==============================================
Check                 Result  Figures
====================  ======  ==============================================
scan shift            PASS    slice 4 chains, 4,605 flip-flops; top 20
                              chains, 29,872 flip-flops
four-state            PASS    the top's RTL, the slice's and the top's final
                              netlists
memory BIST           PASS    35 SRAMs exercised and passing
slice views           PASS    SS, TT and FF against the routed slice
utilization           PASS    slice 52.9% at the start, 58.0% final
SLVT share            PASS    slice 1.0%, top 15.6%
DRC wires (M3, M4)    PASS    0 markers
flat timing           PASS    setup +6.4 ps at SS (+6.4 into the slices,
                              +9.9 out); hold +10.5 ps at SS, +6.4 ps at FF;
                              the views read setup 2.1 ps better than flat
flat IR, 1.25 x       PASS    1.46% VDD, 1.68% VSS (3% limit)
IR table              made    before the SRAM grids' straps 2.55% VDD and
                              2.32% VSS flat; after, as above
boundary skew         FAIL    57.9 ps against 30.7 ps at SS, 34.8 ps against
                              10.7 ps at FF, 58,640 pairs
====================  ======  ==============================================

``make signoff`` exits 1 on the boundary skew check.

What stays open
---------------

The boundary skew miss. At SS the worst pairs run out of the slices, from a
slice's command registers into the fan-out's buffers and the tracker's
command registers, which capture up to 27 ps too late; at FF they run into
the slices, from the core ports' request registers, which launch up to 24 ps
too early against the slices' queue registers. By the check's own pair
reports every top register that faces a slice has a clock shift that meets
both corners (none is both a launcher that needs a later clock and a capture
register that needs an earlier one), so the miss is in the clock trees and
not in the logic. Three attempts at its cause are recorded: the clock trunk
with two boundary levels (record "Top clock trunk, trial at the tree
stage"), the slice's port registers on a branch of their own (record "Slice
port registers on a clock branch of their own"), and the top's tree levelled
at both corners (record "Top clock tree levelled at both corners, trial at
the tree stage"). None is yet in the flow.
