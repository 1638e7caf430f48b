Mutant survivors
================

``signoff run --only design,bench,coverage,mutants`` at both levels, after the
bench gained the tests below. The bench stays at 12 runs, about 20 s in all at
each level.

=============  ==============  ============  ===========
Level          Over all        Control       Equivalent
=============  ==============  ============  ===========
sf_slice       29 of 30        18 of 20      1
snoop_filter   28 of 30        20 of 20      1
=============  ==============  ============  ===========

Tests added for survivors
-------------------------

- A set never marked busy, a wrong set marked busy, or a release that clears
  every set: the ``sharing`` run holds every set of every slice busy with a
  snoop whose Ack comes 200 cycles late, eight sets a slice at a time, while a
  recovery in each slice clears and releases another set. A new request on each
  held set must keep waiting.
- The slot phase after reset: the ``latency`` run records idle latency by slice
  and by the parity of the arrival edge, checks that slices 0 and 2 share a
  phase opposite to slices 1 and 3, then resets again so that the reset ends on
  the other parity and requires slice 0's latency, counted from the reset's
  last edge, to be unchanged. The specification's rule that every register
  resets synchronously is read as: behaviour after a reset does not depend on
  what came before it.
- The ``reset`` run also resets in each of the eight cycles after a recovery's
  last SetLine, in turn in each slice, and then has two cores read the recovered
  set in the first ready cycles. It catches no mutant, and covers a reset in
  mid-traffic during a recovery.

Survivors that no function test can see
----------------------------------------

Each was also forced into a local build, and all 12 runs passed, as argued.

- Slice 3, a queue entry's clock gate on the falling edge: the entry loads only
  while free, takes the same stable values half a cycle early, and nothing reads
  a free entry. Only timing analysis or a timed gate-level run shows it.
- Slice 103, the issue slot without ``init_done``: this matters only during the
  256-cycle sweep after reset, while the queue is empty and no clear can be
  pending.
- Slice 108, ``clear_pending`` without reset: a clear that lands on the reset
  edge survives, issues at the first init cycle, zeroes a set that the sweep has
  just cleared, and its release meets the mark of the earliest possible lookup
  on the same edge, where the mark wins. This has no margin: were the path from
  init to the first issue a cycle shorter, a missing reset here would release a
  busy set.
- Top 7, bit 4 of the tracker's free slot stuck at 1: the value changes only
  when no slot is free, and the credits ensure that a snooping lookup always
  finds one. The top reads the slot only with a valid snooping command.
- Top 25, the decode clear flag reset to 1: every clear flag is read only with
  its valid bit, and every valid bit is 0 during and after reset.
