Catfish-SF interface
====================

Catfish-SF is the inclusive snoop filter of one 8-core cluster. This guide gives
everything that can be seen at its ports: the signals, the message formats, the
configuration registers, and the outcome of every request, including the cases
where requests meet on one line, set or resource. You can verify the block from
this guide alone. The design behind it is in the specification.

Ports of ``snoop_filter``
-------------------------

Every port is sampled or driven on the rising edge of ``clk``. A transfer takes
place in a cycle in which both ``valid`` and ``ready`` are 1. A sender holds
``valid`` and its data until the transfer. A receiver may raise or lower
``ready`` at any time.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Fabric clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous to ``clk``
   * - ``coreN_req_valid``, ``coreN_req_ready``, ``coreN_req_data``
     - in, out, in
     - 1, 1, 64
     - Requests of core N (N = 0 to 7)
   * - ``coreN_snp_valid``, ``coreN_snp_ready``, ``coreN_snp_data``
     - out, in, out
     - 1, 1, 64
     - Snoops and completions to core N
   * - ``coreN_rsp_valid``, ``coreN_rsp_ready``, ``coreN_rsp_data``
     - in, out, in
     - 1, 1, 64
     - Snoop responses of core N
   * - ``home_out_valid``, ``home_out_ready``, ``home_out_data``
     - out, in, out
     - 1, 1, 64
     - Recall notices and read data to the cluster L2
   * - ``home_in_valid``, ``home_in_ready``, ``home_in_data``
     - in, out, in
     - 1, 1, 64
     - Configuration and log reads from the cluster L2
   * - ``test_clk``
     - in
     - 1
     - Scan shift clock, 100 MHz, used only while ``test_mode`` is 1
   * - ``test_mode``
     - in
     - 1
     - Selects ``test_clk`` for every register and SRAM
   * - ``test_scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_scan_in``, ``test_scan_out``
     - in, out
     - 20, 20
     - Scan chain inputs and outputs. Chains 4k to 4k+3 run through slice k,
       chains 16 to 19 through the shared logic. Each output is 0 while
       ``test_scan_en`` is 0.
   * - ``test_mbist_en``
     - in
     - 1
     - Runs memory BIST on all 35 SRAMs while 1
   * - ``test_mbist_done``, ``test_mbist_fail``
     - out, out
     - 1, 1
     - BIST finished on every SRAM; some SRAM failed

In functional operation ``test_mode``, ``test_scan_en`` and ``test_mbist_en``
are 0 and ``test_clk`` may be left toggling or still.

Addresses
---------

A line address is bits [47:6] of the 48-bit physical address. Bits [7:6] select
the slice, bits [15:8] the set within the slice and bits [47:16] form the tag.
Every message carries a line address in bits [47:6] of its data, in place, so
that bits [5:0] of the data are free for the message type and flags.

Request channel
---------------

.. list-table::
   :header-rows: 1

   * - Bits of ``coreN_req_data``
     - Field
   * - [1:0]
     - Opcode: 0 ReadShared, 1 ReadUnique, 2 CleanEvict, 3 DirtyEvict
   * - [5:2]
     - Reserved, ignored
   * - [47:6]
     - Line address
   * - [63:48]
     - Reserved, ignored

ReadShared asks for a shared copy, and ReadUnique for the only copy, which the
core may then write. CleanEvict and DirtyEvict tell the filter that the core has
dropped a line, clean or dirty. A core drops the line when it sends the eviction,
and sends an eviction for every line that it drops other than on a snoop.
The data of a dirty eviction goes to the L2 over the cluster's data path, which
is outside this block.

Every request is answered by exactly one Complete on the core's snoop channel. A
core may have any number of requests outstanding, to any lines. Requests of one
core to one line are served in the order in which the core sent them.

Snoop channel
-------------

