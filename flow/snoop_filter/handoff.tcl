# snoop_filter hand-off views

source flow/snoop_filter/views.tcl
set_thread_count $::env(THREADS)
set database $::env(TOP_DIR)/6_final.odb
set spef $::env(TOP_DIR)/snoop_filter.spef
set views $::env(TOP_DIR)/views
file mkdir $views

switch $::env(TOP_VIEW) {
  abstract {
    read_db $database
    set block [ord::get_db_block]

    # Pin each supply on its M9 straps alone. The power grid also pinned the ends of its M1, M2, M6
    # and M8 straps at the die edge, where chip integration must not join the supply.
    foreach name {VDD VSS} {
      set bterm [$block findBTerm $name]
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus FIRM
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
      puts "abstract: $name [$bterm getSigType] on [llength [$bpin getBoxes]] M9 straps"
    }

    # Write the pins with every layer in use obstructed over the whole die
    set bloated $views/snoop_filter_bloated.lef
    write_abstract_lef -bloat_occupied_layers $bloated

    # Cut the supply straps out of the M9 obstruction, so that the bumps' vias land on pin shapes
    # and on no obstruction.
    set die [$block getDieArea]
    set open [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach name {VDD VSS} {
      foreach box [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] {
        set open [odb::subtractSet $open [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
    set m9 "\n    LAYER M9 ;\n"
    foreach rect [odb::getRectangles $open] {
      append m9 [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [ord::dbu_to_microns [$rect xMin]] \
        [ord::dbu_to_microns [$rect yMin]] [ord::dbu_to_microns [$rect xMax]] [ord::dbu_to_microns [$rect yMax]]]
    }
    set file [open $bloated]
    set text [read $file]
    close $file
    if {[regsub {\n    LAYER M9 ;\n     RECT  0 0 [0-9.]+ [0-9.]+ ;\n} $text $m9 text] != 1} {
      error "abstract: no whole-die M9 obstruction in $bloated"
    }
    set file [open $views/snoop_filter.lef w]
    puts -nonewline $file $text
    close $file
    file delete $bloated
    puts "abstract: M1 to M8 obstructed over the die, M9 in [llength [odb::getRectangles $open]] gaps between the straps"
  }

  model {
    set corner $::env(TOP_CORNER)
    set name [dict get {slow SS typical TT fast FF} $corner]

    # Load this corner alone. With several loaded, every model would get the slow delays.
    top_read_libs $corner
    read_db $database
    asap7_parasitics
    read_spef $spef

    # Clock both clock ports and hold no mode, so that the model keeps the functional, scan and BIST
    # arcs. The inputs get no driving cell, since the model would count the clock ports' driver
    # into every arc, and chip integration times its own drivers.
    create_clock -name clk -period 909 [get_ports clk]
    create_clock -name test_clk -period 10000 [get_ports test_clk]
    set_propagated_clock [all_clocks]
    set_load 5 [all_outputs]

    # Derate for on-chip variation, and the typical-only tracker and log SRAMs by 10%
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x28}]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x28}]

    write_timing_model -library_name snoop_filter_$name -cell_name snoop_filter $views/snoop_filter_$name.lib
    puts "model: $views/snoop_filter_$name.lib"
  }

  sdc {
    set mode $::env(TOP_MODE)

    # The FF Liberty of the platform is a later release than the SS one, with arcs that SS lacks
    # on a few XOR and half-adder cells (STA-1111). Both corners are read as the platform ships them.
    suppress_message STA 1111
    top_read_libs {slow fast}
    read_db $database
    asap7_parasitics
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }

    # Read the mode on the extracted clock tree, so that each port budget names the register nearest
    # the clock's mean arrival, and write it back as plain commands.
    set ::clock_tree_built 1
    read_sdc constraints/snoop_filter_$mode.sdc
    write_sdc -no_timestamp $views/snoop_filter_$mode.sdc
    puts "sdc: $views/snoop_filter_$mode.sdc"
  }
}
