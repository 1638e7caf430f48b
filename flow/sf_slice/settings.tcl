# sf_slice flow settings

# The outline is 1.5:1 at 53% of cells, taps and way SRAMs over the core. From the first synthesis,
# 3,104 um2 of 23,284 cells, 336 um2 more once its 4,605 flip-flops are scan flip-flops, about
# 190 um2 of taps and 5,618 um2 of SRAMs make 9,248 um2, which needs a core of 17,449 um2. The die
# is 403 rows high and 3,023 sites wide, with two rows and ten sites of margin all round.
set die_width 163.242
set die_height 108.81
set core_margin 0.54
set start_utilization 0.53

# way SRAMs in two rows of mirrored pairs, pin edges facing a shared channel
set sram_master fakeram_256x64
set sram_halo 1.08

# A channel holds two ways' read, decode and write registers and decoders, about 310 um2 with
# scan, and the SRAM inputs' hold buffers, at under 80% of its 42 um height.
set sram_channel 12.096

# pins on the east edge, on M4 tracks
set pin_layer M4
set pin_edge east

# routing layers, below the top's M7
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# clock tree buffers, LVT like the flip-flops
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# SRAM clocks, each on a buffer of its own about this far ahead of the registers' mean (ps, slow)
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_lead 20

# M6 straps, and the stripes between them kept for the top's crossing buses
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
set m6_reserved_fraction [expr {1.0 / 3}]

# scan
set scan_chains 4
set scan_enable_port scan_en

# placement, with a site left free on each side of every cell. Without it, pin access of the
# abutting cells took 8 minutes of each routing step.
set place_density 0.62
set cell_padding 1

# fill, in each threshold so that a gap takes its neighbours' implant
set fill_cells {}
foreach threshold {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$threshold FILLERxp5_ASAP7_75t_$threshold
}