.. list-table::
   :header-rows: 1

   * - Bits of ``coreN_snp_data``
     - Field
   * - [1:0]
     - Type: 0 SnpInvalidate, 1 SnpShare, 2 SnpSetInvalidate, 3 Complete
   * - [2]
     - Complete: 1 when the core now holds the line unique, 0 when shared.
       0 for the Complete of an eviction, and in the other types.
   * - [3]
     - Reserved, 0
   * - [5:4]
     - Complete: the opcode of the request that it completes. 0 in the other types.
   * - [47:6]
     - Line address. For SnpSetInvalidate only [15:6] (set and slice) are
       meaningful and [47:16] are 0.
   * - [54:48]
     - Snoop identifier of SnpInvalidate and SnpShare, returned in the Ack. 0 in
       the other types.
   * - [63:55]
     - Reserved, 0

SnpInvalidate asks the core to drop the line. SnpShare asks the owner of a unique
line to keep at most a shared, clean copy. Both must be answered with one Ack
that carries the snoop's identifier. The Ack's dirty flag is 1 when the core held
the line dirty, and its data then goes to the L2 over the data path. A core
answers every snoop, including a snoop for a line that it no longer holds (dirty
flag 0).

SnpSetInvalidate asks the core to drop every line whose address bits [15:6]
equal those of the message, and to answer with one SetLine for each line
dropped. The core sets the last flag either on the SetLine of the last line
dropped or on a separate SetLine with the line-valid flag clear. A core that
drops nothing answers with that separate SetLine alone.

Complete ends a request. For a ReadShared or ReadUnique, the core holds the line
from the Complete on, shared or unique as bit [2] says.

A core must accept snoops, and answer them, whether or not its own requests are
accepted. It may answer snoops in any order, and may hold ``coreN_snp_ready``
low for any finite time.

Response channel
----------------

.. list-table::
   :header-rows: 1

   * - Bits of ``coreN_rsp_data``
     - Field
   * - [0]
     - Type: 0 Ack, 1 SetLine
   * - [1]
     - Reserved, ignored
   * - [2]
     - Dirty: the core held the line dirty
   * - [3]
     - SetLine: the last response to this SnpSetInvalidate
   * - [4]
     - SetLine: a line was dropped (line valid). When 0, only the last flag and
       nothing else is read.
   * - [5]
     - Reserved, ignored
   * - [47:6]
     - SetLine: the dropped line's address. Ignored in an Ack.
   * - [54:48]
     - Ack: the snoop identifier. Ignored in a SetLine.
   * - [63:55]
     - Reserved, ignored

A response that answers no outstanding snoop is outside this specification.

Home port
---------

.. list-table::
   :header-rows: 1

   * - Bits of ``home_out_data``
     - Field
   * - [1:0]
     - Type: 0 RecallNotice, 1 ConfigReadData, 2 LogReadData
   * - [47:6]
     - RecallNotice: line address
   * - [50:48]
     - RecallNotice: the core that held the line
   * - [51]
     - RecallNotice: dirty, always 1
   * - [52]
     - RecallNotice: poison, 1 when the notice comes from a recovery
   * - [9:4]
     - ConfigReadData and LogReadData: the register number or log index
   * - [63:32]
     - ConfigReadData: the register value. LogReadData: the log entry in
       [59:32], zero above.

Other bits are 0.

.. list-table::
   :header-rows: 1

   * - Bits of ``home_in_data``
     - Field
   * - [1:0]
     - Type: 0 ConfigWrite, 1 ConfigRead, 2 LogRead, 3 ignored
   * - [3:2]
     - Reserved, ignored
   * - [9:4]
     - Register number, or log index 0 to 63
   * - [31:10]
     - Reserved, ignored
   * - [63:32]
     - ConfigWrite: the value

The home input holds one packet and takes a packet only while it is empty, so
``home_in_ready`` is low in the cycle after each accepted packet. It stays low
while the packet held cannot be taken: a ConfigRead or LogRead while the data of
an earlier read waits for room in the home output, or a LogRead in a cycle in
which a recovery writes the error log. A ConfigWrite is always taken at once, so
it takes effect in the cycle after the home port accepts it.

The L2 must accept home output whatever the state of its own requests on the
home input.

