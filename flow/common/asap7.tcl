# ASAP7 views, parasitics and cell choices

set asap7_dir $::env(FLOW_HOME)/platforms/asap7
set asap7_thresholds {L R SL}

# Liberty of the platform has timing groups on output pins (STA-1212).
suppress_message STA 1212

proc asap7_read_lefs {macros} {
  global asap7_dir asap7_thresholds
  read_lef $asap7_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $asap7_thresholds {
    read_lef $asap7_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $asap7_dir/lef/$macro.lef
  }
}

# Read every threshold's Liberty for each corner (slow, fast, typical). The fakeram views are
# typical only, so they serve every corner and the SDC derates them.
proc asap7_read_libs {corners macros} {
  global asap7_dir asap7_thresholds
  set suffix {slow SS fast FF typical TT}
  define_corners {*}$corners
  foreach corner $corners {
    set pvt [dict get $suffix $corner]
    foreach tag $asap7_thresholds {
      foreach file [list AO_${tag}VT_${pvt}_nldm_211120.lib.gz INVBUF_${tag}VT_${pvt}_nldm_220122.lib.gz \
                      OA_${tag}VT_${pvt}_nldm_211120.lib.gz SIMPLE_${tag}VT_${pvt}_nldm_211120.lib.gz \
                      SEQ_${tag}VT_${pvt}_nldm_220123.lib] {
        read_liberty -corner $corner $asap7_dir/lib/NLDM/asap7sc7p5t_$file
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $asap7_dir/lib/NLDM/$macro.lib
    }
  }
}

# Set after the design is linked or read.
proc asap7_parasitics {} {
  set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
  set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
  set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
  set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
  set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
  foreach {via resistance} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03} {
    set_layer_rc -via $via -resistance $resistance
  }
  set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01

  # Estimate clock wires on M5, where the tree is routed. The platform's 51 ohm/um is nearly three times M5's.
  set_wire_rc -clock -layer M5

  # Keep the resizer off the platform's congesting cells, plain flip-flops without a scan twin,
  # falling-edge and asynchronous flip-flops, and latches.
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DFFASRHQN* DHL* DLL* ICG*DC*}]
}
