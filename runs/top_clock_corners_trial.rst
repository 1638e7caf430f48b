Top clock tree levelled at both corners, trial at the tree stage
================================================================

Record "Top clock tree from SS to FF, at the tree stage" found that the top's
tree levels every branch at SS alone: the slices, level with the top's
registers at SS, stood about 14 ps behind them at FF, and the clock gates'
branches 6 to 10 ps ahead of the free registers at FF. This trial levels the
tree at both corners. It is the third attempt at the boundary skew miss,
after the clock trunk with two boundary levels (record "Top clock trunk,
trial at the tree stage") and the slice's port registers on a branch of
their own (record "Slice port registers on a clock branch of their own").
It was judged at the tree stage only, on the placement estimate; it was not
routed or signed off, and it is not in the flow. Its change to
``flow/snoop_filter/cts.tcl`` is the patch beside this record
(``top_clock_corners_trial.patch``, trial B), against commit 5f70c7c.

Where the pairs stood before
----------------------------

On release 1.1's routed top, the boundary check's pair reports give, for each
top register that faces a slice, the clock shift that would bring all its
pairs within the bound (``scripts/boundary_windows.py``, added with this
record, which reads the check's ``checks_sta/boundary/slow.txt`` and
``fast.txt`` and changes nothing).
At FF, 426 of the 559 launching registers need a later clock, by up to
24.1 ps (core 4's request registers) and 10 to 14 ps for the other cores';
at SS they have 17 to 28 ps to spare. At SS, 1,294 of the 5,287 capturing
registers need an earlier clock, by up to 27.2 ps (the fan-out buffer of
slice 0); at FF 464, by up to 13.7 ps. Of the 40 registers that both launch
and capture, none needs both. At the tree stage of the same run (``make
check-boundary`` on ``5_cts.odb`` with the placement estimate) only the
launchers miss, at FF, by up to 21.7 ps.

What was changed
----------------

- The tree's buffers are SLVT (root BUFx16f, tree BUFx8 and BUFx12), in place
  of LVT.
- The 232 clock gates are SLVT, and their delay buffers BUFx2 SLVT, in place
  of RVT.
- Each gate is levelled with the free registers at both corners: a delay
  buffer is added while the step's expected delay, the mean of those measured
  in the round before, brings the gate nearer by a cost that weighs FF three
  times SS (the bound is about 31 ps at SS and 11 ps at FF). A last step
  chooses each gate's threshold and that of the delay buffer ahead of it from
  RVT, LVT and SLVT, the pair nearest the aim.
- The slices' crossing buffers (tap and pin) are BUFx12 RVT, in place of LVT.
- The delay steps at the root of the register tree, which bring the slices
  level with the top's registers, are added by the same two-corner cost:
  BUFx2 SLVT in trial A, BUFx2 RVT in trial B.
- Registers' arrivals are the mean of early and late at each corner, as the
  boundary check takes them.

Both trials start from release 1.1's ``4_place.odb`` and slice views, at 4
threads (the flow runs 8), with the release run or the other trial beside
them.

Figures
-------

At the tree stage, after hold repair, placement estimate. "Base" is release
1.1's own tree stage (flow of commit 6be47b9, 8 threads).

=========================================  ==================  ==================  ==================
Figure                                     Base                Trial A             Trial B
=========================================  ==================  ==================  ==================
gate delay buffers                         187                 485                 485
worst gate from the free registers, SS/FF  20.1 / (not         14.2 / 4.6          14.2 / 4.6
                                           measured)
root delay steps                           2 BUFx2 LVT         7 BUFx2 SLVT        4 BUFx2 RVT
top registers' mean, SS / FF               541.7 / 332.5       569.2 / 367.2       569.0 / 354.4
slices against the top's mean, SS          +0.4 .. +2.1        -3.3 .. -1.4        -4.7 .. -2.8
slices against the top's mean, FF          +13.5 .. +14.9      -12.1 .. -10.6      +0.1 .. +1.6
setup after the tree, SS                   -55.3 ps            -55.4 ps            -55.4 ps
hold after repair, SS / FF                 +6.0 / +3.7         +14.1 / +4.2        +13.7 / +4.2
cells after hold repair                    65,168              64,717              64,469
SLVT share                                 16.2%               20.1%               20.2%
boundary skew SS, worst / bound            38.9 / 39.5, pass   38.4 / 39.3, pass   39.8 / 39.3, fail
boundary skew FF, worst / bound            35.3 / 13.6, fail   37.6 / 13.8, fail   25.4 / 13.8, fail
tree stage time (cts + cts_mbist)          1,025 + 160 s       2,205 + 202 s       2,214 + 191 s
=========================================  ==================  ==================  ==================

Reading
-------

- Trial A turned the FF lag round: with the whole top tree SLVT, its
  registers keep about 0.64 of their SS delay (below the multiplexer) at FF
  against about 0.61 for the slices' crossing and own tree, so the slices now stand 11 to 12 ps ahead of the top at
  FF. Every launcher met the bound at FF (none needs a later clock), and the
  worst pairs moved to the other direction: slice command registers into the
  fan-out's buffers, where 3,378 capture registers need an earlier clock, by
  up to 23.8 ps.
- The gates track: the worst gate stands 4.6 ps from the free registers at FF
  (it was 6 to 10 ps ahead of them on average before), at the cost of 298 more
  delay buffers, since the SLVT gates are faster.
- Trial B keeps trial A's gates and tree and takes the root delay steps from
  RVT buffers, which keep about half their SS delay at FF, to bring the
  register tree's share back towards the slices'.

- Trial B levels the slices with the top's registers at both corners (-4.7
  to -2.8 ps at SS, +0.1 to +1.6 ps at FF) with four RVT steps in place of
  seven SLVT ones, and brings the FF miss from 35.3 ps (base) to 25.4 ps
  against 13.8 ps. At SS the worst pair, a slice's command register into the
  fan-out's buffer of slice 1, is 0.5 ps over the bound (39.8 against 39.3
  ps), where the base passed by 0.6 ps.
- What is left is on the capture side of the pairs out of the slices
  (``scripts/boundary_windows.py`` on trial B's check): at FF
  1,257 capture registers need an earlier clock, by up to 11.6 ps (the
  fan-out's buffers of slices 1 and 0, then the tracker's command
  registers), and 88 launchers a later one, by up to 6.5 ps (the crossbar's
  arbiters). The slice's command registers are the earliest of its port
  registers (record "Slice port registers on a clock branch of their own"),
  so the two remaining steps are the slice's port-register branch and, at
  the top, the gates of the registers that capture from the slices aimed
  earlier than the free registers. Setup after the tree is unchanged
  (-55.4 ps against -55.3 ps, before the placement's and the route's repair).

What was not checked
--------------------

The trials were not globally routed, detailed routed or signed off; clock
slew and the clock transition at TT, IR drop with the SLVT tree, the BIST and
shift trees' hold and the SDC audit were not run on them. Tree-stage figures
have differed from the routed ones by up to 20 ps on the fan-out's capture
branches (at SS, 38.9 ps at the tree stage against 57.9 ps routed in release
1.1), so a pass at the tree stage is not a routed pass.