A RecallNotice tells the L2 that a core held a line dirty and that its data is on
the way over the data path. The filter sends one when a snooped core answers
dirty, and, with the poison flag, for every dirty line dropped during a
recovery. Each ConfigRead gets one ConfigReadData and each LogRead one
LogReadData, in the order of the requests. RecallNotices and read data may be
interleaved in any order.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - CONTROL
     - read, write
     - 3
     - [0] log enable: uncorrectable errors are written to the error log.
       [1] write-back enable: ways with a corrected error are written back.
       [31:2] read 0.
   * - 1
     - INJECT
     - write, reads 0
     - 0
     - [1:0] slice, [7:2] bit A, [13:8] bit B, [14] double. A write makes the
       chosen slice flip bit A, and bit B too when double is 1, in the stored
       word of one entry written by a lookup in that slice (the way that
       receives the lookup's new entry, not a way written back corrected).
       Every ReadShared and ReadUnique writes the way that it hits or
       allocates, even when the entry does not change. An eviction writes only
       when it hits with the requester a sharer. The flip acts once, and a
       later write for the same slice replaces one that has not yet acted.
       With double set and A equal to B nothing is flipped.
   * - 2
     - CORRECTED
     - read, write clears
     - 0
     - Lookups that corrected at least one way, saturating at 2^32-1. A lookup
       that meets an uncorrectable way is not counted.
   * - 3
     - UNCORRECTABLE
     - read, write clears
     - 0
     - Uncorrectable entries taken by the recovery sequencer, saturating
   * - 4
     - LOG_STATUS
     - read, write clears
     - 0
     - [6:0] log entries written (0 to 64), [7] overflow: an error arrived
       with the log full while CONTROL[0] was 1
   * - 5
     - STATUS
     - read
     - 0
     - [0] initialisation done, [1] recovery in progress. Writes are ignored.
   * - other
     -
     - reads 0
     -
     - Writes are ignored

Log entry (28 bits): [1:0] slice, [9:2] set, [13:10] way, [20:14] syndrome,
[27:21] zero. The log fills from index 0. An entry at or above LOG_STATUS[6:0]
reads 0. Clearing LOG_STATUS starts the log again at index 0.

A ConfigRead returns the register's value in some cycle between the home
port's acceptance of the read and the delivery of its data, so it reflects every
earlier write.

Entry code
----------

Each entry is a 64-bit word: tag in [31:0], sharer mask in [39:32] (bit N for
core N), coherence state in [41:40] (0 invalid, 1 shared, 2 unique), zero in
[56:42], and seven check bits in [63:57]. The code is an extended Hamming code.
Data bit j (0 to 56) stands at Hamming position h(j), the (j+1)-th integer from
3 upward that is not a power of two (3, 5, 6, 7, 9, ..., 63). Check bit i in
word bit 57+i (i = 0 to 5) stands at position 2^i and is the XOR of the data bits
whose position has bit i set. Word bit 63 is the XOR of bits [62:0], so that the
64 bits XOR to zero.

On a read, the syndrome s is the XOR of the positions of all 1 bits in [62:0],
and p is the XOR of all 64 bits. With s and p both 0 the word is clean. With p
equal to 1 a single bit is wrong, at position s (s equal to 0 means bit 63), and
is corrected. With s not 0 and p equal to 0 the word is uncorrectable. The
syndrome in the log is {p, s}.

Outcome of each request
-----------------------

A lookup reads every way of the line's set. A hit is a valid way whose tag equals
the line's. In the table, R is the requester and "others" are the sharers other
than R.

.. list-table::
   :header-rows: 1

   * - Request
     - Entry found
     - Snoops
     - Complete to R
     - New entry
   * - ReadShared
     - hit, shared, or unique owned by R
     - none
     - at once; unique only if the entry stays unique
     - R added
   * - ReadShared
     - hit, unique owned by another core
     - SnpShare to the owner
     - after the Ack, shared
     - shared by the owner and R
   * - ReadUnique
     - hit, no sharer but R
     - none
     - at once, unique
     - unique, R alone
   * - ReadUnique
     - hit, others share it
     - SnpInvalidate to the others
     - after every Ack, unique
     - unique, R alone
   * - ReadShared, ReadUnique
     - miss, a way invalid
     - none
     - at once; shared or unique by the opcode
     - in the lowest invalid way, R alone
   * - ReadShared, ReadUnique
     - miss, every way valid
     - SnpInvalidate of the victim to its sharers
     - at once
     - replaces the pseudo-LRU victim
   * - CleanEvict, DirtyEvict
     - hit with R a sharer
     - none
     - at once
     - R removed; invalid when no sharer is left
   * - CleanEvict, DirtyEvict
     - miss, or R not a sharer
     - none
     - at once
     - unchanged

"At once" means that the Complete leaves in the lookup's own command. An Ack with
the dirty flag makes the filter send a RecallNotice for the snooped line and the
core that answered. A Complete owed after Acks, and the release of the set, wait
until that RecallNotice has been accepted by the home port.

ReadShared and ReadUnique touch the pseudo-LRU state of the hit or allocated way.
Evictions leave it unchanged.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two cores on one line, or on one set
     - The lookups are served one at a time in the order in which the slice's
       queue received them. A set is busy from its lookup's issue until its
       requester has taken the Complete, every Ack has arrived and every
       RecallNotice of the lookup has been accepted. No snoop on the set can
       reach a core before an earlier Complete on that set.
   * - A request on a busy set
     - Waits in its slice's queue. Requests on other sets may go ahead of it.
       Order between different sets is free.
   * - An eviction crossing a snoop
     - The core has dropped the line, answers the snoop with a clean Ack, and the
       eviction finds itself no longer a sharer and changes nothing.
   * - A request during a recovery
     - A request on the set under recovery waits until the set is cleared and
       released, then misses. Other sets are served.
   * - Queue full
     - The slice's queue holds 8 requests. When it is full the crossbar stops
       taking requests for that slice, and a core whose next request is for it
       sees ``coreN_req_ready`` low.
   * - Tracker or command credits spent
     - The slice stops issuing until a credit returns. Requests wait in queue.
   * - A core holding ``coreN_snp_ready`` low
     - Commands of the slices that send to that core wait. The other slices and
       cores go on until those slices' command buffers fill.
   * - The home port holding ``home_out_ready`` low
     - RecallNotices wait. Completes owed after them, releases of their sets and
       recoveries that need to send a notice wait too. Other lookups go on.
   * - Configuration writes during traffic
     - A ConfigWrite takes effect in the cycle after the home port accepts it,
       because the home input never holds it behind a read. A lookup that is
       in a slice's pipeline when CONTROL changes may use either value. An
       injection goes into the first entry that a lookup in the chosen slice
       writes to its SRAM 5 or more cycles after the home port accepts the
       INJECT write. A clear of CORRECTED, UNCORRECTABLE or LOG_STATUS that
       takes effect in the cycle of an event of that register acts first, so
       the event is counted and the register reads 1. For LOG_STATUS the
       event's entry is written at index 0. An error logged in the cycle in
       which a write of CONTROL takes effect uses CONTROL's earlier value.
   * - Uncorrectable entry
     - The set stays busy, the lookup writes nothing and sends no command, and the
       slice reports the error with the lowest-numbered uncorrectable way and
       its syndrome. The recovery sequencer takes reports one at a time,
       from the slices in turn. It logs the error, sends SnpSetInvalidate to all
       eight cores, sends a poisoned RecallNotice for every dirty SetLine, and once
       every core has sent its last SetLine and every notice has been accepted,
       clears every way of the set and releases it. The request then replays.
   * - A second uncorrectable entry in a slice while its report waits
     - The lookup releases its set without a write and replays later.
   * - Correctable entry
     - The corrected entry is used, and the way is written back corrected in the
       same write as the lookup's update when write-back is enabled.

Reset and modes
---------------

``rst_n`` must be held low for at least 4 cycles of ``clk``. Every ``ready`` and
``valid`` output comes from a register, and is 0 from the cycle after the first
edge that samples ``rst_n`` low or ``test_mbist_en`` high until the readies
rise. This holds at power-up too, where the outputs are undefined until that
edge. A transfer at that first edge is lost in the reset. After ``rst_n`` rises,
each slice writes every entry invalid, which takes 256 cycles. Every ``ready``
then rises together, 260 cycles after the first edge that samples ``rst_n``
high, and STATUS[0] reads 1.

The filter starts empty, so it cannot track lines that the cores held before the
reset. Before a planned reset or a memory BIST run, every core's data cache must
be written back and emptied. With any other reset the caches must be invalidated
before requests resume.

Memory BIST runs while ``test_mbist_en`` is 1, with ``rst_n`` high and
``test_mode`` 0. The rising edge starts a March C- test of all 35 SRAMs.
``test_mbist_done`` rises 2,566 or 2,567 cycles after the first edge that
samples ``test_mbist_en`` high, with ``test_mbist_fail`` 1 if any SRAM failed.
Both hold until the next run or reset. If ``test_mbist_en`` falls before
``test_mbist_done`` rises, the run ends and ``test_mbist_done`` stays 0. While
``test_mbist_en`` is 1 the functional logic is held in reset. When it falls, the
slices write every entry invalid again, and the readies rise 259 or 260 cycles
after the first edge that samples it low. The later figures occur where a slice
samples the edge of ``test_mbist_en`` one cycle late, because the path into the
slices' ``mbist_en`` pins is not timed.

``test_clk`` clocks no register of its own. It replaces ``clk`` for every
register and SRAM while ``test_mode`` is 1, for scan shift at 100 MHz.

Ports of ``sf_slice``
---------------------

A slice is delivered as a hardened block. Every input is registered next to its
pin, and every output comes from a register. All ports are on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock and the top's registered reset
   * - ``slot_phase``
     - in
     - 1
     - Tied: 0 for slices 0 and 2, 1 for slices 1 and 3
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - Request from the crossbar. ``req_ready`` is registered and means that the
       queue can take a request in this cycle.
   * - ``req_opcode``, ``req_core``, ``req_line``
     - in
     - 2, 3, 40
     - Opcode, requesting core, address bits [47:8] (tag in [39:8], set in [7:0])
   * - ``cmd_valid``
     - out
     - 1
     - A lookup's command, one cycle
   * - ``cmd_snoop``, ``cmd_snoop_mask``, ``cmd_snoop_tag``
     - out
     - 2, 8, 32
     - Snoop kind (0 none, 1 SnpInvalidate, 2 SnpShare), target cores and the
       snooped line's tag
   * - ``cmd_complete``
     - out
     - 1
     - The command carries the requester's Complete. With a snoop and without
       this bit, the tracker owes the Complete after the Acks.
   * - ``cmd_grant_unique``, ``cmd_opcode``, ``cmd_requester``
     - out
     - 1, 2, 3
     - Fields of the Complete
   * - ``cmd_tag``, ``cmd_set``
     - out
     - 32, 8
     - The requested line's tag, and the set of both lines
   * - ``cmd_slot``
     - out
     - 5
     - Tracker slot of a command with a snoop
   * - ``rel_valid``, ``rel_set``
     - in
     - 2, 16
     - Releases: [0] and [7:0] from the snoop fan-out, [1] and [15:8] from the
       tracker
   * - ``err_valid``, ``err_set``, ``err_way``, ``err_syndrome``
     - out
     - 1, 8, 4, 7
     - Uncorrectable entry report, one cycle
   * - ``err_corrected``
     - out
     - 1
     - A lookup corrected at least one way, one cycle
   * - ``clr_valid``, ``clr_set``
     - in
     - 1, 8
     - Clear every way of the set, then release it
   * - ``cfg_inject_valid``, ``cfg_inject_double``, ``cfg_inject_bit_a``, ``cfg_inject_bit_b``
     - in
     - 1, 1, 6, 6
     - Error injection pulse
   * - ``cfg_writeback_enable``
     - in
     - 1
     - CONTROL[1]
   * - ``credit_command_valid``
     - in
     - 1
     - One command credit returns
   * - ``credit_tracker_valid``, ``credit_tracker_slot``
     - in
     - 1, 5
     - One tracker slot returns
   * - ``init_done``
     - out
     - 1
     - The slice has written every entry invalid since reset or BIST
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan
   * - ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - in, out, out
     - 1, 1, 1
     - Memory BIST of the slice's way SRAMs
