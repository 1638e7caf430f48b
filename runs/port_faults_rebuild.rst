Both levels rebuilt for the port faults
=======================================

Two faults at the block's pins needed RTL changes, made in commit e817d07:

- A port took a transfer at the second edge of a reset or of a BIST run. The
  ready and valid registers at the pins were cleared by the registered reset,
  one edge after the first edge that samples ``rst_n`` low or
  ``test_mbist_en`` high. The bench's reset check, which had skipped three
  edges and withdrawn every transfer at the reset, was held to the rule (one
  edge) in commit 2aa37c2, and then failed in four runs, for example reset,
  cycle 1013: "11 transfers (core0_rsp_ready, ..., core1_snp_valid,
  core2_req_ready, ..., home_out_valid) at edge 2 of a reset (rst_n low)".
- A ConfigWrite accepted behind waiting reads acted late. The home input held
  two packets, and a write in its second entry acted only when the reads ahead
  could leave. The config run's new case (commit d3f8c2c) failed at cycle
  3225: "register 2 reads 00000001, expected 00000002 ... after two lookups on
  a corrected way with CONTROL = 1 accepted behind waiting reads".

The fix clears those registers from the pins as well (``reset_request`` of
``sf_reset``, ``rst_n`` low or ``test_mbist_en`` high), and gives the home
input one entry, so that it takes a packet only while it is empty. The slice's
RTL is unchanged. A review of the two changes (design review cases 37 and 38)
then found that no mode timed ``test_mbist_en``, which every mode held at a
constant: on this run's first placement, with the case analysis removed, the
pin reached u_core6's request ready register 30.4 ps late at SS (22 endpoints,
every one a port register or a slice's ``mbist_en`` pin), while ``rst_n``
reached it with 25.1 ps to spare. The functional mode now leaves the pin free
(commit bc1771b), so the flow repairs the path and sign-off times it; the
placement of the run below met it with the rest (worst slack +30.3 ps).

The bench also measures the throughput with a random slice for each request
(1.818 requests a cycle, a miss; commit dcc3067), and sign-off now counts power
over the power-virus stream alone (commit edf3d82).

How the run was made
--------------------

The build folder started empty on a new machine. The slice's stages ran first,
by ``make slice-final slice-views`` in a fresh clone of commit cc601da, from
22:31 to 23:33; none of the later commits changes an input of those stages
(``git diff cc601da 91fb95d`` touches no file that the slice's flow reads).
The clone was then brought forward. A first ``make signoff`` at edf3d82 was
stopped at the top's clock tree when the review found the untimed pin, and
``make signoff`` ran again at bc1771b from 23:58, rebuilding the top from
synthesis since its constraints had changed. Its slice sign-off failed only
the record check, on the bench's figures that the new streams moved; they
were recorded in commit 91fb95d and the slice's sign-off ran again in the
same clone.

The top was routed once before the slices' ``mbist_en`` pins were held in
the functional mode (commit 5ed6343). That first routed top, at bc1771b, timed
``test_mbist_en`` into the slices through their views and missed there:

=====================================  ===========================================
Stage, SS, func                        First routed top (bc1771b)
=====================================  ===========================================
after the tree                         -116.7 ps (before the hold repair)
global route, after repair             -2.2 ps (+20 ps margin not reached)
routed extraction, before swaps        -115.2 ps, test_mbist_en to u_slice3/mbist_en
after 65 threshold swaps               -71.2 ps (TNS -229.8 ps), the same path
the same, slices' mbist_en held at 0   -45.3 ps, test_mbist_en to
                                       u_core7/u_response/in_ready (18 port
                                       registers below 0, and tracker paths
                                       down to -10.6 ps that the swaps take)
global route overflow                  0
detailed route                         2,284 s, 26.4 GB, 0 violations
=====================================  ===========================================

The slices' own functional mode holds ``mbist_en`` at 0, and the top's
repair at global route could not mend the slice paths, which held its repair
of the same net's paths into the port registers back. The run was stopped at
its ECO stage, and the top was built again with the slices' pins held.

The second top, at 5ed6343 with the hold buffers at the tree legalized under
the tree's displacement limit (commit 249bdf3; the first attempt at 5ed6343
stopped at the tree with DPL-0036, 12 hold buffers without a site):

=====================================  ===========================================
Stage, SS, func                        Second top (249bdf3)
=====================================  ===========================================
placement, worst slack                 +44.7 ps (ideal clock)
after the tree, hold repaired          -79.6 ps
global route, after repair             +13.2 ps; hold +14.1 ps (SS), +12.0 ps (FF)
global route overflow                  0
detailed route                         1,898 s, 26.3 GB, 0 violations
routed extraction, before swaps        -54.5 ps (TNS -1,296.1 ps)
after 225 threshold swaps              -1.1 ps (TNS -2.3 ps), test_mbist_en to
                                       u_core4/u_request/in_ready
cells, SLVT                            68,868, 15.9%
=====================================  ===========================================

After the ECO stage (51 slew and capacitance buffers, 35 hold delay cells, the
full detailed route of the ECO with 0 router markers, and 5 more threshold
swaps): setup +7.2 ps at SS, hold +10.7 ps at SS and +6.4 ps at FF by the
stage's own check in func, mbist and shift; 68,954 cells, SLVT 15.9%. Stage
times: synthesis 140 s, placement 199 s, tree 462 s, global route 1,396 s,
detailed route 1,898 s, ECO route 2,015 s, final 127 s; the top's flow ran
from 01:39 to 03:50.

Sign-off
--------

======================================  ==============================================
Run                                     Verdict
======================================  ==============================================
``sf_slice``, at 249bdf3                SIGNOFF PASS, 29 passed, the lock among them;
                                        setup +23.2 ps (SS), hold +5.1 ps (FF), IR
                                        0.367% VDD over the power-virus window,
                                        mutants 29 of 30 and 18 of 20, lines and
                                        branches 100%
``snoop_filter``, at 249bdf3            stopped unfinished at the end of the working
                                        session; lock, size, placement, grid,
                                        structure, design, equiv, crossings,
                                        electrical, parasitics, slack (54 items),
                                        corners, bench, lvs, coverage, macros, rtl,
                                        power, gatesim, ir and routing had passed;
                                        drc, mutants, the SDC audits and record had
                                        not ended
======================================  ==============================================

The slice's sign-off first failed only its record check, on the bench's
figures that the new streams moved (``bench_cycles`` 41,615 against 6,004, and
the new random-slice figure); they were recorded with ``--only bench
--record`` in commit 91fb95d. The top's power is now counted over the
power-virus window alone, so its recorded ``power_mw`` (171.3 mW, over the
whole workload run) is expected to move and its record check to fail until it
is recorded again.

Own checks that had ended when the run was stopped: four-state simulation on
the RTL and both netlists, memory BIST of the 35 SRAMs on the netlist (with a
stuck bit raising ``test_mbist_fail``), SLVT share (slice 1.0%, top 15.9%),
the wire check (0 markers), the slice's utilization and its views against its
routed netlist at SS, TT and FF, and scan shift through all 20 chains (29,831
flip-flops): all pass. Boundary skew fails at SS as in every run before
(worst pair 56.0 ps against a bound of 29.3 ps, u_slice1's command register
into the tracker, 58,640 pairs). Flat timing, boundary skew at FF, the flat IR
solves and the throughput check had not ended.

Not run: ``signoff run --release``; CI on the last commit of the session (it
passed, 5 of 5, at a50a360).

The top's sign-off, the own checks that had not ended and the release runs
at both levels followed in the same clone and build folder in the next
session (record "Release 1.2").
