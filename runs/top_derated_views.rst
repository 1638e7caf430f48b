Top routed on the derated slice views
=====================================

This run rebuilds the top from its floorplan at commit de15213 on the slice
views of record "Slice views with derates and slews", with the release 1.0
slice database (its route is unchanged by the flow since). It is the first
top whose boundary timing rests on views that are never optimistic. It was
run stage by stage at 8 threads, the detailed route at 14, in a build folder
that held the release run's slice, and signed off with ``signoff run
--record``. It is not a clean-checkout ``make signoff`` run.

Changes since release 1.0
-------------------------

- Slice views from the routed slice's own boundary timing (439e38c).
- The home port's 108 buffers stand at the east end of the channel, on 8
  rows kept for them, fixed by ``place_home_buffers`` (``flow/snoop_filter/
  views.tcl``) and walled in by placement blockages over the sites they leave
  free. A blockage over the whole stretch failed the legalizer's
  placed-in-rows check. The input buffers are BUFx6f, the output buffers
  BUFx4f.
- M6 straps every 2.16 um and M7 straps every 4.32 um over each of the top's
  SRAMs in the SRAM grid, joined to M8. With M6 straps alone, the tracker
  banks' straps met no M7 strap of their net (PSM-0069 at placement).
- Hold repair at global route keeps a 20 ps setup margin, and a setup pass
  follows it. The legalizer then moves cells up to 170 um, since the repairs
  put repeaters on the home wires in the bare channel (DPL-0036 on the first
  attempt).
- Sign-off's configuration no longer adds 2.5 mW to each of the top's SRAMs
  on top of their Liberty power (record "Own IR solver against sign-off's
  ir").

Stages
------

========================  ====================  ==========================
Stage                     Release 1.0           This run
========================  ====================  ==========================
placed, SS                +32.9 ps              +30.1 ps
after the tree, SS        not recorded          -37.4 ps (slice 3 to
                                                itself through the
                                                crossbar)
global route, SS          -38.7 ps before       -65.6 ps before repair,
                          repair, -36.6 after   +20.2 after setup repair,
                                                -28.8 ps (1 endpoint) after
                                                hold repair and
                                                legalization
hold at global route      not recorded          +2.6 ps SS, +0.1 ps FF
hold buffers at global    2,564                 4,472
route
overflow                  0                     0
routed, before swaps      -77.2 ps              -34.4 ps (TNS -413.6 ps)
threshold swaps           1,198                 250
routed, after swaps       -13.6 ps              +5.0 ps
routed hold               -0.4 ps SS            -1.0 ps SS, +3.9 ps FF
router markers            0                     0
cells, SLVT               66,921, 17.6%         69,339, 15.7%
stage times (s)           place 487, tree 583,  place 321, tree 491,
                          global route 754,     global route 1,737,
                          route 1,913           route 2,105
========================  ====================  ==========================

The global route's -28.8 ps lay on one functional-mode path from the
``test_scan_in[16]`` port to a scan input, lengthened when the legalizer
moved its repeaters. The slice-to-itself paths through the crossbar, which
the old views read about 25 ps better, were repaired at global route.

Sign-off
--------

``signoff run signoff/snoop_filter.toml --record`` on this database:

- slack: setup met in every mode and corner. Hold misses by 1.05 ps at SS in
  every mode, on one endpoint, the home port output queue's read pointer
  into the scan input of ``entry0[62]``.
- electrical: slew over 320 ps at 45 pins at SS, 33 at TT and 48 at FF,
  worst 476 ps at SS at the input of a home output buffer (``output2450/A``).
  The 20 scan-out ports and the 99-load command-buffer net are clean.
- ir: 2.47% on VDD and 2.45% on VSS at 1.0 times, against 2.0%, worst at the
  supply pins of slices 3 and 1 (321.4, 56.6 um and 321.4, 166.5 um). The
  error-log SRAM, worst in release 1.0 at 3.34% and 3.78%, is no longer.

Own checks
----------

Flat timing (slices as routed netlists with their SPEF), at SS::

  func   slow  flat propagated |       5.0         0.0     -2.0      -3.1 |                  5.9 / 13.8 |                137.6 / 14.5
               views      |       5.0         0.0     -1.0      -1.0 |                  7.9 / 11.1 |                135.3 / 14.7
               views error |       0.0                  1.0           |                  2.0 / -2.7 |                  -2.3 / 0.2

Setup across the slice boundary is met flat (+5.9 ps into the slices, +13.8
ps out), where release 1.0 missed it by 43.5 ps. The views read the boundary
within 2.7 ps of the flat figures. The flat check now judges hold at both
corners (4bf5cd7), and fails on -2.0 ps at SS in func and mbist
(``u_home_port/u_input/tail[33]``, a home input behind the 165 um channel
wire) and -1.0 ps in shift (the sign-off endpoint).

The boundary skew check, rewritten, finished in minutes and fails at SS::

  FAIL boundary skew slow: worst pair 62.2 ps (u_slice1/u_update/cmd_set[7]$_DFF_P_/CLK -> u_snoop_fanout/g_slice[1].u_buffer/second[88]$_DFFE_PP_/CLK), bound 27.1 ps, 58640 pairs, top clock propagated

Causes and next steps
---------------------

- Slew: the home port's buffers now stand at its pins, so the 165 um channel
  wire is driven by a BUFx6f input buffer at one end or by the arm's logic at
  the other, with nothing between. The legalizer took the repair's
  repeaters out of the bare channel into the arm. The channel needs a second
  island of rows at its middle for repeaters, with the same blockages.
- Hold: two endpoints behind the home port miss by 1 to 2 ps at SS. A
  threshold swap cannot mend the sign-off endpoint: its launching register
  (``u_home_port/u_output/read_pointer``, SDFHx4 LVT) drives the scan input
  directly and has -34.4 ps of setup slack on its functional paths before the
  swaps, so an RVT twin would break setup. A trial search for such swaps in
  the ECO stage found no cell (it also showed that a pin's ``slack_min`` in a
  session with both corners loaded reads the FF figure, +10.4 ps there), and
  was not kept. A delay buffer at the scan input, placed and routed by a
  routed-database ECO, is the planned fix.
- IR: the worst drop moved to the slices' supply pins on the east side,
  between bumps, which the grid over the slices (M7 every 10.8 um) has to
  carry.
- Boundary skew: the top's registers facing the slices spread over about
  100 ps at SS, against a bound of 27 ps; the clock tree's rebuild (record
  "Top clock tree and on-chip variation") is its fix.

Not run: the make signoff of a clean checkout, the TT and shift-fast
figures of flat timing beyond those listed, and the hand-off views of this
top.

Further own checks on this run: scan shift through all 20 chains, the
four-state simulation and memory BIST of all 35 SRAMs pass on its netlist, the SLVT share is 15.7%, the
M3/M4 wire check finds no marker, and the flat IR solve at 1.25 times reads
1.68% on VDD (at a tracker bank) and 1.97% on VSS (at the error-log SRAM),
against 3%. The flat figure lies below the top alone's because the flat solve
spreads each slice's current over its own grid, where the top alone sinks it
at the slice's supply pins.
