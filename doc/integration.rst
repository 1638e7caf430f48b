Catfish-SF integration notes
============================

Catfish-SF (``snoop_filter``) is delivered as one hard block of
376.5 x 239.2 um in ASAP7, clocked at 1.1 GHz. The server processor carries eight
copies, one for each 8-core cluster. Each copy connects to the eight cores of
its cluster on its north and south edges and to the cluster L2 on its east edge,
and is fed by the chip's supply bumps over its whole area. The interface guide
(Catfish-SF interface) gives the protocol of every port, and the specification
(Catfish-SF specification) gives the design and its budgets. These notes give
what you receive and what the block expects of the chip around it.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 12 60

   * - View
     - Contents
   * - GDS
     - Layout of the top with the four slices merged in. The platform's SRAMs
       have no layout of their own, so each one is an empty cell of its name.
   * - LEF
     - Outline, signal pins, and the VDD and VSS pins on M9. The outline is
       blocked on every layer apart from the pins.
   * - Liberty
     - One file for each corner (slow, fast, typical), each written in a
       session of its own. Its arcs count no driver on the clock port.
   * - Netlist
     - Verilog of ``snoop_filter`` and ``sf_slice`` after scan insertion, with
       the slice instantiated four times.
   * - SPEF
     - Parasitics for each corner, for the top and for each slice instance.
   * - SDC
     - One set for each mode: func, shift and mbist.

The SRAMs have typical-only timing views, which are derated by 10% at every
corner. Timing through them is therefore an estimate in every view.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 10 30

   * - Group
     - Pins
     - Count
     - Edge
     - Layers
   * - Cores 0 to 3
     - ``coreN_req_*``, ``coreN_snp_*``, ``coreN_rsp_*``, 198 for each core
     - 792
     - north
     - M5 and M7 over the vertical arm
   * - Cores 4 to 7
     - The same
     - 792
     - south
     - M5 and M7 over the vertical arm
   * - Home port
     - ``home_out_*``, ``home_in_*``
     - 132
     - east
     - M4 and M6 over the horizontal arm
   * - Clock, reset and test
     - ``clk``, ``rst_n``, ``test_clk``, ``test_mode``, ``test_scan_en``,
       ``test_scan_in[19:0]``, ``test_scan_out[19:0]``, ``test_mbist_en``,
       ``test_mbist_done``, ``test_mbist_fail``
     - 48
     - west
     - M4 and M6 over the horizontal arm
   * - Supply
     - ``VDD``, ``VSS``
     -
     - area
     - M9, under the bumps

The core pins stand at every other track of M5 and M7, all 792 of each edge over
the 50 um vertical arm. The order of the pins
along each edge is given in the LEF.

The port budgets below are the outside share of the cycle, counted from the
mean clock arrival at the block's registers. Sign-off assumes that a BUFx4 cell
drives every input and that every output sees 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 20 40

   * - Ports
     - Modes
     - Input and output delay outside the block
   * - Core ports
     - func, mbist
     - 410 ps of 909 ps
   * - Home port
     - func, mbist
     - 360 ps of 909 ps
   * - Reset and test ports
     - func, mbist
     - Half the period
   * - Every port
     - shift
     - 40% of 10 ns

Clocks and modes
----------------

``clk`` is the fabric clock at 1.1 GHz (0.909 ns), and ``test_clk`` the scan
shift clock at 100 MHz, asynchronous to ``clk``. A multiplexer inside the block
selects ``test_clk`` for every register and SRAM while ``test_mode`` is 1, so
exactly one clock runs the block in each mode. ``test_clk`` may toggle or stand
still in the other modes. The modes are set by three static inputs:

=======  =============  ================  =================
Mode     ``test_mode``  ``test_scan_en``  ``test_mbist_en``
=======  =============  ================  =================
func     0              0                 0
shift    1              1                 0
mbist    0              0                 1
=======  =============  ================  =================

The SDC of each mode holds these values by case analysis. Capture cycles of a
scan test use ``test_mode`` 1 and ``test_scan_en`` 0 with ``test_clk`` pulses.

Reset and initialisation
------------------------

``rst_n`` is active low and synchronous to ``clk``, so the chip's reset must be
synchronized to ``clk`` before it reaches the block. The block has one reset
domain, and ``rst_n`` resets all of it. Start the block as follows:

1. Make sure that the cores' data caches are empty, or invalidate them before
   their requests resume.
