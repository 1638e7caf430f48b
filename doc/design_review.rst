Catfish-SF design review
========================

Before design work the plan was reviewed against the requirements by working
concrete cases through it, at limits, on errors and across mode changes, and by
recomputing its budgets. Cases 1 to 13 come from the review of the first plan,
cases 14 to 18 from a second review of the revised plan, and cases 19 to 24 from
a review of the spine drawn again after the first full pass, which received only
the requirements, the specification and the proposed spine, and cases 25 to 36
from a review of the proposed clock trunk of the top, which received only the
requirements, the specification and the proposal, and cases 37 and 38 from a
review of two port changes (the ready and valid registers cleared from the
``rst_n`` and ``test_mbist_en`` pins, and a home input of one entry), which
received only the requirements, the specification, the interface guide and a
description of the changes. Every case has a
fix in the specification and a test or run that covers it. Runs marked planned
have not yet been run. Bench runs are named as in the top-level testbench, and
the run table names the records of the physical runs.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Core A's ReadUnique snoops core C. The set is released while A's
       Complete waits at A's snoop port, so core B's ReadShared sends A a
       SnpShare that arrives first. A answers clean and then installs the line
       unique, while the filter records it shared. A SnpSetInvalidate can
       overtake a waiting Complete in the same way.
     - serious
     - The busy bit is cleared only by a release, sent once the requester's
       port has accepted the Complete and every Ack is in. The tracker is a
       source of the fan-out.
     - bench runs sharing and errors
   * - 2
     - With every input and output register counted, an idle lookup reached the
       snoop port at edge 12. The issue path, with its buffer tree to eight
       SRAMs, took about 1,035 ps in LVT against 832 ps.
     - serious
     - The crossbar writes the queue entry by the slice's pin, and issue ends in
       an address register beside it. The fan-out registers each command before
       it arbitrates. Idle latency is 9 or 10 cycles by phase.
     - bench run latency (10 cycles, the worse phase); placed timing of the
       slice's issue path (slice placement record)
   * - 3
     - A ReadShared misses into a full set whose victim is unique in another
       core. The tracker entry would need the victim's address and the new
       line's tag, requester and kind, 79 bits in a 64-bit payload.
     - serious
     - The slice sends the requester's Complete at once and the entry holds only
       the victim. The busy set holds off both lines until the victim's Acks
       are in.
     - bench run allocation
   * - 4
     - A core holds its snoop ready low for 40 cycles while its own misses
       issue every two cycles. Twenty Completes wait where three fit, so one is
       lost or every other core's snoops from that slice stall.
     - serious
     - A slice issues only with one of 8 command credits. The fan-out holds a
       command buffer of that depth for each slice and returns the credit when
       every target has taken the command.
     - bench run backpressure
   * - 5
     - Slices 0 and 1 leave reset together, so their commands that need a
       tracker entry fall on the same edge. The bank SRAM has one write port and
       one payload is lost.
     - serious
     - Slices 1 and 3 run the opposite slot phase. The tracker serializes its
       retirement reads.
     - bench run allocation
   * - 6
     - While the sequencer serves slice 0, slice 1 reports an error and its
       report waits. A later lookup in another set of slice 1 also fails,
       cannot report and is not written, so its set stays busy for ever.
     - serious
     - A lookup that fails while its slice's report waits releases its set
       without a write, returns its credits and replays. The sequencer serves
       the slices in turn.
     - bench run errors
   * - 7
     - With synchronous resets BIST cannot run in reset, and out of reset it
       overwrites the sweep. The ports open after 256 cycles while March C-
       runs for 2,560, and the all-ones background then reads as a line shared
       by all eight cores.
     - serious
     - While ``test_mbist_en`` is 1 the functional logic is held in reset with
       every ready low. The BIST controllers are reset by ``rst_n`` alone. The
       sweep runs again when ``test_mbist_en`` falls.
     - bench runs mbist and mbist_fail
   * - 8
     - The reserved M6 band over the north third of a slice lay over the north
       SRAM row. Without slice M6 straps there the drop along 34.7 um of M5 is
       about 3.6%, and with them about 340 tracks remain for 361 crossing
       wires.
     - serious
     - The reserved third is kept in stripes between the slice's M6 straps over
       the whole slice. All 792 core pins of an edge stand over the 50 um
       vertical arm, so far fewer wires cross the slices.
     - slice IR run, fed at the top's M7 crossings: 0.36% and 0.33% against
       0.4% with the M5 straps offset (record Slice route with offset straps
       and padded cells; 0.65% and 0.68% before, record Slice routing and
       sign-off); top global route: 2,351 overflow over slices 1 and 3 after
       three congestion passes, a miss left to the detailed router (record Top
       route and sign-off), 3,855 on the first full pass, whose detailed route
       left 55,615 markers after its first iteration (record Top first full
       pass); with only the reserved stripes open over the slices, about 20,000
       (record Top spine arrangement and clock-gate grouping trials); on the
       redrawn spine with the slice's closed abstract, no overflow after three
       congestion passes (record Top spine drawn again)
   * - 9
     - On the first outline the power virus draws about 1.9 W/mm2, 2.6 over an
       SRAM half. Scaling the kit's 1.3% at 1.6 W/mm2 and halving the bumps for
       the alternating grid gives about 3.1% at 1.0 times power, against the
       top's 2.0%.
     - serious
     - Each bump feeds over its pad, M8 and M9 are widened over the SRAM halves,
       and the first IR runs check the split, whose sum stays at 3%. The bump
       grid stays as required, so the fix is in the grid.
     - flat IR estimate on the placed floorplan, 2.26% on VSS at 1.25 times,
       with the top alone at 2.17% at 1.0 times against its 2.0% (record Early
       IR estimate); slice IR run, 0.68% against 0.4% (record Slice routing and
       sign-off), 0.36% and 0.33% with the M5 straps offset on the routed slice
       (record Slice route with offset straps and padded cells); the top's own
       share on a routed top (not run)
   * - 10
     - A static injection setting reaches all four slices and corrupts an entry
       in each. It also corrupts the recovery's own clear writes, so the
       recovery repeats.
     - minor
     - Injection is a one-shot pulse to one chosen slice, which clears it when
       used and applies it to lookup writes only.
     - bench runs errors and config
   * - 11
     - The top leaves reset one cycle before the slices, so a core's request
       ready can accept a transfer in that cycle.
     - minor
     - Every ready stays low until all four slices have finished their sweep.
     - bench run reset
   * - 12
     - At 53%, a 156 x 104 um slice leaves 2,981 um2 for 26,000 cells. About
       3,000 scan flip-flops take 1,099 um2, and the rest would have to average
       the area of a NAND2.
     - minor
     - The slice is 163.2 x 108.8 um, derived again from the first synthesis.
       The die is 376.5 x 239.2 um, with spine arms of 50 and 20 um for the
       top's measured 49,000 cells.
     - first synthesis count and floorplan check (slice records)
   * - 13
     - About 361 of the 792 pins of a core edge would land on M5 over the
       slices, which is a slice layer.
     - minor
     - All core pins stand on M5 and M7 over the 50 um arm, none over the
       slices.
     - floorplan check of pin layers (top placement record)
   * - 14
     - A snooped core answers dirty and its RecallNotice waits while the L2
       holds ``home_out_ready`` low. The set is released and the Complete sent
       meanwhile, so a core that reads the line next gets stale data from the
       L2.
     - serious
     - An owed Complete and the release wait until the home port has accepted
       the notice. A recovery clears its set only after every poisoned notice
       has been accepted.
     - bench run backpressure, with ``home_out_ready`` low
   * - 15
     - The sweep after a reset or a BIST run forgets lines that the cores still
       hold, so a later request misses and no snoop reaches the holder.
     - serious
     - The specification requires the caches to be emptied before a planned
       reset or BIST run and invalidated after any other reset. The
       testbench's core models do so.
     - bench runs reset and mbist, whose core models empty their caches
   * - 16
     - A lookup that meets an uncorrectable entry spends a command credit but
       sends no command. Every recovery loses one credit until the slice hangs.
     - serious
     - A lookup that ends without a command restores both its command and its
       tracker credit.
     - bench runs errors and config, with more recoveries in one slice than
       its 8 command credits
   * - 17
     - A core with no line in the set had no defined answer to
       SnpSetInvalidate, so the sequencer could not tell when every core had
       finished.
     - serious
     - Every core sends exactly one final SetLine, with line valid 0 when it
       dropped nothing. A SetLine with line valid 0 is never forwarded.
     - bench run errors
   * - 18
     - IR drop was signed off only as two separate levels, while the limit
       applies flat with all four slices in place. A slice fed at all its pins
       also reads less drop than in place.
     - serious
     - A flat IR run of the top with all four slices and their power at 1.25
       times holds each rail to 3%, first on the placed floorplan. The slice
       run is fed only at the M7 crossings.
     - flat IR estimate with all four slices on the placed floorplan, 1.60% and
       2.26% at 1.25 times (record Early IR estimate); slice IR run fed only at
       the M7 crossings, 0.36% and 0.33% (record Slice route with offset
       straps and padded cells); flat IR run on the routed top (not run, the
       top is not routed)
   * - 19
     - The core-port fences of the new spine, 76.6 x 16.8 um, hold the four
       ports' 708 um2 and the 792 port buffers' 58 um2 at 59.5%, above the
       50% fill that sized them.
     - moderate
     - The units are not fenced. The global placer diverged whenever the
       fences converged before the rest of the arm, and without fences it
       keeps each core port's cells at the arm's end by its pins.
     - top placement on the new spine (record Top spine drawn again)
   * - 20
     - With a 50 um bump grid whose origin the proposal left open, the drop of
       one rail at 1.25 times power ranges from 1.31% to 3.52% over 25 origins
       by estimate, worst at die corners over the slices' SRAM halves.
     - moderate
     - The flow centres the bump grid on the die, and the flat IR run with all
       four slices checks the drop on that grid.
     - flat IR run on the routed top (planned)
   * - 21
     - The 4.86 um channel has about 100 M4 and 70 M6 tracks. With the global
       router's 0.25 derate that is fewer than the 132 home port wires.
     - minor
     - M4 and M6 take a derate of 0.15 and 0.05, and the wires may use M2 and
       the slices' reserved M6 stripes beside the channel. The home port's
       budget holds even on M2 (about 200 ps against 522 ps).
     - top global route on the new spine (record Top spine drawn again)
   * - 22
     - The proposal quoted 6,900 um2 of movable cells at placement and
       8,170 um2 of units at synthesis, which give fills of 58% and 70% of the
       arm's free rows.
     - minor
     - The specification states the areas from one run, with the spine's rows
       and fill (section Sizes and margins).
     - top placement on the new spine (record Top spine drawn again)
   * - 23
     - With its rows removed, the horizontal arm holds no logic, so the spine is
       a bar rather than the cross that the requirements give.
     - minor
     - None: the horizontal arm is the plain channel that the requirements
       allow beside the slices, and the cross holds the top's logic in its
       vertical arm. Rows along the channel made the global placer diverge,
       and rows at its ends left cells out of the legalizer's reach.
     - top placement on the new spine (record Top spine drawn again)
   * - 24
     - The reserved stripes give about 33.5% of M6 over a slice, and the top's
       M6 track grid is offset from the slice's by 16 to 24 nm, so 28 to 29 of
       the 30 tracks of each stripe are usable.
     - minor
     - None needed: on the new spine no bus has to cross a slice, and the
       stripes carry only what the router spills beside the channel.
     - top global route on the new spine (record Top spine drawn again)
   * - 25
     - The boundary check's windows at FF leave no margin for the trunk's
       groups: the capture group at 148.4 +/- 5.7 ps and the launch group at
       171.6 - 8.4 ps below the slice's pin both land on the limits (154.1 and
       163.2 ps), and the chain length moves every group by a whole stage
       (11.6 ps at FF). Leaf cells track at 0.51 to 0.575 from SS to FF, not
       0.6, and the four slice pins stand 10.7 ps apart at FF today.
     - serious
     - A trim that does not hang on the chain length (the pin buffers' size
       moves all four slices by 1 to 3 ps at FF), group steps set by cell
       size, 2 ps of margin at FF on each limit and a budget for the pins'
       mismatch. The slice's own port-register spread (inputs 150.6 to 174.4
       ps below its pin at FF) is the root cause, which the slice's next
       rebuild should balance.
     - boundary check at both corners on the trunk trial (record Top clock
       trunk trial); slice rebuild planned
   * - 26
     - Under one leaf driver, a register behind a buffered clock gate sees the
       gate and a BUFx16f (74 ps at SS) and a free register a BUFx8 (40 ps),
       so the two kinds stand 34 ps (SS) and 20 ps (FF) apart, more than the
       capture group's window.
     - serious
     - Buffered gates hang on the region net, unbuffered gates on the leaf
       driver's net, so that both kinds pass the same number of stages, and
       the gate's lead is stated for each kind.
     - arrivals by group and kind at the tree stage (record Top clock trunk
       trial)
   * - 27
     - Between the two outer groups, launch-group registers into capture-group
       registers lose 38 ps nominal (57 ps derated) at SS, and capture into
       launch needs about 44 ps of hold at FF. The top's reset register, which
       drives the slices' rst_n, would join the launch group by query.
     - moderate
     - Setup and hold are reported as a table of launching against capturing
       group, and a register that serves a slice and the top is split by role.
     - planned: group table at the tree stage and routed
   * - 28
     - On the boundary paths the clock costs about 112 ps at SS setup (52 ps
       skew, 33 ps derate, 27 ps uncertainty) and 38 to 40 ps at FF hold, and
       sign-off with the slice's views leaves the slice's insertion without derate,
       13 ps (SS) and 8 ps (FF) less than flat timing.
     - minor
     - The flat figures are the budget, and hold on the boundary bits is
       repaired in the top, not in the released slice.
     - flat timing check (record Top routed with repeaters and a hold ECO)
   * - 29
     - Scan hops between groups see the groups' steps: capture to launch needs
       about 17.6 ps of hold delay at FF, capture to rest about 5 ps, and the
       chains, stitched by place, cross groups often.
     - minor
     - Each top chain runs from later to earlier clock (launch, rest,
       capture), so that it crosses a group at most twice and always in the
       hold-safe direction.
     - planned: hops between groups counted after stitching, shift hold at FF
   * - 30
     - Hold in shift mode is checked but not repaired after the tree, and the
       shift ports have no minimum delay in the specification, so the first
       register of a chain, about 300 ps after the test_clk port at FF, could
       need up to 300 ps of hold delay at its scan input.
     - moderate
     - Hold is repaired in shift mode at the tree stage and after the route,
       under func setup, and the specification gives the shift ports' minimum
       delays.
     - shift hold of the routed hold ECO (record Top routed with repeaters and
       a hold ECO); specification change planned
   * - 31
     - test_scan_en is held at 0 in func and at 1 in shift, and the scan
       capture cycle is not a timed mode, so no mode times the scan enable to
       the registers' SE pins and the clock gates' SE pins.
     - moderate
     - Time the shift mode with only test_mode held, which leaves test_scan_en
       a data input on test_clk and covers shift and capture.
     - planned
   * - 32
     - With LVT gates parted low, enable setup at SS is 49.2 ps (ICGx2) and
       47.2 ps (ICGx4) against 64.1 ps for ICGx1 RVT, and enable hold at FF
       keeps 29 ps or more. A slice-launched enable into a command-buffer gate
       sees 154 ps of skew and derate and still leaves 680 ps.
     - minor
     - The gate's lead is stated for each kind, and slice-launched enables are
       reported as a family of their own.
     - planned: enable setup at SS and hold at FF by group
   * - 33
     - The 36 registers that launch into and capture from the slices have a
       window of 163.2 to 179.2 ps at FF, which the launch group's budget
       (171.6 +/- 8.4 ps) overruns, and the SS margins are 11.4 and 8.9 ps,
       not the proposal's 8 and 13.
     - minor
     - These registers get a limit of their own (171.2 +/- 8.0 ps at FF), and
       the SS limits are derived from the FF spreads.
     - planned: boundary check per register at both corners
   * - 34
     - The tracker SRAMs, written from capture-group registers, would hang on
       a rest-group net and lose their 20 ps clock lead, so about 70 write
       inputs a bank would need one more hold buffer each at FF.
     - minor
     - Each tracker SRAM hangs on a capture-group leaf net 20 ps ahead of its
       writers, and the error-log SRAM stays with the rest group.
     - planned: hold at every SRAM input at FF
   * - 35
     - Groups found by a timing query in one mode can miss pairs that exist
       only in mbist or shift, and no rule covers a clock gate whose registers
       fall in two groups.
     - minor
     - The groups are found structurally, without case values, and a gate
       whose registers span groups is cloned.
     - planned: count of mixed-group gates, boundary check in mbist
   * - 36
     - The specification does not give the boundary check's bounds (27.1 ps
       SS, 11.2 ps FF) or its pair rule, places the clock multiplexer in two
       different places, gives no clock transition limit, and does not say
       which mean clock arrival the port budgets count from once the tree has
       several levels.
     - minor
     - The clocking section gives the bounds, the pair rule, the levels'
       derivation, the multiplexer's place, a clock transition limit and the
       arrival that the port budgets use.
     - specification, section Floorplan and clocking: the bounds, the pair
       rule, the multiplexer's place, the clock transition limit and the port
       budgets' arrival; the levels' derivation comes with the trunk
   * - 37
     - Every mode holds ``test_mbist_en`` at a constant, so its path to the port
       registers that it now clears is never timed. If the pin reached the
       register of the functional reset at BIST entry but a port register one
       edge later, that port could take a transfer at the second edge, which
       the reset then drops.
     - serious
     - The functional mode's constraints leave ``test_mbist_en`` free, so the
       flow and sign-off time it at its budget of half the period into the port
       registers and the functional reset register; the BIST multiplexers are
       timed there in both positions. The integration notes ask for the pin to
       be synchronous to ``clk`` and to get that budget at the chip.
     - sign-off timing, func mode; bench run mbist (a BIST run entered in
       mid-traffic with every transfer offered)
   * - 38
     - A ConfigWrite now takes effect at a fixed edge, and no outcome was given
       for a clear of CORRECTED, UNCORRECTABLE or LOG_STATUS in the cycle of an
       event of that register, or for a write of CONTROL in the cycle of an
       error log write.
     - minor
     - The interface guide gives the outcomes: the clear acts first and the
       event is counted (for the log, written at index 0), and the log write
       uses CONTROL's earlier value.
     - interface guide, section Where requests meet; bench run config
