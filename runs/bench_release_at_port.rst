Bench: release of a set at the port
===================================

The first bench runs on the complete RTL passed nine of twelve runs. Sharing,
errors and backpressure failed, and so did one random seed in about twenty, all
on one rule of the interface guide: a set stays busy until its requester has
taken the Complete. The RTL released the set when the Complete entered the core
port's egress buffer::

    BENCH FAIL: cycle 634, test sharing: Complete to core 4 for line 2c623739c52
      (slice 2 set 20) before the earlier work on its set finished: slice 2 set 20:
      core 7 opcode 1 line 040821cd852, snoops expected 01100000 taken 01100000 ...
    BENCH FAIL: cycle 1413, test errors: SnpSetInvalidate to core 1 for slice 1
      set 90 while a lookup there is unfinished ...

Both readings keep a later snoop behind the Complete at the same core, since the
egress buffer is in order. But with the earlier release the order of lookups on
a set can't be seen at the ports when a core holds its snoop ready low, so the
outcome is harder to verify, and the message model's review case is stated for
the port. The RTL was changed to the interface guide: every egress entry carries
its source tag, the core port reports the tag when the core takes the message,
and a command retires, returns its credit and releases its set only then.

With only the head of a slice's buffer in delivery, the workload fell to 1.977
requests a cycle, because a slice that lost a cycle at a shared core could not
catch up. Two commands a slice in delivery restored 2.000.

=======================  =========================  =========================
Figure                   Before                     After
=======================  =========================  =========================
bench runs passing       9 of 12                    12 of 12
random seeds 3 to 40     one in about twenty fails  all pass
requests a cycle         2.000                      2.000
idle latency             9 edges                    9 edges
command to release       1 cycle                    3 cycles
top cells (estimate)     38,735                     40,466
=======================  =========================  =========================

The cell figures are a flat Yosys estimate with RVT cells, not the flow's count.

Mutants
-------

With the bench passing, sign-off's mutant check ran at both levels (about ten
and six minutes at six to eight threads):

=============  ======================  =====================  ========
Level          All modules (bar 26)    Control (bar 14)       Result
=============  ======================  =====================  ========
snoop_filter   24 of 30                17 of 20               fail
sf_slice       22 of 30                15 of 20               fail
=============  ======================  =====================  ========

The survivors show tests that are too narrow: the pseudo-LRU of one particular
set, the tracker slots above 15 in one slice, single-bit correction at one bit
of one way, the busy bit of the wrong set under contention, and BIST compare in
one SRAM instance while every instance carries the injected fault. Both misses
stand in the pending list until the bench is extended.
