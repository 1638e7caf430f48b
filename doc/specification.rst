Catfish-SF specification
========================

Catfish-SF is the inclusive snoop filter of one 8-core server cluster. It keeps
an entry for every line held in the cores' private 64 KB data caches, sends the
snoops that keep those caches coherent, and tells the cluster L2 when a snooped
core held a line dirty. The entries are protected by a SEC-DED code. An entry
that cannot be corrected is recovered by invalidating its set in every core. The
block runs at 1.1 GHz in ASAP7 and sustains two requests a cycle while the
cores spread their requests over the slices (see Slice pipeline for random
traffic, where it falls short). The server
processor carries eight of these blocks, one per cluster.

The block (``snoop_filter``) is built from four identical hardened slices
(``sf_slice``) placed around a cross-shaped spine that holds the shared logic
and three SRAMs. Each slice owns a quarter of the addresses and keeps its
entries in eight single-port SRAMs, one for each way. The ports, the message
encodings, the configuration registers and the outcome of every request are
given in the interface guide (Catfish-SF interface). This document describes the
design behind them and derives its main sizes and margins.

=====================  =====  ===============================================
Unit                   Count  Function
=====================  =====  ===============================================
``sf_core_port``       8      Ingress and egress registers of one core
``sf_crossbar``        1      Routes requests to the slices by address bits
                              [7:6], round robin over the eight cores
``sf_slice``           4      Request queue, issue, lookup over all ways,
                              update, busy bits and PLRU
``sf_snoop_fanout``    1      Arbitrates each core's snoop channel among the
                              slices' command buffers, the tracker and the
                              recovery sequencer
``sf_tracker``         1      128 entries for lookups that wait for Acks
``sf_recovery``        1      Recovery of uncorrectable entries
``sf_home_port``       1      Arbitration of the home output
``sf_config``          1      Configuration registers, counters, error log
``sf_top_mbist``       1      Memory BIST of the three top SRAMs
``sf_clock_mux``       1      Selects ``test_clk`` in scan shift
=====================  =====  ===============================================

Addresses and entries
---------------------

A line address is bits [47:6] of the 48-bit physical address.

=========  ==========================================
Bits       Use
=========  ==========================================
[5:0]      Offset in the 64-byte line, not used
[7:6]      Slice
[15:8]     Set within the slice (256 sets)
[47:16]    Tag (32 bits)
=========  ==========================================

The filter holds 4 slices x 256 sets x 8 ways = 8,192 entries. This equals the
8 x 1,024 lines of the eight 64 KB caches with 64-byte lines, so the filter can
track every cached line only as long as no set overflows. A request that misses
into a full set therefore back-invalidates a victim. The number of ways
(``WAYS`` in ``sf_pkg``) may be set from 6 to 10 after the first synthesis, to
come nearest 26,000 cells a slice. Each way adds or removes 1,024 entries and
one SRAM a slice, and leaves the throughput unchanged.

Every entry is one 64-bit word. The 57 data bits and 7 check bits form an
extended Hamming (64,57) code, whose bit positions are given in the interface
guide (section Entry code).

=========  ==========================================
Bits       Field
=========  ==========================================
[31:0]     Tag
[39:32]    Sharers, bit N for core N
[41:40]    State: 0 invalid, 1 shared, 2 unique
[56:42]    Zero, covered by the code
[63:57]    Check bits
=========  ==========================================

A unique entry has one owner, which may have written the line. The filter learns
whether the line is dirty only from the owner's acknowledgement to a snoop. The
all-zero word is a codeword and an invalid entry, and it is what the
initialisation sweep and the recovery clear write.

Each way decodes its word on its own. A clean word is used as read. A word with
a single wrong bit is corrected and used, and written back in the lookup's write
slot when CONTROL[1] (write-back enable) is 1. CORRECTED counts the lookups that
corrected at least one way. A word with a nonzero syndrome and even overall
parity is uncorrectable, which covers every double error, and starts a recovery.

Messages
--------

The message classes are summarised below. Their encodings are given in the
interface guide by channel, and the outcome of each request and of requests that
meet in its sections Outcome of each request and Where requests meet.

=============  =========  ==================================================
Channel        Direction  Messages
=============  =========  ==================================================
Core request   in         ReadShared, ReadUnique, CleanEvict, DirtyEvict
Core snoop     out        SnpInvalidate, SnpShare, SnpSetInvalidate, Complete
Core response  in         Ack (with a dirty flag), SetLine (line valid,
                          dirty, last)
Home out       out        RecallNotice (address, core, dirty, poison),
                          ConfigReadData, LogReadData
Home in        in         ConfigWrite, ConfigRead, LogRead
=============  =========  ==================================================

Every request gets exactly one Complete, on the requester's own snoop channel.
The snoop identifier that SnpInvalidate and SnpShare carry, and that the Ack
returns, is the number of the tracker entry (7 bits for 128 entries), so an Ack
finds its entry without a search.

