Slice first synthesis and the number of ways
============================================

The slice was synthesized with the flow's settings (``make slice-synth``: ORFS
Yosys with kept hierarchy, LVT, RVT and SLVT, no stock adder map) to count its
cells and choose ``WAYS`` between 6 and 10, as the plan asks, to come nearest
26,000 cells a slice.

===========================  ========  ==========  ===================
Run                          ``WAYS``  Cells       Of which flip-flops
===========================  ========  ==========  ===================
first synthesis              8         24,956      4,605
trial at nine ways           9         25,208      not counted
flow synthesis after fixes   8         23,292      4,605
===========================  ========  ==========  ===================

The counts include the SRAM macros and the 308 clock gates. Lines from the
reports::

    24956 8.89E+03 sf_slice                         (eight ways)
    25208  9.7E+03 sf_slice                         (nine ways)
     7676  1.1E+03 sf_plru$sf_slice.u_plru          (eight ways)
     6497  997.185 sf_plru$sf_slice.u_plru          (nine ways)

Nine ways came 792 cells from the target and eight 1,044 cells. The ninth way
added only 252 cells, while the pseudo-LRU module alone moved by 1,179 cells
between the two runs, although it grew by 256 flip-flops. The count therefore
cannot tell the two apart: the mapping varies by more than a way costs. Eight
ways keep the 35 SRAMs that the requirements count, a power-of-two pseudo-LRU
tree, and the plan's two rows of four SRAMs, so ``WAYS`` stays at 8.

Scan replacement, the clock tree and hold repair on the SRAM inputs are not in
these counts. The specification estimates 1,600 to 2,600 hold buffers a slice.

The outline was derived from the flow synthesis: 3,104 um2 of cells, 336 um2
added by the scan swap, about 190 um2 of taps and 5,618 um2 of SRAMs make
9,248 um2, which needs a core of 17,449 um2 at 53%. The die is
163.242 x 108.81 um, slightly larger than the plan's 161 x 107 um.
