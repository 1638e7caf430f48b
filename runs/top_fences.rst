Top fences and congestion
=========================

The top's global route after its clock tree overflowed by 48,504, nearly all
horizontal (record "Top level on the routed slice's views"). A study of the
congestion by layer and region on the placed and clock-tree databases found two
placement faults rather than a shortage of tracks in the arms.

- The scan swap rebuilds every flip-flop, and the new one joined no fence group.
  In the committed placement 3,386 of the fenced units' 3,688 flip-flops stood
  outside their fence, 749 of the east units' 921 among them. The east units'
  logic stayed east of the error-log SRAM while their registers stood west of
  it, and 807 of the 1,048 nets across x = 310 um were those units' own. The
  strip from x = 290 to 330 um carried about 16,500 of the overflow.
- The placer spread about 900 um2 of fan-out, tracker and crossbar cells into the
  west half of the horizontal arm, so about 830 nets crossed x = 100 um against
  about 880 horizontal tracks after derating, and the rest spilled over the
  slices, where only a third of M6 is open.

The slices' M6 stripes were open as intended, and the grid takes about 13% of M2
and M6. M5 and M7 run vertically and cannot relieve a horizontal shortage.

Fixes
-----

The scan swap now keeps each flip-flop in its unit's fence group. The west fence
reaches to within 30 um of the vertical arm (x = 0 to 133.2 um), which keeps the
shared logic in the centre. Detailed placement may move a repeater up to 120 um
across and 60 um up, since 19 repeaters beside the wider fence found no legal
site within the default reach.

Results
-------

The study's trials started from the previous RTL at a density of 0.70 and ran
one global-route pass, congestion allowed, after placement (no clock tree).
Overflow by region is counted from the congestion report's markers.

=========================  ===============  ==============  ===============
Placed top                 Committed flow   Fence fixes     Fence fixes and
                                                            a 30 um arm
=========================  ===============  ==============  ===============
Overflow M2 / M4 / M6      13,098 / 13,088  1,350 / 2,216   249 / 1,487
                           / 5,695          / 1,696         / 1,482
Overflow, total            39,095           10,692          11,844
East arm / over slices     15,761 / 16,288  1,578 / 6,151   249 / 5,567
Setup WNS placed, SS       -167.1 ps        -43.9 ps        -44.6 ps
Setup TNS placed           -102.2 ns        -0.19 ns        -1.95 ns
=========================  ===============  ==============  ===============

A 30 um horizontal arm (die 4.1% taller) moved overflow from horizontal to
vertical layers and left timing the same, so the arm stays at 20 um.

The current RTL (registered fan-out and core-port take, 47,824 cells) with both
fixes, at the committed density of 0.62, eight threads, in a separate build
folder with the routed slice's views: global placement 396 s, detailed
placement 181 s, spine rows 41.9% full at the floorplan.

==========  ==================  ==========
Mode, SS    Setup WNS           TNS
==========  ==================  ==========
func        -6.7 ps             -77.3 ps
mbist       -6.7 ps             -77.3 ps
shift       +5,549.7 ps         0
==========  ==================  ==========

This meets the placement goal of -45 ps against the routed slice's views. The
worst paths run from the recovery sequencer's active flag at the east end to
core 3's snoop buffer, 228 um away. SLVT is 18.2% of 51,865 cells.

Clock tree
----------

The committed clock-tree stages then ran on this placement in the same folder,
eight threads (cts 871 s, memory BIST hold repair 145 s), with 8,849 hold
buffers, 63,436 cells and SLVT at 15.3%. The top's registers have a mean
insertion of 529.6 ps at SS and 330.2 ps at FF.

==========  ====================  =============  ==========
Mode        Setup WNS, SS         Setup TNS      Hold, SS / FF
==========  ====================  =============  ==========
func        -150.5 ps             -47.4 ns       +8.6 / +4.8 ps
mbist       -150.5 ps             -47.4 ns       +8.6 / +4.8 ps
shift       +3,091.9 ps           0              +8.6 / +4.8 ps
==========  ====================  =============  ==========

Against the previous run's -305.3 ps the miss is halved, and the scan enable,
now buffered at placement, no longer fails shift. The worst endpoints are clock
gate enables, for example a core's registered departure into a slice command
buffer entry's gate. The tree clocks gated branches earlier than free ones, so a
gate's enable loses that difference; this is the next thing to fix, by
balancing the gates' branches or registering their enables earlier.

Not run
-------

Global routing with its congestion iterations and detailed routing of this
placement. About 1,800 overflow was left in the
vertical arm beside the north tracker bank (the banks' BIST read data going to
the memory BIST in the west fence) and about 800 from set_line_line routed over
slices 1 and 3 to the recovery unit, in the trial with the previous RTL.
