Catfish-SF integration notes
============================

Catfish-SF (``snoop_filter``) is the snoop filter of one 8-core cluster,
delivered as one hard block in ASAP7 and clocked at 1.1 GHz. The server
processor carries eight copies, one for each cluster. The block is
403.002 x 223.56 um (90,095 um2). Four hardened slices (``sf_slice``,
163.2 x 108.8 um) stand in a 2x2 arrangement around a 76.5 um vertical arm,
which holds every unit and SRAM of the shared logic, and a 4.86 um plain
horizontal channel (specification, sections Floorplan and clocking, and Sizes
and margins). Each copy meets the eight cores of its cluster on its north and
south edges, the cluster L2 on its east edge and the chip's clock, reset and
test control on its west edge. It takes its supply from bumps over its whole
area. The protocol of every port is given in the interface guide (Catfish-SF
interface), and the design and its budgets in the specification (Catfish-SF
specification).

Release 1.2 is not signed off (record "Release 1.2", commit d36b277). The
sign-off command's release run passes at the slice and at the top, but two of
the project's own checks fail (boundary skew and the throughput with a random
slice for each request), and the release was not made by one ``make signoff``
run. The figures stand in the last section.

Pins
----

The pins of cores 0 to 3 are on the north edge and those of cores 4 to 7 on the
south, all over the vertical arm and none over a slice. The home port is on the
east edge and the clock, reset and test pins on the west, both within the
channel between the slices.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 24 30

   * - Edge
     - Pins
     - Count
     - Layers and places
     - Order
   * - north
     - ``coreN_req_*``, ``coreN_snp_*``, ``coreN_rsp_*`` of cores 0 to 3,
       198 a core
     - 792
     - M5 and M7 over the vertical arm, every other track less those under a
       supply strap, 1,359 places
     - West to east, core 0 to core 3, spread evenly over the places
   * - south
     - The same for cores 4 to 7
     - 792
     - M5 and M7 over the vertical arm, 1,395 places
     - West to east, core 4 to core 7, spread evenly over the places
   * - east
     - ``home_in_data[63:0]``, ``home_in_ready``, ``home_in_valid``,
       ``home_out_data[63:0]``, ``home_out_ready``, ``home_out_valid``
     - 132
     - M4 and M6, every track across the channel, 163 places
     - South to north in the order listed, bits from 0 up, centred on the
       places
   * - west
     - ``clk``, ``rst_n``, ``test_clk``, ``test_mbist_done``,
       ``test_mbist_en``, ``test_mbist_fail``, ``test_mode``,
       ``test_scan_en``, ``test_scan_in[19:0]``, ``test_scan_out[19:0]``
     - 48
     - M4 and M6, every track across the channel, 163 places
     - South to north in the order listed, bits from 0 up, centred on the
       places
   * - area
     - ``VDD``, ``VSS``
     -
     - M9 supply straps over the whole die
     -

Within each core the pins follow the port order: ``req_valid``, ``req_ready``
and ``req_data[0]`` to ``req_data[63]``, then the same for ``snp`` and ``rsp``.
On each edge the places of the two layers are merged by position. The layer of
a pin follows from the place it lands on, and neighbouring pins change layer
irregularly. The LEF gives the position and layer of every pin. Each home port
wire runs straight along the channel on its pin's track to the home port's
registers in the arm, 163 um from the pins.

The reserved bits of the request, response and home input data are ignored
(interface guide, sections Request channel, Response channel and Home port). On
the first full pass 272 inputs were left unread inside the block, 248 of them
reserved bits of the request and response data (record "Top first full pass").

Port timing
-----------

The port budgets are the share of the cycle outside the block, counted from the
mean clock arrival at the block's registers. The constraints assume that a
BUFx4_ASAP7_75t_R cell drives every input and that every output sees 5 fF, and
set every minimum input and output delay to 0.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Modes
     - Outside the block
     - Inside the block
   * - ``core*``
     - func, mbist
     - 410 ps
     - 472 ps
   * - ``home*``
     - func, mbist
     - 360 ps
     - 522 ps
   * - ``rst_n``, every ``test_*`` port, and ``test_clk`` as data
     - func, mbist
     - Half the period, 454.5 ps
     -
   * - Every port, and ``clk`` as data
     - shift
     - 40% of 10 ns, 4,000 ps
     -

