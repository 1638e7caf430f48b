Slice routing and sign-off
==========================

The slice was taken from scan stitching to routed GDS and its hand-off views,
and signed off at four threads in every mode (func, shift, mbist) and corner
(SS, TT, FF). Every check passes except the static IR drop.

Scan port names
---------------

The first whole sign-off of the routed slice failed in structure, parasitics,
power and ir, all on the scan ports. The stitch stage put a buffer at each scan
port and gave the port a new net, ``scan_in[0]_port``, while the chain side kept
the port's own name. In the written netlist that chain net read as the port
itself, so the port and the buffer drove ``scan_in[0]`` together and the first
hold buffer behind the port had no driver::

    fail undriven: ... hold6079.A, hold6168.A, hold6677.A, hold7006.A
    fail drivers: ... scan_in[0], scan_in[1], scan_in[2], scan_in[3]

The buffers were also named after the port, brackets included
(``scan_out[3]_buffer``). SPEF escapes those brackets and the netlist does not,
so 16 nets lost their parasitics and power stopped with ``instance
scan_out\[3\]_buffer:A not found``.

The stitch stage now gives the port's net the port's name, and the buffer and
the chain net bracket-free names (``scan_in_0_buffer``, ``scan_in_0_chain``).
The placement, tree, repairs and global route that followed were the same as
before, cell for cell, with the same slack at every stage.

Detailed routing
----------------

Detailed routing of this slice takes about 4 h 45 min at four threads: the first
iteration takes 68 minutes and leaves 10,257 markers, mostly M2 and M3
end-of-line and spacing, and the next three take 95, 66 and 38 minutes. A fresh
route was stopped after 91 minutes, still in its early iterations. The routed
database signed off here is the previous route with the eight scan port buffers
and their chain nets renamed. Its cells, places and connections equal those of
this run's global route.

Power feed
----------

The slice is fed from the top only where the top's M7 straps (10.8 um pitch)
cross the slice's M6 straps of the same net. Sign-off takes those 300 crossings
a net as its sources, for slice 0 in its R0 place. That orientation leaves 9 um
of M6 beyond the last feed to the east edge, more than the mirrored slices have.

At 33.6 mW the drop is 0.65% on VDD and 0.68% on VSS, against 0.4%. Only 189 of
264,270 cell pins exceed the limit, all between x = 64.8 and 86.4 um, in and
beside the channel between ways 2 and 3 (and 6 and 7). Each SRAM draws 3.1 mW
through its M4 pins, and reaches M6 only through the M5 straps over it, 5.4 um
apart. Denser M5 straps over the SRAMs, as the top uses over its own memories,
should bring the drop under the limit, but that changes the power grid and needs
the whole flow and a new route.

Results
-------

=========================  ===============================  ===============================
Item                       Previous sign-off                This run
=========================  ===============================  ===============================
Checks passed              22                               26
Failed                     structure, parasitics, power,    ir
                           ir, mutants, record
Setup WNS, func SS         +6.9 ps                          +6.9 ps
Setup WNS, func TT / FF    not reported                     +192.4 / +250.5 ps
Hold WNS, FF / TT / SS     +4.7 ps                          +4.7 / +13.3 / +21.8 ps
Setup WNS, shift SS        not reported                     +4,617.6 ps
TNS, every mode            0                                0
Router markers             0                                0
Power (TT, func)           not run                          33.6 mW, SRAMs 24.9 mW
IR drop, VDD / VSS         not run                          0.65% / 0.68% (limit 0.4%)
Cell area                  4,300 um2                        4,300 um2
Utilization                57.2%                            57.2%
Wire length                175,380 um                       175,380 um
Clock insertion, SS mean   261.3 ps                         261.3 ps
=========================  ===============================  ===============================

The mbist mode reads as func to within 2 ps. Port skew is 28 ps and clock-pin
slew 38 ps. The clock records give mean insertion delays of 261.3 ps at SS,
198.2 ps at TT and 162.7 ps at FF.

Run times at four threads: stitch 14 s, detailed placement 55 s, clock tree
368 s, shift hold repair 75 s, global route with repair about 9 min, final
stage 168 s, GDS 19 s, abstract 18 s, timing views 50 to 60 s a corner, and the
whole sign-off 1,917 s.

Unchecked
---------

The drop was judged for the R0 orientation only. The timing views of
``fakeram_256x64`` are typical only, so paths through it are estimates, and the
DRC deck ran on 38 of the die's 187 windows.
