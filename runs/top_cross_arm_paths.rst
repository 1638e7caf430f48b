Top cross-arm paths
===================

After the spine was drawn again (record "Top spine drawn again") the top's
global route of commit 82fac4b had no overflow but missed setup by 42.8 ps
(TNS -7.0 ns). Every failing family began at a register whose output passed
through a few gates before it crossed the arm. Each is now started from a
register of its own, in the RTL of commit b653784, and no stage was added on
the request-to-snoop path.

What failed
-----------

Failing endpoints on the global route of 82fac4b (6_1_grt.odb, global-route
parasitics, func, SS), counted by start and end:

=================================================  =====  ========  =========================
Paths                                              Count  Worst     Where the time went
=================================================  =====  ========  =========================
core 6 and 7 request offers to the slices'         ~180   -42.8 ps  buffer and AND of the
req_line and req_opcode                                             offer in the core port,
                                                                    4-input decode of the
                                                                    target in the crossbar
                                                                    (112 ps)
command buffers' snoop-left and complete-left      ~330   -41.6 ps  two 8-bit compares for
flags to the core snoop registers and their gates                   first_clear ahead of every
                                                                    arbiter (about 100 ps)
slice 3's command valid to the tracker entries'    4      -40.6 ps  slot decode into 64
clock-gate enables                                                  enables, arriving from
                                                                    the slice's output late
                                                                    in the cycle
tracker bank pick index to its room flags and      7      -35.7 ps  63 compares of the index
to itself                                                           ahead of the pick
=================================================  =====  ========  =========================

The worst path, from ``report_checks``: core 7's ``request_taken`` register
(clock 587.5 ps), a BUFx2 (51.8 ps), the offer's AND2 (60.1 ps), a BUFx3 that
carries the offer across the arm to four decodes (54.0 ps, 29.2 ps of wire),
AND4, the round-robin arbiter (four gates), the grant buffer and the AO22 and
OR4 of the line mux, into ``u_slice0/req_line[22]`` at 1,278.7 ps against
1,235.9 ps required.

The RTL changes
---------------

================================  ==========================================
Unit                              Change
================================  ==========================================
``sf_core_port``                  The offer (head valid and not taken) is a
                                  register, loaded from the buffer's next head
                                  flag and the take. The target slice is
                                  decoded at the port and stored one-hot
                                  beside the line, so the crossbar's arbiters
                                  get two registers and an AND with the
                                  slice's ready.
``sf_command_buffer``             ``first_clear`` is the register of the
                                  flags' next value being zero.
``sf_tracker``                    The slices' commands are registered where
                                  they enter the tracker, so an entry opens a
                                  cycle later. The earliest Ack or delivered
                                  Complete reaches the entries in the fourth
                                  cycle after the command, and the entry is
                                  open from the second.
``sf_tracker_bank``               The round-robin mask of the entries above
                                  the last pick is a register, in place of
                                  comparisons with the pick index.
================================  ==========================================

``signoff run signoff/snoop_filter.toml --only bench,mutants,coverage`` on
b653784: bench 16 of 16 (``FIGURE requests_per_cycle 2.000``,
``FIGURE lookup_latency_cycles 10``), mutants 2 of 2 items with the same two
survivors in the slice as before (``sf_issue.sv:242``, ``sf_pipeline.sv:46``),
coverage 3 of 3.

Before and after
----------------

Both builds ran the committed flow at eight threads in build/, from synthesis
through the global route (func, SS; hold at the named corner):

=====================================  ===================  ===================
Stage                                  82fac4b              b653784
=====================================  ===================  ===================
global placement                       +26.6 ps             +38.3 ps
placement and repair                   +20.0 ps             +32.9 ps
clock tree, before hold repair         -54.7 ps             -28.9 ps
                                       (TNS -4.4 ns)        (TNS -0.3 ns)
hold buffers after the tree            8,894                8,399
register tree delay steps              3                    2
slices' registers against the top's    -12.2 SS, +6.6 FF    +5.0 SS, +15.3 FF
global route overflow                  0                    0
global route wire                      663,786 um           666,527 um
global route, after its repair         -42.8 ps             -36.6 ps
                                       (TNS -7.0 ns)        (TNS -1.3 ns)
hold after the global route's repair   -0.1 SS, +0.1 FF     +5.1 SS, +0.3 FF
=====================================  ===================  ===================

The request offers and the tracker's command decode no longer fail. What
remains on the global route of b653784 starts at the new registers' fan-out:
``first_clear`` into core 2's snoop registers and gate (-36.6 ps), the
tracker's complete-room flag into the new pick mask (-34.9 ps), and scan
inputs into the fan-out's queue entries in func mode (-18.1 ps).
