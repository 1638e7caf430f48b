Top RTL for the routed slice's boundary
=======================================

Against the routed slice's views the placed top missed by 167 ps (record "Top
level on the routed slice's views"). Three families failed: a slice's command
outputs through the fan-out's bypass and arbiter into every core's snoop
register, a core's request buffer through the crossbar's round robin and back
to the core's ready, and a core's request buffer through the crossbar to the
slices' request pins. A slice's outputs arrive about 203 ps into the cycle and
the farthest core port is about 290 um away, and the crossbar's take came back
from the spine's centre into each port's ready in the same cycle.

Changes
-------

- The command buffer has no bypass. Every command is registered in its slice's
  buffer before the cores' arbiters see it. This adds one cycle to every snoop
  and every immediate Complete. A command credit is out for 11 cycles, so six of
  the eight credits cover one issue every two cycles.
- The oldest request of a core always stands in a head register that drives
  the crossbar. The core port registers the crossbar's take, withholds the head
  for one cycle and pops it at the next edge, so the take ends at one register.
  A port passes at most one request every two cycles. Eight ports can offer
  4.0 requests a cycle against the 2.0 that the slices take.

The specification's sections "Slice pipeline" and "Command credits and the
fan-out" describe the result, and row 2 of the review table names the new idle
latency.

Results
-------

The trial synthesized and placed the top in a separate build folder on the
routed slice's views, at four threads. Figures are func mode at SS. The
project's global placement at a target density of 0.70 diverged on the new
netlist (GPL-0305), as did 0.66 and 0.74, so the trial ran at 0.62. The
"before" column is the committed run at 0.70, so the global placement rows do
not compare like with like.

===============================  ==================  ==================
                                 Before              After (0.62)
===============================  ==================  ==================
Synthesis cells                  49,046              47,824
Synthesis WNS, no wires          +104.6 ps           +210.3 ps
Global placement WNS / TNS       -191.1 / -186.7 ns  -849.5 / -283.3 ns
Detailed placement WNS / TNS     -167.1 / -102.2 ns  -127.3 / -0.75 ns
===============================  ==================  ==================

After detailed placement the snoop family and the request loop have no failing
endpoint, and the paths into the slices' request pins reach -12.5 ps on 24
endpoints. The remaining 16 failing endpoints, down to -127.3 ps, run from the
unchanged egress buffers of cores 1, 2 and 6 to their snoop data pins over long
buffered wires; the looser density may have placed those registers away from
their pins, which a converged run at the project's density has to show.

Placement with the committed flow
---------------------------------

``make top-place top-timing THREADS=8`` at 0.62 in a separate build folder,
with the routed slice's views, gave 47,824 cells and func WNS -115.2 ps, TNS
-1.5 ns at SS (mbist the same, shift +5,385.8 ps). The worst paths ran from core
6's snoop read pointer, placed at (203, 199) um in the north half, to core 6's
snoop data pins on the south edge, 206 um away. The scan swap rebuilt every
flip-flop and so dropped it from its unit's fence group: 40% of each core port's
cells stood outside their fence, and 101 of core 6's cells in the north half.
The swap now keeps the fence group. With that fix, global placement diverged
again (GPL-0305) in a fence group's stage with its overflow stuck at 0.996. The
fences are sized at the floorplan from the cells before the swap, and the scan
flip-flops are larger, which may leave them too full; this was not measured.
With the west fence widened as well (record "Top fences and congestion"),
global placement converges at 0.62 and the placed top reaches -6.7 ps.

Bench and mutants
-----------------

Every bench run passes with both figures: 2.000 requests a cycle and an idle
latency of 10 cycles in the worse phase (9 before), against the limit of 11.
Random seeds 3 to 8 and workload seeds 2 to 4 also pass, each workload at
2.000. Top mutants: 28 of 30 over all modules and 19 of 20 in control logic, one
equivalent. The new control survivor was in the slice's BIST (the single-operation
element test), drawn afresh because the control draw moved with the change.
It reduced slice 2's March C- to reads of 0 alone, so it missed every bit stuck
at 0 in that slice, while the top's done still waited for the other three. The
mbist_fail run now runs one BIST for each slice with one way bit stuck in that
slice alone (at 0 in slices 0 and 2, at 1 in 1 and 3), which catches it: top
mutants 28 of 30 and 20 of 20. Only one polarity is tested in each slice, to
keep the bench within its time.

Open
----

The clock tree and routing of the new placement have not run. A further
register between the crossbar and the slices' pins, if it were needed, would bring the idle latency to exactly 11.
