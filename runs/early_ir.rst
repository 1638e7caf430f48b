Early IR estimate of the placed floorplan
=========================================

The split of the 3% IR budget between the slice (0.5% at 1.25 times power-virus
power) and the top (2.5%) was checked on the placed top before the grid is
fixed. The script is ``flow/snoop_filter/ir.tcl`` (``make top-ir``). It reads
the top's placed database of the first full pass (pipelined RTL, arms of 50 and
20 um, routed slice's abstract) and the slice's placed database, at two
threads.

Power is the plan's, not a simulation: 2.5 mW for each SRAM and 55 mW for all
cells, spread by cell area (0.0025 mW/um2). Each slice draws 28.6 mW, the top's
cells 20.5 mW and its three SRAMs 7.5 mW, 142.5 mW in all at 1.0 times. Sources
are 8 x 5 bumps on a 50 um grid, VDD and VSS alternating, each feeding the M8
and M9 crossings of its own net under a 16 um pad (80 points a net). M8, M9, V7
and V8 get the extraction rules' resistances, which the platform leaves out.

The script solves twice. "Top" has the top's grid alone, with each slice a
current sink on its M6 supply pins. "Flat" copies each slice's cells and grid
into the top where the slice stands, so the slices' own straps carry their
current.

=====  ====  =====  =========  ========  ===========================
Run    Net   Scale  Drop       Share     Worst point
=====  ====  =====  =========  ========  ===========================
top    VDD   1.0    13.92 mV   1.99%     u_slice0 supply pins
top    VSS   1.0    15.20 mV   2.17%     error-log SRAM (u_config)
top    VDD   1.25   17.40 mV   2.49%     u_slice0 supply pins
top    VSS   1.25   18.75 mV   2.68%     error-log SRAM
flat   VDD   1.0    8.98 mV    1.28%     error-log SRAM
flat   VSS   1.0    12.63 mV   1.80%     error-log SRAM
flat   VDD   1.25   11.22 mV   1.60%     error-log SRAM
flat   VSS   1.25   15.79 mV   2.26%     error-log SRAM
=====  ====  =====  =========  ========  ===========================

The flat drop at 1.25 times, 2.26% on VSS, meets the 3% limit per rail. The
top's own run on VSS at 1.0 times, 2.17%, misses its 2.0% share by 0.17 points,
at the error-log SRAM at the east end of the horizontal arm. The top alone
reads higher than flat because it lumps each slice's current onto its supply
pins.

The split is kept for now. The sign-off IR runs with simulated power replace
these figures, and the hot spot at the error-log SRAM is the place to add grid
if the top's sign-off run also misses there. The run took 720 s and 3.2 GB.
