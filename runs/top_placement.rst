Top synthesis and placement
===========================

``make top`` synthesized the top with the four slices as hardened blocks (their
abstract and timing views written from the slice's placed database) and took it
through floorplan, grid, pins, scan, global placement, stitching and detailed
placement at eight threads. The RTL was the one that releases a set when the
requester takes its Complete at the port.

Size
----

Synthesis gives 50,490 cells for the top's own logic, three times the plan's
17,000 and just under sign-off's bar of 1.5 times the locked 34,000 (51,000).
The count follows from the buffers that the plan itself sizes:

==========================  ======  =============================================
Unit                        Cells   What holds them
==========================  ======  =============================================
tracker banks (2)           17,587  128 entries of flags, pending masks, set and
                                    release state, the retirement pick and the
                                    owed-Complete queues
command buffers (4)         12,564  8 entries of about 94 bits a slice, two in
                                    delivery, with departure tracking
ingress buffers (17)        4,567   two-entry request and response buffers of
                                    every core and the home input
egress buffers (9)          3,642   two-entry snoop buffers with source tags and
                                    the home output
fan-out arbiters            3,198   eleven sources for each of eight channels
recovery, crossbar, other   3,432
==========================  ======  =============================================

The flip-flops alone number about 11,000. At the plan's 17,000 cells this would
leave almost nothing for the logic between them, so the plan's top estimate does
not hold for the buffer depths that it sets. No function was removed to reduce
the count.

Timing
------

=====================================  ==========  ============
Run                                    WNS, SS     TNS
=====================================  ==========  ============
global placement, first RTL            -524.8 ps   -479 ns
global placement, same RTL, later run  -389.7 ps   -318 ns
detailed placement with repair         -166.2 ps   -94.5 ns
=====================================  ==========  ============

The shift mode meets (+5,624 ps of 10 ns). Func and mbist miss by the same
paths. The goal for this stage, 5% of the period (-45 ps), is missed.

The first run's worst paths started at a core port's registered departure event
and went through the fan-out, the tracker's owed-Complete offer and the fan-out
arbitration again into every core's snoop register, 13 to 26 um apart: logic
depth, not wire. After detailed placement the worst paths are::

    -166.2 ps  u_snoop_fanout/g_slice[2].u_buffer/offer_pointer[1] (50, 115)
               -> u_tracker/g_bank[0].u_bank/complete_count[1] (184, 135), 154 um
    -128.6 ps  u_snoop_fanout/g_slice[2].u_buffer -> u_core3/u_snoop (112 endpoints)
    -128.5 ps  u_tracker/g_bank[0].u_bank -> itself (retirement pick)
    -125.4 ps  u_tracker/g_bank[0].u_bank -> its payload SRAM address

The offer pointer of a slice's command buffer feeds the tracker's queue of owed
Completes and every core's arbiter in the same cycle, and slice 2's buffer was
placed at the west end of the horizontal arm, 154 um from the tracker. The fix is
in the RTL: register the offer before it fans out to the tracker and the
arbiters, and pipeline the tracker's retirement pick and payload address. That
work was under way when this record was written and is not in this run.

The placed picture is ``snoop_filter_place.png``. Cells fill the spine and none
lie over the slices.
