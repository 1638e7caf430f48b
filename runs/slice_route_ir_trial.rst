Slice route time and IR drop, trial
===================================

The routed slice misses IR (0.65% and 0.68% against 0.4%), and its detailed
route takes about 4 h 45 min at four threads (record "Slice routing and
sign-off"). A trial in a copy of the slice's flow looked for both causes. None
of its changes is in the committed flow, because neither has been through a full
route yet.

IR drop
-------

Denser M5 straps over the SRAMs alone left the drop at 0.656% and 0.680%: they
halve the drop at the SRAM pins (2.0 to 1.0 mV) but not at the worst cells. The
worst rows lie in the channel between ways 2 and 3 (and 6 and 7), where the core
M5 straps, at an offset of 0.3 um on a 5.4 um pitch, fall inside both SRAM
halos and leave one strap pair for the channel, while the channel between ways 0
and 1 has two. At an offset of 3.32 um each channel holds two pairs, and the
drop is 0.333% on VDD and 0.350% on VSS, under 0.4%, with the worst point at a
clock buffer in the eastern logic. The offset alone gives the same figures.

These IR figures come from ``signoff run --only power,ir`` on copies of the
routed database with the grid rebuilt and the signal wires left as they were,
so the copies are not legal layouts. The patched grid has no IR figure from a
routed layout of its own yet. OpenROAD's ``analyze_power_grid`` on the routed
database read 44% where sign-off reads 0.65%, so it was not used.

Route time
----------

- Pin access took 8 min 18 s in global route and again in detailed route. With
  one empty site on each side of every cell (placement padding in global
  placement and in every later legalisation) it took 18 s and 16 s.
- A flat layer adjustment of 0.25 left M5 and M6 at 8% and 13% of their tracks
  and crowded M2 and M3 in the SRAM channels. Adjustments of 0.6, 0.45, 0.25,
  0.15 and 0.15 on M2 to M6 cut the global route's demand on M2 from 86.6k to
  60.8k and raised M5 from 27.8k to 48.6k, with no overflow.

=============================  ===============  ================  ==============
Slice                          Committed        Padding, layer    All, with the
                                                adjustments,      M5 offset
                                                SRAM straps
=============================  ===============  ================  ==============
Global route overflow          0                0                 0
Global route wire length       225,976 um       242,609 um        247,936 um
Setup at SS, after repair      +5.5 ps          +5.7 ps           +5.3 ps
Hold at FF, after repair       +10.0 ps         +10.2 ps          +10.1 ps
Hold buffers at the tree       4,924            5,685             6,690
First route iteration          67:52, 10,257    51:01, 7,251      90% at 33:38,
                               markers          markers           stopped at 45
IR drop, VDD / VSS             0.656 / 0.680%   0.656 / 0.680%    0.333 / 0.350%
=============================  ===============  ================  ==============

The machine carried 12 to 18 runnable jobs during these runs, so their times are
approximate. Both routes slowed over the same stretch of the first iteration
(60 to 70% in 10 minutes), which these changes do not touch and the router's log
does not place. Hold buffers rose 15 to 35%, partly from run-to-run variation.

Next
----

The M5 offset is the IR fix. With it, the padding and the layer adjustments, the
slice needs one full route (expected well over 45 minutes at four threads) and
a whole sign-off run.
