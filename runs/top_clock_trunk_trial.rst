Top clock trunk, trial at the tree stage
========================================

The measurement of the top's tree (record "Top clock tree and on-chip
variation") supported a common trunk that carries the levelling delay above
the split between gated and free registers. A tree of that kind was proposed
on the routed top of record "Top routed on the derated slice views", reviewed
by a reviewer who received only the requirements, the specification and the
proposal (cases 25 to 36 of the design review), and then built as a trial at
the clock-tree stage on that top's ``4_place.odb``. It is not in the flow. The
trial's scripts are the patch beside this record, against commit b2aa6a0.

The boundary windows
--------------------

The boundary skew check pairs each slice port register with the top's
registers on the other side of its pin, and passes while the capture clock is
no later than the launch clock by more than the bound. Below each slice's
``clk`` pin the slice's own port registers stand at 240.8 to 283.6 ps at SS
and 150.6 to 174.4 ps at FF (inputs), and its command outputs up to 8 ps ahead
of its inputs at FF. That leaves the top's 3,455 registers that capture from a
slice a window at or before 154.1 ps at FF, and its 519 that launch into a
slice one at or after 163.2 ps, so no single level serves both. The proposal
therefore hangs the two groups a buffer step on either side of the rest of the
top.

What the trial builds
---------------------

- Groups found from the netlist's structure with every arc traced, so that no
  mode's case values hide a pair: 555 launch registers (36 of which also
  capture) and 3,467 capture registers. Eight clock gates that drove both
  groups (the core ports' request head gates) are copied, and five registers
  that fed a slice pin and the capture group through buffers alone are split
  by role (the reset register ``u_reset/bist_reset_n``, three ``clr_set`` bits
  and one ``release_set`` bit).
- The multiplexer as AO22x2 LVT, the clock gates as ICGx2 or ICGx4 LVT, a
  BUFx16f LVT root and a chain of 12 BUFx16f beside the multiplexer, the
  slices fed from the root through two pair feeds and four BUFx12 pin buffers.
- One branch a group and kind (free registers, and gates by size), each fed
  from its own chain stage through a buffer sized by measurement at both
  corners with 2 ps of margin, in place of the gate delay buffers.
- Each SRAM clock on a BUFx4 20 ps ahead of its writers' group, and hold
  repaired in func, then shift, then mbist.

Figures
-------

At the tree stage on the placement estimate, after hold repair. Before is the
flow's tree on the same placement. Levels are ps below the slices' mean
``clk`` pin (least, mean, most):

================================  ========================  ========================
Figure                            Flow's tree               Trunk trial
================================  ========================  ========================
insertion mean, SS / FF           552.6 / 339.7 ps          523.6 / 334.8 ps
slice pins at FF                  0.5 ps apart              2.8 ps apart
capture free, FF (at most 154.1)  156.1 / 160.5 / 167.6     137.9 / 142.7 / 146.6
capture gated, FF                 142.3 / 151.0 / 162.5     133.4 / 138.5 / 144.2
launch free, FF (at least 163.2)  153.6 / 162.6 / 167.6     173.4 / 180.6 / 201.4
launch gated, FF                  147.9 / 151.8 / 156.8     165.3 / 167.3 / 169.9
boundary check, SS                48.9 against 39.3, FAIL   27.6 against 60.9, PASS
boundary check, FF                26.1 against 13.9, FAIL   14.5 against 27.5, PASS
worst setup, SS, func             -37.4 ps                  -62.4 ps
hold at FF, func / shift / mbist  +5.0 ps each              +5.0 ps each
hold buffers, func + shift +      8,582 + 0 + 268           9,379 + 6 + 498
mbist
worst clock slew                  84.9 ps                   99.3 ps
================================  ========================  ========================

The boundary check's bound follows the tree, since it is taken from the
largest hold time at the boundary, which fell from +4.9 ps to -16.6 ps at SS
when the capture registers moved earlier. Against the flow's tree's bounds at
this stage the trial still misses by 0.6 ps at FF, and against the routed
bounds of 27.1 and 11.2 ps it misses at both corners.

Why it is not taken
-------------------

- Setup at SS falls from -37.4 to -62.4 ps, on the core ports' request offers
  into the slices' request pins (``u_core4/request_offered`` to
  ``u_slice1/req_opcode[1]``): the launch window pushes those registers
  later, as the proposal's risks foresaw.
- The launch group's free registers spread 28 ps at FF, since the arm's ends
  and centre share one branch, and the 36 registers that launch and capture
  overrun their window by 1.7 ps. Built as a branch of their own they spread
  26 ps at FF against a 12 ps window, and that variant was stopped.
- The copied gates and split registers change the netlist after synthesis.
  The register copies share their scan input and enable and stand in no
  chain. Neither equivalence nor the scan checks were run on them.
- The chain's first stage and the slice pins arrive 33 ps later at SS once the
  chain is cut from the multiplexer's net; the levels were measured after the
  cut, and the cause was not found.

The window comes from the slice's own port-register spread (43 ps at SS, 24
ps at FF below its pin), which is wider than the bound. The next attempt
balances the slice's port registers in the slice's own tree, and then splits
the launch branch by arm end.

Not run: the routed figures, the TT corner, the spread not given back by
family on the worst paths, and the specification's clocking section for this
tree. Runs were made at 4 threads; each tree stage took 684 to 718 s.