The inside budget is the period less the outside share and 27 ps of setup
uncertainty (909 - 410 - 27 = 472 ps), from the pin to a register's setup or from
a register's clock to the pin. The core port registers stand at the ends of the
vertical arm under their pins. The home port's wires take about 110 to 190 ps
unrepeated at the slow corner by the specification's estimate (section Port
budgets).

``rst_n`` and ``test_mbist_en`` clear the ready and valid registers at the pins
directly, so the functional mode times both at half the period and leaves
``test_mbist_en`` free. Give ``test_mbist_en`` that budget at the chip too.

The Liberty models are written on the propagated clock tree of the routed top,
so every arc that starts or ends at a register includes the insertion from the
``clk`` pin through the clock multiplexer and the top's tree. The top's tree
hangs each slice so that the slice's registers meet the top's, and the insertion
therefore holds for the whole block. Your clock tree must treat the block's
``clk`` pin as a sink with that insertion, so that your registers and the block's
see the same edge, and the budgets above then hold as written. On the redrawn
spine the top's registers had a late mean clock arrival of 537.2 ps at SS and
330.9 ps at FF after the clock tree, with the slices' registers 5 ps (SS) and
15 ps (FF) behind them (clock-tree stage of b653784, record "Top cross-arm
paths").

Timing through the tracker, log and way SRAMs rests on their typical-only views,
derated by 10% at every corner. It is an estimate in every view.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 40 32

   * - Clock
     - Port
     - Period
     - Modes
   * - ``clk``
     - ``clk``
     - 0.909 ns (1.1 GHz)
     - func, mbist
   * - ``test_clk``
     - ``test_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - shift

A multiplexer inside the block selects ``test_clk`` for every register, SRAM and
slice while ``test_mode`` is 1, so exactly one clock runs in each mode and no
path crosses between the two. ``test_clk`` may toggle or stand still in the
other modes. Uncertainty is 27 ps for setup and 8 ps for hold on every clock,
with 5% OCV on cells and nets. Three static inputs set the mode:

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 16 44

   * - Mode
     - ``test_mode``
     - ``test_scan_en``
     - ``test_mbist_en``
     - What is timed
   * - func
     - 0
     - 0
     - 0
     - Functional paths at 1.1 GHz
   * - shift
     - 1
     - 1
     - 0
     - Scan shift at 100 MHz
   * - mbist
     - 0
     - 0
     - 1
     - BIST controllers to the SRAMs at 1.1 GHz

The SDC of each mode holds these values by case analysis, but for
``test_mbist_en`` in the functional mode, which is left free so that its rise
is timed (section Port timing). The Liberty models
hold no mode and keep the arcs of all three. Set the same values on the block's
pins when you time each mode. No mode times a scan capture cycle
(``test_mode`` 1 with ``test_scan_en`` 0).

Reset and initialisation
------------------------

``rst_n`` is active low and synchronous to ``clk``, so the chip's reset must be
synchronized to the clock that drives ``clk`` before it reaches the block. The
block has one reset domain. A reset empties the queues, the tracker and the
command buffers, ends any recovery, restores every credit, returns the registers
to their reset values and clears the BIST result (specification, section Clocks,
resets and modes). Start the block as follows:

1. Make sure that every core's data cache has been written back and emptied.
   The filter starts empty and cannot track lines that the cores held before
   the reset. After a reset that was not planned, invalidate the caches before
   the cores' requests resume.
2. With ``clk`` running and every test input at 0, hold ``rst_n`` low for at
   least 4 cycles of ``clk``.
3. Release ``rst_n``. Each slice then writes every entry invalid, which takes
   256 cycles.
4. Wait for the ready outputs to rise. They rise together once all four slices
   have finished, and STATUS[0] then reads 1. A request in the first cycle after
   they rise is served.

Every ready and every valid output is 0 from the cycle after the first edge
that samples ``rst_n`` low or ``test_mbist_en`` high, at power-up too, until the
readies rise, so the block neither accepts nor sends a transfer in that time. A
transfer at that first edge is lost in the reset. A reset drops every request,
snoop and response in flight. Each core then drops its outstanding requests and
does not answer the snoops that it took before the reset. CONTROL comes out of
reset at 3, with the error log and the write-back of corrected entries enabled.

Memory BIST
-----------

Memory BIST tests all 35 SRAMs with March C-. One controller in each slice tests
its eight way SRAMs in parallel, and one in the shared logic tests the two
tracker SRAMs and the error log. The block ANDs their done signals and ORs their
fail signals. Run it as follows:

1. Empty every core's data cache, because the run overwrites every entry.
2. With ``rst_n`` high, ``test_mode`` 0 and ``clk`` running at up to 1.1 GHz,
   raise ``test_mbist_en`` and hold it high.
3. Wait for ``test_mbist_done`` (the interface guide, section Reset and modes,
   gives its cycle count) and read ``test_mbist_fail``, which is 1
   if any SRAM failed. Both hold until the next run or reset. If
   ``test_mbist_en`` falls before ``test_mbist_done`` rises, the run ends and
   ``test_mbist_done`` stays 0.
4. Lower ``test_mbist_en``. Each slice writes every entry invalid again, and the
   ready outputs rise when all four have finished.

While ``test_mbist_en`` is 1 the functional logic is held in reset, and the
ports are closed as after a reset (section Reset and initialisation). The BIST
controllers are reset by ``rst_n`` alone. On the final netlist of the first full
pass every SRAM was exercised and passed, and a stuck bit raised
``test_mbist_fail`` in a way of slice 2, in tracker bank 1 and in the error log
(record "Top first full pass").

Scan
----

The block has 20 scan chains, stitched by location.

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 26

   * - Chains
     - Ports
     - Through
     - Flip-flops a chain, first full pass
   * - 4k to 4k+3
     - ``test_scan_in[4k+3:4k]``, ``test_scan_out[4k+3:4k]``
     - slice k (k = 0 to 3)
     - 1,151 to 1,152
   * - 16 to 19
     - ``test_scan_in[19:16]``, ``test_scan_out[19:16]``
     - shared logic
     - 2,749 to 2,750

Shift with ``test_mode`` 1, ``test_scan_en`` 1 and ``test_mbist_en`` 0, at up
to 100 MHz on ``test_clk``. The clock gates take their test enable from
``test_scan_en``, which lets every gated register shift. On the first full
pass all 20 chains shifted, 29,418 flip-flops in all (record "Top first full
pass"). The shared logic's chains are stitched again in every build. Take the
cells and order of each chain from the netlist that you receive. The SRAMs are
not on the chains and are tested by memory BIST. Reset the block as above before
functional use, because scan patterns leave the registers in an arbitrary state.

Supply, bumps and IR drop
-------------------------

Supply enters from bumps on a 50 um grid over the whole die, VDD and VSS
alternating, which are the only sources of the block's grid. Each bump feeds the
grid over the area of its pad through the M9 straps of its net under it. The
block's IR analysis takes a 16 um pad (record "Early IR estimate of the placed
floorplan") and centres the grid on the die (Catfish-SF design review, case 20).
A grid placed otherwise needs the flat IR run repeated on it. The abstract pins
VDD and VSS on the M9 straps alone, and each bump must land on straps of its own
net. The grid also ends its M1, M2, M6 and M8 straps at the die edge, where the
supply must not be joined.

The specification estimates about 145 mW at 1.0 times power-virus power, of
which the 35 SRAMs take 87.5 mW, and about 260 mA at 0.7 V at 1.25 times
(section Power and IR drop). No power-virus run of the netlist exists yet. The
power check of the top's sign-off run read 180.3 mW on its simulated workload
(record "Top first full pass"), above that estimate.

The static IR limit is 3% of the supply per rail at 1.25 times power-virus
power, measured flat with all four slices in place and counted from the bumps.
Because the drops of the levels add, the specification shares the 3% out as
0.5% for a slice and 2.5% for the top. Sign-off measures each level at 1.0
times, so its limits are 0.4% and 2.0%. The whole 3% belongs to the block and
none of it is left to the chip. Any drop ahead of the bumps, in the package and
the chip's supply, comes out of the chip's budget.

.. list-table::
   :header-rows: 1
   :widths: 20 18 12 26 24

   * - Level
     - Share at 1.25 x
     - Limit at 1.0 x
     - Measured, VDD and VSS
     - Record
   * - ``sf_slice``
     - 0.5%
     - 0.4%
     - 0.36% and 0.33% at 1.0 x, routed
     - Slice route with offset straps and padded cells
   * - ``snoop_filter`` alone
     - 2.5%
     - 2.0%
     - 2.47% and 2.45% at 1.0 x, routed top on the derated slice views,
       power-virus power (miss)
     - Top routed on the derated slice views
   * - Flat, all four slices
     - 3.0%
     -
     - 1.68% and 1.97% at 1.25 x, routed top on the derated slice views,
       power-virus power, by the project's solver, which agrees with
       sign-off's pin by pin on each level
     - Catfish-SF specification, section Power and IR drop

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Level
     - Signal layers
     - Supply
   * - ``sf_slice``
     - M1 to M6, with a third of the M6 tracks left to the top
     - M1 and M2 rails, M5 and M6 straps, supply pins on the M6 straps
   * - ``snoop_filter``
     - M1 to M7, over the slices only M7 and the reserved M6 tracks
     - M7 straps down to the slices and the spine, M8 and M9 mesh

The block leaves no layer to the chip over its area. Its abstract obstructs M1
to M8 over the whole die and M9 everywhere but on the supply straps, so the chip
routes no wire over the block and meets it only at its edge pins and its M9
straps. The reserved M6 stripes over each slice, between the slice's M6 supply
straps, carry the top's own wires and are closed to the chip. The top feeds each
slice where its M7 straps cross the slice's M6 straps.

Views
-----

The views of the block land in ``build/snoop_filter/views/``, and its GDS in
``build/snoop_filter/``.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - View
     - File
     - Contents
   * - GDS
     - ``6_final.gds``
     - Layout of the top with the slice's own GDS merged into its four copies.
       Each of the platform's SRAMs, which have no layout, is an empty cell of
       its name. 176 MB on the routed redrawn spine (record "Top routed on the
       redrawn spine").
   * - LEF
     - ``snoop_filter.lef``
     - Outline, signal pins, VDD and VSS on the M9 straps, M1 to M8 obstructed
       over the die and M9 between the straps
   * - Liberty
     - ``snoop_filter_SS.lib``, ``snoop_filter_TT.lib``,
       ``snoop_filter_FF.lib``
     - One model a corner, each written in a session with that corner alone
       loaded. Clocks on ``clk`` and ``test_clk``, no mode held, 5% OCV, and
       10% on the tracker and log SRAMs. The inputs have no driving cell, and
       you time your own drivers against the model. The outputs carry 5 fF.
   * - Netlist
     - ``snoop_filter.v``
     - The final netlist after scan insertion, without fill and taps, with
       ``sf_slice`` instantiated four times
   * - SPEF
     - ``snoop_filter_SS.spef``, ``snoop_filter_TT.spef``,
       ``snoop_filter_FF.spef``
     - The one extraction of the top's own wires under each corner's name,
       because the kit has one set of extraction rules
   * - SDC
     - ``snoop_filter_func.sdc``, ``snoop_filter_shift.sdc``,
       ``snoop_filter_mbist.sdc``
     - Each mode's constraints, read on the extracted clock tree and written
       back as plain commands

To time the block's netlist with its parasitics rather than its models, you also
need the slice's views in ``build/sf_slice/views/``: its abstract, a Liberty
model and a clock insertion record for each corner, its netlist, its SPEF for
each corner and its constraints for each mode. The slice's GDS is
``build/sf_slice/6_final.gds``.

To rebuild the views, run ``make views`` in the checkout. ``BUILD`` names the
build folder (``build`` by default) and ``THREADS`` the threads for each tool.
The target first builds whatever is older than its sources, up to the final
database of each level. From an empty build folder it runs both flows to GDS,
which takes hours (the top's detailed route alone ran 6,002 s at eight threads
on the redrawn spine, record "Top routed on the redrawn spine"). It then writes the views and
reads them back in one session a mode with every corner loaded. The read-back
fails when the abstract, the netlist and the Liberty models do not carry the
same ports, when a supply is pinned on a layer other than M9, when a metal layer
is left unobstructed, or when reading the parasitics or the mode's constraints
warns. It writes a slack line for each corner to
``build/snoop_filter/handoff_check_MODE.txt`` (``build/sf_slice/`` for the
slice). ``make signoff`` builds the views too, after its sign-off runs.

What the chip must guarantee
----------------------------

- Before a planned reset or a memory BIST run, every core's data cache is
  written back and emptied. After any other reset, the caches are invalidated
  before requests resume.
- ``rst_n`` is synchronous to ``clk`` and held low for at least 4 cycles.
  ``test_mbist_en`` is synchronous to ``clk`` too, since the block has no
  synchronizer, and rises only with ``rst_n`` high and ``test_mode`` 0. In
  functional operation ``test_mode``, ``test_scan_en`` and ``test_mbist_en``
  are 0.
- Every core accepts every snoop within a finite time, whether or not the block
  accepts that core's own requests. It may hold ``coreN_snp_ready`` low for any
  finite time.
- Every core answers SnpInvalidate and SnpShare with exactly one Ack each, and
  SnpSetInvalidate with one SetLine for each line dropped. It sets the last flag
  either on the SetLine of the last line dropped or on a separate SetLine with
  line valid 0, which is the only SetLine of a core that dropped nothing. It
  answers a snoop for a line it no longer holds with a clean Ack, and sends no
  response that answers no outstanding snoop.
- Every core sends an eviction for each line that it drops other than on a
  snoop.
- The L2 accepts every home output within a finite time, whatever the state of
  its own home input. Completes and set releases wait for RecallNotices, so a
  held ``home_out_ready`` stalls the traffic on those sets.
- The L2 treats data that arrives under a poisoned RecallNotice as poisoned.
- The L2 serves a read of a line after the data of an earlier DirtyEvict of that
  line. A core that has sent DirtyEvict answers a crossing snoop clean, so the
  filter sends no RecallNotice and cannot order the evicted data itself.

Known weaknesses and open items
-------------------------------

Release 1.2 passes the sign-off command's release run at both levels: setup
+23.2 ps and hold +5.1 ps at the slice, setup +8.1 ps at SS and hold +6.4 ps at
FF at the top, IR drop 0.37% at the slice and 1.46% at the top, DRC and LVS
clean. These
misses of the project's own checks stand in the pending list of the sign-off
configuration:

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Check
     - Release 1.2
     - Limit
   * - Boundary skew
     - 56.0 ps at SS and 29.3 ps at FF, both from slice 1's command register
       into the tracker's command register
     - the pair's hold bound, 29.3 ps at SS and 11.0 ps at FF
   * - Throughput with a random slice for each request
     - 1.818 requests a cycle, since a core port whose head waits for a full
       slice queue holds that core's requests to the other slices
     - 2.0

- The slices' own port registers spread over 48.6 ps at SS and 31.1 ps at FF
  below their clock pins, and the top's tree does not level its boundary
  registers to them, which is the boundary skew miss. Flat timing across the
  slice boundary still meets setup and hold in every mode (setup +6.0 ps at
  SS, hold +9.2 ps at SS and +6.4 ps at FF).
- The path from ``test_mbist_en`` into the slices' ``mbist_en`` pins is not
  timed, at its rise or its fall: the functional mode holds those pins at 0
  and the BIST mode holds ``test_mbist_en`` at 1. Timed, the rise reached them
  71.2 ps late at SS on a routed top (record "Both levels rebuilt for the port
  faults"), so a slice can enter or leave BIST an edge after the top. Then
  ``test_mbist_done`` or the readies after a run come a cycle later; the
  interface guide (section Reset and modes) gives both cycle counts. Wait on
  the levels, not on a count.
- The slice's Liberty views are written from its routed netlist's own
  boundary timing: setup and hold over clock and data slew with the derates
  in, and the latest and earliest clock-to-output times over clock slew and
  load as two arcs, conditioned on ``rst_n`` high and low. They are never
  optimistic against the routed slice and at most 4.9 ps pessimistic (record
  "Slice views with derates and slews"). An analysis that holds ``rst_n`` at
  a constant loses one of the two arcs, so time such a mode flat.
- A tracker bank picks ready entries round robin. Under load an owed Complete
  can therefore wait behind up to 63 others of its bank, sent at one every
  second cycle (specification, section Tracker).
- The BIST check counts an SRAM as exercised from its pins, not from the
  controller's compare. Mutants survive that no function test can see
  (in the release run two at the top, and one of the general draw and two of the control draw at the slice; record "Mutant
  survivors").