2. With ``clk`` running and every test input 0, hold ``rst_n`` low for at least
   4 cycles of ``clk``.
3. Release ``rst_n``. Each slice then writes every entry invalid, which takes
   256 cycles.
4. Wait for the ready outputs to rise. They rise together once every slice has
   finished, and STATUS[0] then reads 1. A request in the first cycle after they
   rise is served.

Every ready and every valid output is 0 from the start of the reset until the
readies rise, so the block neither accepts nor sends a transfer in that time.
The configuration registers come out of reset with the error log and the
write-back of corrected entries enabled (CONTROL = 3).

Memory BIST
-----------

Memory BIST tests all 35 SRAMs with March C-. Run it as follows:

1. Empty the cores' data caches, because the run erases every entry.
2. With ``rst_n`` high, ``test_mode`` 0 and ``clk`` running, raise
   ``test_mbist_en`` and hold it high.
3. Wait for ``test_mbist_done``, about 2,600 cycles, and read
   ``test_mbist_fail``, which is 1 if any SRAM failed. Both hold until the next
   run or reset.
4. Lower ``test_mbist_en``. Each slice writes every entry invalid again, and the
   ready outputs rise when all four have finished.

While ``test_mbist_en`` is 1 the functional logic is held in reset and every
ready output is 0.

Scan
----

The block has 20 scan chains. Chains 4k to 4k+3 run through slice k (k = 0 to 3)
and chains 16 to 19 through the shared logic. Shift with ``test_mode`` 1 and
``test_scan_en`` 1 at up to 100 MHz on ``test_clk``. By the size estimate a
slice chain holds about 1,100 flip-flops. The netlist defines the cells and
order of each chain, from which the pattern generator reads its length and
polarity. The SRAMs are not on the chains and are tested by memory BIST.

Switch ``test_mode`` only while ``rst_n`` is low, and after a scan test hold
``rst_n`` low for at least 4 cycles of ``clk`` before functional use. This
clears whatever state the scan patterns and the clock switch left behind.

Layers, power and bumps
-----------------------

The block's signals use M1 to M7, and M8 and M9 carry only its power mesh, so
the chip routes no signal over the block. Inside, each slice routes on M1 to M6
and leaves a third of its M6 tracks, in stripes between its M6 supply straps, to
the top's wires that cross it. The top's M7 straps feed the slices where they
cross the slices' M6 straps.

Supply enters from bumps on a 50 um grid over the whole block, VDD and VSS
alternating, which are the only sources of the block's grid. Each bump must
stand over the block's M9 supply pins of its net, which the LEF shows. The block
draws about 260 mA at 0.7 V at 1.25 times power-virus power, 15 to 19 mA for
each VDD bump (an estimate from the SRAM count and the cell count, to be
replaced by the power-virus run). The block's IR limit of 3% per rail counts
from the bumps, so any drop ahead of them belongs to the chip's budget.

What the chip must guarantee
----------------------------

- Before a planned reset or a memory BIST run, every core's data cache is
  written back and emptied. After any other reset, the caches are invalidated
  before requests resume. The filter starts empty and cannot know lines cached
  before.
- Every core accepts every snoop within a finite time, whether or not the block
  accepts that core's own requests. It may hold ``coreN_snp_ready`` low for any
  finite time.
- Every core answers SnpInvalidate and SnpShare with exactly one Ack each, and
  SnpSetInvalidate with one SetLine for each line dropped and exactly one final
  SetLine (line valid 0 when it dropped nothing). It answers snoops for lines it
  no longer holds with a clean Ack, and sends no response that answers no
  outstanding snoop.
- The L2 accepts every home output within a finite time, whatever the state of
  its own home input. Completes and set releases wait for RecallNotices, so a
  held ``home_out_ready`` stalls the block's traffic on those sets.
- The L2 treats data that arrives under a poisoned RecallNotice as poisoned.
- Every core sends an eviction for each line that it drops other than on a
  snoop.
- The L2 serves a read of a line after the data of an earlier DirtyEvict of that
  line. A core that has sent DirtyEvict answers a crossing snoop clean, so the
  filter sends no RecallNotice and can't order the evicted data itself.
- ``rst_n`` is synchronous to ``clk`` and held low for at least 4 cycles.
  ``test_mbist_en`` rises only with ``rst_n`` high and ``test_mode`` 0. In
  functional operation ``test_mode``, ``test_scan_en`` and ``test_mbist_en``
  are 0.
