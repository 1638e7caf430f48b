Slice views with derates and slews
==================================

The top is timed against the slice's Liberty views. On the release 1.0
database, the SS view was 34.6 ps optimistic at ``req_line[0]`` against the
routed slice. Two causes were found at the slice alone:

* ``write_timing_model`` leaves ``set_timing_derate`` out of the arcs. A model
  written with the derates has the same arcs as one written without them
  (23.7 ps at ``req_line[0]``).
* Its setup and hold arcs are scalars timed at zero data slew, and its
  clock-to-output arcs are timed at zero clock slew. At 30 ps of input slew
  ``req_line[0]`` needs 11.3 ps more than at zero. This was the "unexplained"
  part.

Two more came out once every pin was compared:

* One table serves both the latest and the earliest clock-to-output time, and
  the top derates it by 1.05 and 0.95. The routed slice's earliest time is
  lower than 0.95/1.05 of its latest (the kit's cells have lower capacitance
  and slew in the early analysis), so the view was up to 39 ps optimistic for
  hold at the top.
* The writer sets an output pin's capacitance to the wire inside the slice and
  indexes its table by the total, which counts that wire twice at the top.

Fix
---

``flow/sf_slice/views.tcl`` still writes the model, then times every boundary
pin of the routed slice with its SPEF and the views' SDC
(``flow/sf_slice/characterize.tcl``) over 9 clock slews (5 to 160 ps),
7 data slews (5 to 320 ps) and 13 loads (1.44 to 92.16 fF), and
``scripts/slice_liberty.py`` rewrites the boundary arcs from that timing:

* setup and hold as tables of clock slew and data slew, with the derates in;
* clock-to-output as tables of clock slew and load, divided by the derate that
  the top applies again, as two arcs (latest and earliest) conditioned on
  ``rst_n`` high and low, which no mode holds constant, so that the top's
  early analysis takes the earliest arc;
* 1 ps of margin on setup and hold and 2.5 ps on clock-to-output for the
  tables' interpolation.

OpenSTA keeps the reduced parasitics of an output net at the load they were
built with, so a new ``set_load`` without a new ``read_spef`` gave the same
delay from 1.44 to 11.52 fF on ``mbist_fail``. The characterization reads the
SPEF again after each load.

Check
-----

``make slice-view-check`` times the routed slice and the view (inside a
wrapper with the slice's ports) at points between the grid's: clock slews 7
to 120 ps, data slews 7 to 240 ps and loads 2 to 64 fF. It fails where the
view is optimistic at any pin and point, or pessimistic by more than 5 ps.
``make slice-view-check-fault`` runs it on the writer's own model, which must
fail. Both were run on the release 1.0 slice database, whose route the HEAD
flow leaves unchanged.

The writer's own model (the views of release 1.0), SS, in ps:

::

  arc                         compared  worst optimism  worst pessimism  where the optimism is worst
  setup                           6180         162.239            0.168  scan_en max_fall at clock slew 7 ps, data slew 240
  hold                            6180          43.257           42.385  cfg_inject_bit_b[5] min_fall at clock slew 120 ps, data slew 7
  clock-to-output latest          7440          24.481           18.021  mbist_done max_rise at clock slew 120 ps, load 64
  clock-to-output earliest        7440          39.349            7.082  cmd_snoop_tag[15] min_rise at clock slew 7 ps, load 2
  19578 arcs optimistic, 6215 arcs pessimistic by more than 5 ps
  FAIL slice view SS

The rewritten views:

::

  corner SS
  setup                           6180          -0.752            1.222  req_line[2] max_fall at clock slew 60 ps, data slew 60
  hold                            6180          -0.821            1.207  req_line[1] min_fall at clock slew 15 ps, data slew 7
  clock-to-output latest          7440          -0.493            4.925  cmd_snoop_tag[3] max_fall at clock slew 15 ps, load 64
  clock-to-output earliest        7440          -0.306            4.361  cmd_snoop_tag[15] min_fall at clock slew 120 ps, load 64
  0 arcs optimistic, 0 arcs pessimistic by more than 5 ps
  PASS slice view SS
  corner TT
  setup                           6180          -0.752            1.188  req_line[2] max_fall at clock slew 60 ps, data slew 30
  hold                            6180          -0.823            1.210  scan_en min_rise at clock slew 15 ps, data slew 60
  clock-to-output latest          7440          -0.516            4.894  cmd_snoop_tag[3] max_fall at clock slew 15 ps, load 64
  clock-to-output earliest        7440          -0.334            4.369  cmd_snoop_tag[15] min_fall at clock slew 60 ps, load 64
  0 arcs optimistic, 0 arcs pessimistic by more than 5 ps
  PASS slice view TT
  corner FF
  setup                           6180          -0.797            1.143  req_line[2] max_rise at clock slew 30 ps, data slew 15
  hold                            6180          -0.872            1.173  mbist_en min_rise at clock slew 15 ps, data slew 120
  clock-to-output latest          7440          -0.624            4.896  cmd_snoop_tag[3] max_fall at clock slew 15 ps, load 64
  clock-to-output earliest        7440          -0.333            4.248  cmd_snoop_tag[15] min_fall at clock slew 60 ps, load 64
  0 arcs optimistic, 0 arcs pessimistic by more than 5 ps
  PASS slice view FF

The worst pessimism (4.9 ps) lies at 64 fF, a load far above what the top
puts on a slice pin. Below 46 fF the clock-to-output delay follows the grid
within about 1 ps.

Not checked
-----------

* The views' SDC has no case analysis, so every arc covers the scan and BIST
  paths as well as the functional ones. At the top each mode is therefore
  timed with the worst arc of all modes, which is pessimistic where a
  test-only path is the longest.
* The ``rst_n`` conditions hold only while no analysis sets ``rst_n`` to a
  constant. No mode of the top does.
* The comparison is at the slice alone. Its effect on the top is judged by the
  project's flat timing check on the routed top.
