Slice placement
===============

``make slice`` took the slice from synthesis through detailed placement at four
threads: floorplan, power grid, scan swap, global placement, scan stitching and
detailed placement, each stage saving its database.

Floorplan
---------

The eight ``fakeram_256x64`` stand in two rows of four along the north and south
edges of the western part, in mirrored pairs (north row MY and R0, south row
R180 and MX) whose M4 pins face a 12.1 um channel. The 228 signal pins are on M4
on the east edge at 0.384 um pitch. M6 is kept for the top in 19 stripes of 30
tracks, 33.5% of the height, between the slice's M6 straps. The measured
starting utilization is 52.9%. The picture is ``sf_slice_place.png``.

Results
-------

======================  ==============================
Item                    Result
======================  ==============================
Setup WNS, SS           +13.4 ps
Setup TNS               0
Cell and macro area     9,195 um2, 53% of the core
Threshold mix           LVT 61.0%, RVT 38.3%, SLVT 0.7%
Scan chains             4, of 1,151 to 1,152 flip-flops
Global placement        105 to 166 s, 0.87 GB
======================  ==============================

Repair after placement leaves SLVT only where a path needs it: 7,123 SLVT cells
with over 80 ps of slack went back to LVT. ``make slice-ci`` passes:
``check_setup`` finds nothing in any mode, no SDC warning, ``check_power_grid``
passes on VDD and VSS, the SRAMs are legal, and the floorplan check passes and
fails on a copy with ``req_valid`` moved to the west edge.

The two worst paths are the issue path and the write path::

    13.4 ps  u_queue/lookup_opcode[1] -> u_update (credit give-back, 6 levels)
             -> u_issue (10 levels) -> u_issue/tracker_free[29]
    30.3 ps  u_queue/lookup_core[1] -> u_update new entry and SEC-DED encoder
             (8 XOR levels) -> BUFx3 to four ways -> g_way[*].u_way/write_word[63]

The issue path, which the review feared, meets timing after placement with the
busy check done per queue entry. Legalization cost about 25 ps in one run, so
the margin for the clock tree is thin.

Clock tree and global route
---------------------------

The clock tree and global route ran on this placement (``make slice-route``
through its global-route stage). The tree's mean insertion delay at the
registers is 309.8 ps at SS. Its skew report reads 217 ps across all sinks, from
the port registers at about 148 ps to the BIST compare registers beside the SRAMs
at about 365 ps. Global routing has no overflow on any layer (M2 28%, M3 26%,
M4 19%, M6 13% used). Before repair it read -35.9 ps of setup (TNS -626 ps);
after repair at global route::

    slack route_global func slow: setup 5.5 ps (total 0.0), hold 27.7 ps (total 0.0)
    slack route_global func fast: setup 252.3 ps (total 0.0), hold 10.0 ps (total 0.0)

Detailed routing was still running when this record was written, so no routed
figure, DRC count or GDS exists yet.