Slice pipeline
--------------

A slice reads all ways of a set at once and writes the updated way back two
stages after the compare. Edges are counted from the edge at which the core's
request port accepts the request (edge 0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Unit
   * - 1
     - Ingress register by the core's port
     - ``sf_core_port``
   * - 2
     - Crossbar arbitration, written straight into the slice's request queue
       entry by its pin
     - ``sf_crossbar``, ``sf_request_queue``
   * - 3
     - Issue: set-busy check, tracker and command credit checks and pick of the
       oldest ready entry, in one cycle, into an address register beside the
       issue logic
     - ``sf_issue``
   * - 4
     - The address reaches every way SRAM, which reads (read slot)
     - ``sf_way``
   * - 5
     - Read-data register, one per way, beside its SRAM
     - ``sf_way``
   * - 6
     - SEC-DED decode register, one per way
     - ``sf_way``
   * - 7
     - Tag compare, hit way, PLRU read and victim choice
     - ``sf_compare``, ``sf_plru``
   * - 8
     - New entry and its code, PLRU update, the command register by the pin and
       the write-data register by the SRAMs
     - ``sf_update``
   * - 9
     - SRAM write of the updated way and of every corrected way (write slot).
       The fan-out registers the command in its slice's command buffer.
     - ``sf_way``, ``sf_snoop_fanout``
   * - 10
     - The fan-out arbitrates the command into the core's snoop register, and
       the snoop is valid at the port.
     - ``sf_snoop_fanout``, ``sf_core_port``

The way SRAMs have one port, so each slice alternates a read slot and a write
slot. A lookup reads at edge 4 and writes at edge 9, five edges later, so its
write always falls in a write slot and the slice issues one lookup every two
cycles. Four slices give the 2.0 requests a cycle that the power-virus run must
show. Slices 1 and 3 run the opposite slot phase to slices 0 and 2
(``slot_phase``, tied at the top), so that the two slices of a pair never write
their tracker bank in the same cycle.

A request that reaches its queue in the cycle before an issue slot issues at
once. One that arrives a cycle later waits one edge. An idle lookup therefore
reaches the snoop port one cycle later in one phase than in the other. The
latency run of the testbench measures 9 and 10 cycles, against the limit of 11
for the worse phase, which leaves one cycle of margin. With the slice's input and
output registers simply added in series the path would take 12 cycles. The
crossbar therefore writes the queue entry by the slice's pin, and the issue
decision goes to an address register and reaches the SRAMs one cycle later. The
fan-out does register each command before its arbiters, because a slice's
outputs arrive about 200 ps into the cycle and the farthest core port is about
290 um away.

Each core port holds two requests, the oldest always in a head register that
drives the crossbar directly. When the crossbar takes the head, the port
withholds it for one cycle and pops it at the next edge, so the take, which
comes from the crossbar at the spine's centre, ends at a single register by the
port. A core port therefore passes at most one request every two cycles, and
under steady load its ready is low in every other cycle. The eight ports can
offer 4.0 requests a cycle against the 2.0 that the slices take.

The block sustains 2.0 requests a cycle when each core visits the slices in
turn, and also when each core keeps to one slice. With a random slice for each
request it sustains 1.818 requests a cycle (workload run of the testbench, 24,000
cycles), which misses the 2.0 that the requirements ask for. A core port whose
head waits for a full slice queue also holds that core's requests to the other
slices, and a queue entry stays until its lookup writes, so one slice's queue can
run dry while the cores wait on the other three.

The queue holds 8 requests and picks the oldest whose set is not busy, so
requests of one core to one line keep their order, while requests to other sets
may pass a waiting one. A request leaves the queue only when its lookup is
written. The PLRU state is one tree of 7 bits a set, in flops. ReadShared and
ReadUnique update it, and evictions leave it unchanged. A miss allocates the
lowest invalid way, or the PLRU victim when every way is valid.

Set busy and release
--------------------

Each slice keeps a busy bit for each of its 256 sets. Issue sets the bit. Only a
release on ``rel_`` clears it, apart from the recovery clear and a replay
described under errors. The release comes from one of two places:

- The fan-out releases a lookup without a tracker entry once the requester has
  taken the Complete at its snoop port.
- The tracker releases a lookup with an entry once the Complete has been
  accepted, every Ack has arrived and every RecallNotice of the lookup has been
  accepted by the home port.

Each of the three conditions closes a hazard. A later lookup on the set may
snoop the requester, and if that snoop reached the core before the Complete, the
core would answer for a line that it does not yet hold and then install it in a
state the filter no longer records. Until every Ack is in, a snooped core may
still hold the line in its old state, so holding the set keeps at most one snoop
per line outstanding at any core. For a miss that back-invalidates, it also keeps
requests to both the new line and the victim off the set until the victim is
gone. The RecallNotice tells the L2 that dirty data is on its way over the data
path. If the set were released, or the owed Complete sent, before the home port
accepted the notice, a later requester could read the line from the L2 before the
L2 knows its copy is stale.

Because no set is read while an earlier transaction on it is unfinished, the
entries and the PLRU bits need no bypass.

Tracker
-------

The tracker holds the lookups that wait for acknowledgements. It has 128 entries
in two banks of 64, bank 0 for slices 0 and 1 and bank 1 for slices 2 and 3.
Each entry holds one snooped line. The payload (line address, requester, kind)
is in the bank's 64x64 two-port SRAM. The valid bit, the mask of pending Acks
and the dirty and poison flags are in flops, because every Ack changes them.

An entry is made for a ReadUnique that invalidates other sharers, for a
ReadShared that snoops a unique owner, and for a miss that back-invalidates its
victim. In the last case the entry holds only the victim, and the slice sends the
requester's Complete at once in the lookup's own command, since the victim's
address and the new line would not fit one 64-bit payload. Only a unique owner
can hold a line dirty, so at most one Ack of an entry is dirty. When the mask
clears, the entry sends the RecallNotice where one is due, then the owed Complete
once the home port has accepted the notice. It releases the set and returns its
slot once the requester's port has taken the Complete, including a Complete that
left in the lookup's own command.

Each slice holds 32 tracker credits, one for each slot of its half bank, and
spends one at every issue. The slice returns the credit at once when the lookup
needs no snoop. Otherwise the tracker returns it (``credit_tracker_slot``) when
the entry retires. The 32 slots allow one snooping lookup every two cycles for
64 cycles of snoop round trip before the slice stops issuing.

Each bank SRAM has one write port. A slice sends a command at most every second
cycle, and the two slices of a pair run opposite slot phases, so their commands
fall on alternate cycles and a bank takes at most one payload write a cycle. The
bank's single read port serves retirements one at a time.

The tracker registers the four slices' commands where they enter it, so an entry
opens, and its payload is written, one cycle after the command leaves the slice.
The slices' command outputs arrive late in the cycle, and the decode of the slot
into the 64 entries' clock-gate enables did not fit the rest of it (record "Top
cross-arm paths"). The first acknowledgement of the entry's snoop reaches the
bank's entries no earlier than the fourth cycle after the command, even from a
core that answers in the cycle its snoop appears, and so does the first delivered
Complete, while the entry is open from the second; the later open overtakes
neither.

A bank picks one payload read a cycle into a read address register and reads
the payload in the next cycle. It offers the owed Complete at the head of its
queue, withdraws the offer when a core's arbiter takes it and pops the queue a
cycle later, so a bank sends at most one owed Complete every second cycle.
The bank picks ready entries round robin by entry number and sends them to any
core, one at a time. An owed Complete can therefore wait in its bank behind
Completes for other cores that became ready after it. Once at the head of the
queue, it is offered to its core's arbiter, which serves it within one round of
the other sources.

Command credits and the fan-out
-------------------------------

Every lookup sends at most one command to the top: a snoop with its target mask,
a Complete, or both for a miss that back-invalidates. A slice issues only while
it holds one of its 8 command credits. The fan-out keeps a command buffer of 8
entries for each slice, and registers every command in it before the command is
offered to the cores' arbiters. A core that holds its snoop ready low therefore
stalls only the slices that send to it, and no command is dropped.

Each Complete in a core's snoop egress buffer carries the number of the source
that wrote it (a slice's command buffer or a tracker bank) and a sequence number.
When the core takes the Complete at its port, the core port registers that tag,
and the fan-out decodes it into flags of the source. A slice's command is offered
from the older of two offer registers until every copy is written, then from the
younger one. A grant only clears the core's flag for the command, and the offer moves on from registered
flags, so no arbitration result reaches another arbiter in the same cycle. A
written command waits in a retire record until its Complete has left the
requester's port. Its credit then returns, and a command without a snoop
releases its set. Up to three Completes of a slice can be in delivery at once,
told apart by a two-bit sequence number, so that a slice that loses a cycle to
another slice at a shared core can catch up.

Without stalls a credit is out for 11 cycles (issue at edge 3, the command at the
pins after edge 8, in the command buffer at edge 9, the core takes the Complete
at edge 11, and the departure and the return each pass a register), so six
credits sustain one issue every two cycles. The other two absorb short stalls.

A lookup that ends without a command returns both its command credit and its
tracker credit inside the slice. This covers a lookup that meets an
uncorrectable entry and a lookup that replays. Without it a slice would lose one
command credit at every recovery and stop after eight.

Errors and recovery
-------------------

A lookup that meets an uncorrectable word in any way writes nothing, sends no
command and keeps its set busy. The slice reports the set, the lowest
uncorrectable way and its syndrome on ``err_``, and the request stays in the
queue. If the slice's previous report is still waiting for the sequencer, the
lookup instead clears the busy bit without a write and replays later, so a
second error never leaves a set blocked without a report. Both cases return
their credits as described above.

The recovery sequencer (``sf_recovery``) takes one report at a time, from the
slices in turn. For each report it runs these steps:

1. It keeps the set blocked and sets STATUS[1]. It counts the error in
   UNCORRECTABLE and, when CONTROL[0] is 1, writes slice, set, way and syndrome
   to the next log entry, or sets the overflow flag when the log is full.
2. It sends SnpSetInvalidate, with address bits [15:6] of the set, to all eight
   cores through the fan-out. The failing lookup issued only after every earlier
   transaction on the set had released it, so no Complete on the set is still
   waiting to overtake.
3. Every core drops every line whose address bits [15:6] match and answers with
   one SetLine for each line dropped. It sets the last flag either on the
   SetLine of the last line dropped or on a separate SetLine with line valid 0,
   and a core that drops nothing sends only that separate SetLine. Every core
   therefore sends exactly one final SetLine, which is how the sequencer knows
   that the core has finished.
4. For each SetLine with line valid and dirty set, the sequencer sends a
   RecallNotice with the poison flag, naming the line and the core. A clean line
   needs no notice, and a SetLine with line valid 0 is never forwarded.
5. When every core's final SetLine is in and every poisoned notice has been
   accepted by the home port, it orders the slice to clear the set (``clr_``).
   The slice writes every way of the set invalid in a write slot and then
   releases the set.
6. The blocked request issues again and misses, as does any request to the set
   that arrived during the recovery.

Error injection writes INJECT, which sends a one-shot pulse to the chosen slice
only. The slice flips bit A, and bit B as well for a double error, in the stored
word of the next entry written by a lookup and then forgets the setting. Recovery
clears and the sweep are never corrupted, so an injected error is recovered once.

Configuration and the error log
-------------------------------

The L2 reaches the registers over the home port with ConfigWrite and ConfigRead,
and the error log with LogRead. The registers are listed in the interface guide
(section Configuration registers). ``sf_config`` holds them, the counters and
the log in the vertical arm next to the channel. The home port's input holds one
packet and takes the next only when it is empty, so a ConfigWrite never waits
behind a read whose data cannot yet leave, and acts in the cycle after the home
port accepts it. The log is a 64x28 SRAM, written by the recovery sequencer at
the first step of a recovery. The reset clears the entry count in LOG_STATUS but
not the SRAM, and entries at or above the count read as 0, so stale contents
never appear.

Clocks, resets and modes
------------------------

==============  ==============  ===============================  =============
Clock           Port            Period                           Modes
==============  ==============  ===============================  =============
``clk``         ``clk``         0.909 ns (1.1 GHz)               func, mbist
``test_clk``    ``test_clk``    10 ns (100 MHz), asynchronous    shift
==============  ==============  ===============================  =============

The clock multiplexer (``sf_clock_mux``), placed in the vertical arm where the
channel meets it, selects ``test_clk`` when ``test_mode`` is 1 and drives every register, every SRAM and
each slice's ``clk`` pin. ``test_clk`` clocks no state of its own, and in every
mode exactly one clock runs, so the block has no clock-domain crossing and no
synchronizer. Uncertainty is 27 ps for setup and 8 ps for hold on every clock,
with 5% OCV on cells and nets.

=======  =============  ================  =================  ==========================
Mode     ``test_mode``  ``test_scan_en``  ``test_mbist_en``  Timed
=======  =============  ================  =================  ==========================
func     0              0                 0                  Functional paths, 1.1 GHz
shift    1              1                 0                  Scan shift, 100 MHz
mbist    0              0                 1                  BIST to the SRAMs, 1.1 GHz
=======  =============  ================  =================  ==========================

The block has one reset domain. ``rst_n`` is active low and synchronous to
``clk``. It is registered once in the top and again inside each slice, and every
register resets synchronously, because ASAP7's scan flip-flops have no
asynchronous reset. Because ``test_clk`` clocks no state of its own, a reset of
the fabric clock domain is a reset of the whole block. It empties the queues,
the tracker and the command buffers, ends any recovery, restores every credit,
returns the registers to their reset values and clears the BIST result. After
``rst_n`` rises, each slice writes every set invalid in all ways at once, which
takes 256 cycles.

Every ready and valid output of the block comes from a port register. These
registers are cleared from the ``rst_n`` and ``test_mbist_en`` pins directly, as
well as by the registered reset, so every ready and valid output is 0 from the
cycle after the first edge that samples ``rst_n`` low or ``test_mbist_en`` high,
at power-up too, until all four slices have finished the sweep and the readies
rise. A transfer at that first edge is lost in the reset, and no port accepts a
transfer while the logic behind it is in reset. STATUS[0] then reads 1, and a
request in the first cycle after the readies rise is served normally.

The clear must reach every port register at the same edge as the registered
reset, or a port could take a transfer after that edge. Both pins are therefore
timed in the functional mode at their budget of half the period. That mode
leaves ``test_mbist_en`` free rather than holding it at 0, so the BIST
multiplexers in front of the SRAMs are timed there in both positions.

Because the filter starts empty and is inclusive, it cannot track lines that
the cores held before a reset or a BIST run. Before a planned reset or a memory
BIST run, every core's data cache must be written back and emptied. After any
other reset the caches must be invalidated before requests resume.

Memory BIST runs while ``test_mbist_en`` is 1, with ``rst_n`` high and
``test_mode`` 0. One March C- controller in each slice tests its way SRAMs in
parallel, and ``sf_top_mbist`` tests the two tracker SRAMs and the log SRAM. The
top ANDs the done signals and ORs the fail signals. March C- takes 10 operations
a word, 2,560 cycles for the 256-word ways, which is nearly all of a run
(interface guide, section Reset and modes).
The BIST controllers are reset by ``rst_n`` alone. While ``test_mbist_en`` is 1
the functional logic is held in reset with every ready low, because the wrappers'
BIST multiplexers own the SRAM pins and March C- overwrites every entry. When
``test_mbist_en`` falls, each slice runs the 256-cycle sweep again and the readies
rise when all four have finished.

Scan uses 20 chains stitched by location, four in each slice (4k to 4k+3 in slice
k) and four in the top (16 to 19). The shift mode clocks every register from
``test_clk`` at 100 MHz. Clock gates are instances of ``sf_clock_gate`` (an
ASAP7 ICG cell with its test enable on ``test_scan_en``) on the PLRU and busy-bit
groups, the tracker entries and the pipeline registers with enables.

Floorplan and clocking
----------------------

Each slice is a 163.2 x 108.8 um landscape rectangle (1.5:1) at 53% starting
utilization. The four slices sit in a 2x2 arrangement around a cross-shaped
spine on a die of 403.0 x 223.6 um: a 76.5 um vertical arm and a 4.86 um
horizontal channel. The R0 master is slice 0 at the north-west. Slice 1
(north-east) is placed MY, slice 2 (south-west) MX and slice 3 (south-east) R180.
The slice pins are on the east edge of the master, which faces the vertical arm
in every orientation.

Inside the master the eight way SRAMs stand in two rows of four along the north
and south edges of the western part, each row 42 um high, which leaves a 23 um
strip between them. The SRAMs' pins are on one side edge (M4), so they stand in
mirrored pairs whose pin edges face a shared channel. Each channel holds the read
registers, decoders, write-data registers and hold buffers of its two ways, so
the 512 bits of read data are reduced to decoded entries beside the SRAMs. The
strip between the rows and the eastern part hold the queue, issue logic, busy
bits, PLRU, compare, update, the BIST controller and the interface registers.

The vertical arm holds every unit and SRAM of the top. The placer puts the core
ports' registers at its ends by their pins and the other units between them,
without fences. Each tracker bank stands on the arm's centre line level
with its slice pair's pins, and the error-log SRAM stands against the arm's east
side just north of the channel. The horizontal arm is a plain channel that
carries the home port's wires east and the clock, reset and test wires west.
It has rows only where the vertical arm crosses it. The home port's registers
and the buffers of the home, clock, reset and test ports stand in the arm,
163 um from their pins.

The pins of cores 0 to 3 are on the north edge and those of cores 4 to 7 on the
south. All 792 pins of each edge stand over the vertical arm on M5 and M7 at
every other track. The 132 home port pins are on the east edge and the 48 clock,
reset and test pins on the west, on every M4 and M6 track across the channel,
which has 163 places on each edge. Each of these wires runs straight along the
channel on its pin's track.

A third of each slice's M6 tracks is kept for the top's crossing buses, as
routing blockages in stripes between the slice's M6 supply straps over the whole
slice. The slice keeps its straps everywhere, hot-spot straps included, and its
abstract shows the stripes open.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply
   * - ``sf_slice``
     - M1 to M6, with a third of the M6 tracks left to the top
     - M1 and M2 rails, M5 and M6 straps, supply pins on the M6 straps
   * - ``snoop_filter``
     - M1 to M7, over the slices only M7 and the reserved M6 tracks
     - M7 straps down to the slices and the spine, M8 and M9 mesh

Supply bumps stand on a 50 um grid on M9 over the whole die, VDD and VSS
alternating, and are the top's only sources. Each bump feeds the grid over the
area of its pad, through source points on the M9 straps under it. The slices are
fed where the M7 straps over them, a grid of each slice's own, cross their M6
straps. The hot spots over the SRAM rows and the decode channels get denser
straps and via arrays, and the M8 and M9 straps are 2.0 um wide everywhere.

The clock pins enter at the west end of the channel, and the top's clock tree
runs from the multiplexer in the vertical arm to its own registers and SRAMs and
to each slice's ``clk`` pin. Each slice has
its own tree, so the top's registers are balanced against the clock latency that
the slices' timing views give. The clock transition at every register's clock
pin must stay within 60 ps at the typical corner, at both levels.

Clock skew across the slice boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every slice input and output is registered beside its pin, and the top's
registers on the other side of each slice pin are joined to those port
registers by wires and buffers alone. The boundary skew check (``make
check-boundary``) pairs each slice port register with every top register in
the fan-in or fan-out of its pin, in both directions, and takes each
register's clock arrival as the mean of its early and late arrival. A pair
passes when the capture register's clock is no later than the launch
register's by more than the bound:

  bound = fastest clock-to-output - largest hold time - 8 ps

where the clock-to-output and hold time are those of the boundary's own
registers at the corner checked. With the release's cells this gives about
50 ps at SS and 11 ps at FF. Within that bound a pair holds without any
delay in its data path, so the slice's hand-off needs no hold margin for the
top that it sits in. Hold itself is judged on the flat netlist, which also
counts the data path's delay.

The port budgets count from the mean clock arrival at the block's own
registers, after the tree is built, and the top's SDC reads that mean from
the tree in each mode.

Sizes and margins
-----------------

Slice outline
~~~~~~~~~~~~~

The eight way SRAMs take 8 x 16.72 x 42.00 = 5,618 um2. The 26,000 cells of the
estimate take about 3,450 um2, with about 4,500 scan flip-flops at 0.36 um2
(1,620 um2) and the other 21,500 cells at about 0.085 um2 (1,830 um2). The
largest flip-flop groups are the PLRU bits (256 x 7 = 1,792) and the read and
decode registers (about 1,000). At 53% the core needs about 17,200 um2, which at
1.5:1 gives 161 x 107 um (17,227 um2). The cell count is measured in the first
synthesis and the outline is derived again from it.

The first synthesis gave 23,292 cells, so the slice was derived again as
163.2 x 108.8 um (run record "Slice first synthesis and the number of ways").

The top's own logic came out at 49,597 cells at its first synthesis, not the
17,000 of the first estimate, because the buffers that the plan sets hold about
11,000 flip-flops (run record "Top synthesis and placement"). The top's planned
size is corrected to that count, and its cell ceiling is twice it, 99,000. No
function is removed to bring it down.

At RTL freeze the die was 376.5 x 239.2 um (90,059 um2) with arms of 50 and
20 um, and that area is the outline that the limits hold: at most 90,100 um2 for
the top and 17,800 um2 for a slice, whose outline is 163.242 x 108.81 =
17,762 um2. Beside the four slices the outline leaves about 19,000 um2 of spine,
whatever its shape. On the first full pass the 20 um horizontal arm drew the
units along it, 1,084 nets crossed it at x = 250 um, and its global route
overflowed (record "Top spine arrangement and clock-gate grouping trials"). The
spine is therefore drawn again within the same area. The horizontal arm becomes
a 4.86 um channel, so the die is 2 x 108.81 + 4.86 + 2 x 0.54 = 223.56 um high on
whole row pairs. At that height the outline allows 90,100 / 223.56 = 403.0 um
across, 403.002 um on whole sites, which leaves 403.002 - 2 x 163.242 = 76.5 um
for the vertical arm. The die is 90,095 um2. The spine's rows cover about
16,480 um2, and the synthesized cells and taps fill 42.7% of them before
placement.

Every other track of M5 and M7 over the 76.5 um arm, less the supply straps,
gives 1,359 pin places on the north edge and 1,395 on the south, so all 792
pins of an edge (4 x 198) stand over the arm and none over the slices. Every M4
and M6 track across the channel gives 163 places on each side edge, for the 132
home port pins and the 48 clock, reset and test pins. The reserved M6 tracks
over the slices (about a third of the 1,700 tracks over a slice's height) are
left to the crossing buses.

Issue cycle
~~~~~~~~~~~

The issue path runs from the queue and busy registers through the set decode,
the 256-bit busy select and the oldest-ready pick into the address register
beside it. The cycle of 909 ps less 27 ps of setup uncertainty and about 25 ps
of scan flip-flop setup leaves about 855 ps, clock-to-output included, with 5%
OCV on the path. By estimate the path takes about 850 ps with a mix of LVT and
SLVT cells, so it has almost no margin, and SLVT is limited to 32% of the cells
of each level. The path to the SRAMs moved
to the next cycle, where the address has 909 - 27 - 50 = 832 ps to reach all
eight SRAMs over about 130 um. Placed timing of the issue path decides whether
the issue cycle holds.

Port budgets
~~~~~~~~~~~~

The core ports allow 410 ps of input and output delay outside the block and the
home port 360 ps, in the func and mbist modes, counted from the mean clock
arrival at the block's registers. Inside, this leaves 909 - 410 - 27 = 472 ps
for a core port path, from the pin to a register's setup or from a register's
clock to the pin, and 522 ps for a home port path. The core port registers stand
at the ends of the vertical arm under their pins, so their wires are at most a
few tens of micrometres. The home port's registers stand in the arm, and their
wires run 163 um along the channel to the pins, well within the 522 ps in
delay, but over the 320 ps slew limit when driven from one end (476 ps routed
at the slow corner). Each home wire therefore has a buffer fixed at its pin, on
8 rows 8.1 um wide at the channel's east end, and a repeater fixed on an
island of 8 rows of the same width at the channel's middle, 73.5 um from the
arm and from the pins (BUFx6f on inputs, BUFx4f on outputs). Placement
blockages over the sites that these cells leave free keep every other cell
out of both islands, so the channel stays plain elsewhere. The reset and test
wires at the west end are as long, and get the same treatment: their port
buffers on 8 rows 8.1 um wide at the west end and a repeater island at the
middle of the west half. The two clock ports are left to the clock tree. The reset and test ports allow half the period outside in the func
and mbist modes, and in shift mode every port allows 40% of the 10 ns period.

Hold on the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM input needs 50 ps of hold at every corner, plus 8 ps of hold
uncertainty. At the fast corner an LVT flip-flop's clock-to-output is about
28 ps, so each input from a nearby register needs about 30 ps of added delay,
more with clock skew. That is three to five buffers (BUFx2 at about 10 ps each at
the fast corner). The write data, write enable and chip enable of each way (66
inputs) come from registers beside the SRAMs, which gives an estimated 1,600 to
2,600 hold buffers a slice, about 120 to 190 um2, placed in the channels. They
come on top of the synthesized cell count. The address arrives over a longer
wire and needs fewer.

SRAM timing uses the platform's typical-only views, derated by 10% at every
corner. The clock-to-output of 218 ps becomes 240 ps, and the read-data
register beside each SRAM leaves most of the cycle unused. Every timing figure
that rests on these views is an estimate.

Power and IR drop
~~~~~~~~~~~~~~~~~

For IR analysis each SRAM counts 2.5 mW when accessed every cycle, as it is in
the power-virus run, so the 35 SRAMs take 87.5 mW. The cells, about 121,000 by
the size estimate, are estimated at about 55 mW, or about 0.45 uW a cell at
1.1 GHz with random data. This gives about 145 mW at 1.0 times power-virus
power. This is about 1.6 W/mm2 on average over the 0.090 mm2 die. A slice's
SRAM half, about 80 x 107 um, carries its 20 mW of SRAM power and a share of the
slice's cells, about 2.6 W/mm2. The power-virus run of the netlist replaces
these estimates.

The static IR limit is 3% of the supply per rail at 1.25 times power-virus
power, measured flat with all four slices in place. Because the drops of the
levels add, the limit is shared out as 0.5% for a slice and 2.5% for the top.
Sign-off measures each level at 1.0 times power-virus power, and static drop
scales with current, so its limits are 0.4% for the slice and 2.0% for the top.
The slice's own run is fed only at the M7 crossings, where the top feeds it in
place. A flat IR run of the top with all four slices and their power, at 1.25
times, holds the sum to 3% per rail. It is first run on the placed floorplan. If
the split must move, the new split keeps the sum at 3%.

The top's share is the tight one. The sign-off tool's notes on closing (section
"asap7, at 20,000 cells and more") give 1.3% of drop at 1.6 W/mm2 with each
rail's bumps 50 um apart and source points under a 16 um pad. At the same
1.6 W/mm2, and doubled because an alternating grid gives each rail half the
bumps, this is about 2.6% at 1.0 times, against the top's 2.0%. The grid must
therefore remove about a quarter of that drop, which is why M8 and M9 are widened
over the SRAM halves and the hot spots get via arrays. The bump grid itself
stays as given. Centred on the 403.0 x 223.6 um die, the grid has 8 x 5 sites,
so each rail has 20 bumps. At 1.25 times the block draws about 260 mA at 0.7 V,
about 13 mA a VDD bump.

The hot-spot fix in both grids is the SRAM grid: M5 straps every 1.08 um over
each SRAM, joined to its M4 pins and to M6, beside the core's straps at a
5.4 um pitch. At the top the SRAM grid also has M6 straps every 2.16 um and M7
straps every 4.32 um, joined to the M8 straps, since one M6 strap of a net over
the 6 um error log left most of its drop between the grid and the SRAM. The
slice's M5 straps are also offset so that each SRAM channel holds two pairs.
``make ir-table`` solves each level on the routed databases with every cell and
SRAM at its own power from the sign-off runs' power-virus tables, which count
each SRAM at its Liberty power (3.1 to 6.0 mW, above the 2.5 mW above), fed at
the sign-off configurations' points, once as built (after) and once with the
SRAM grids' M5 straps and their vias removed in memory (before), keeping the
SRAM-grid strap nearest each core strap place. The offset of the slice's straps
and the top's M6 and M7 straps over its SRAMs stay in both. The solver agrees
with sign-off's own IR check within 0.11 mV at every pin of each level (record
"Own IR solver against sign-off's ir"). The top's M8 and M9 straps are 2.0 um,
the kit's widest, and each slice has M7 straps of its own at the core's
10.8 um pitch with one pair on the slice's centre line, where the top-alone
solve draws the slice's current from its M6 straps. The worst drop per rail,
in % of 0.7 V (both levels of release 1.2, record "Release 1.2"):

==================  ======  ================  ================  ===========================
Run                 Scale   Before, VDD/VSS   After, VDD/VSS    Worst place, after
==================  ======  ================  ================  ===========================
slice alone         1.0 x   0.37% / 0.34%     0.37% / 0.33%     row channel at
                                                                (66.6, 81.8) um
top alone           1.0 x   2.03% / 1.83%     1.33% / 1.46%     register-tree leaf buffers
                                                                at (207.4, 69.9) um (VDD)
                                                                and (236.9, 113.4) um (VSS)
flat, four slices   1.25 x  2.56% / 2.33%     1.69% / 1.86%     the same two places
==================  ======  ================  ================  ===========================

The slice is fed at its M6 supply pins, as its own sign-off feeds it, so its
worst drop, in a row channel, does not move, while the SRAM pins' own drop falls
from 0.28% to 0.14%. At the top's SRAM pins the grid takes the drop from 2.03%
to 1.11% on VDD and from 1.83% to 1.33% on VSS, so the worst place moves into the
rows near tracker bank 1's SRAM and the error log. Sign-off reads the same 1.33%
and 1.46% for the top alone, within its 2.0% limit. The flat solve spreads each
slice's current over the slice's own grid, so it reads less than 1.25 times the
top alone, and meets its 3% limit.

Protocol model findings
-----------------------

Two Murphi models check the protocol before and beside the RTL: one of the
messages between the cores, the slice, the tracker, the fan-out and the home
port, with each lookup taken as one step, and one of the slice pipeline edge by
edge, with its queue, busy bits, read and write slots, pseudo-LRU, credits,
tracker release and recovery clear. ``make model`` builds and runs both with
rumur, and ``make -C model faults`` shows that each weakened variant of a rule
gives a counterexample. Each counterexample is written up as a directed case
among the project's test cases.

The models check single writer, inclusion, no lost dirty data, the order of
snoops behind an earlier Complete on a set, commit in queue order, and freedom
from deadlock, including the credits and the recovery. The design as specified
gave no counterexample at the sizes below.

=========================  ==================================================
Run                        Size
=========================  ==================================================
messages                   2 cores with 2 requests each, 1 set of 1 way,
                           2 lines, 2 command and 2 tracker credits
messages, three cores      3 cores with 1 request each, otherwise the same
pipeline                   2 sets of 2 ways, queue of 2, 2 and 2 credits
pipeline, errors           2 sets of 1 way, queue of 3, up to 2
                           uncorrectable ways
pipeline, credits          2 sets of 1 way, queue of 3, 1 and 1 credits
pipeline, correction       2 sets of 2 ways, one correctable way
=========================  ==================================================

Writing the models settled these rules, which the sections above and the
interface guide follow:

- A back-invalidating miss releases its set only when the victim's Acks are in,
  any RecallNotice is accepted, and the requester has taken the Complete that
  left in the lookup's own command. Otherwise a recovery's SnpSetInvalidate can
  overtake that Complete.
- "Taken" means the transfer at the core's snoop port.
- A lookup that meets an uncorrectable entry returns its command credit and
  tracker slot inside the slice, whether it reports or replays.
- A recovery clear writes every way of its set, so it takes an issue slot of its
  own. It can't share a write slot with a lookup's write.
- Requests to one set commit in the order in which the queue received them,
  replays included, since a replayed request keeps its age.
- A core sends an eviction for every line that it drops other than on a snoop.
  The model's cores do so. The outcome of a ReadShared from a core that already
  owns the line is defined for a core that re-requests a line it holds.
- A slice cannot see when its one-cycle error report is taken, so it counts the
  report as waiting until the clear of that set.

The models also show a case that the filter can't order by itself: a core that
has sent DirtyEvict answers a crossing snoop clean, and the requester's read may
reach the L2 before the evicted data. The L2 must serve that read after the
eviction's data, as the integration notes say.

The models leave out several slices competing for the sequencer, the sweep after
reset and BIST, the error log and counters, write-back disabled, the second slot
phase, and any credit stall while lookups overlap. The message model has one
slice and one set and takes each lookup as one step. The testbench covers these
parts instead.
