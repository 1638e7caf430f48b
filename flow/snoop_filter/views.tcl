# snoop_filter views

source flow/common/asap7.tcl
set top_macros {fakeregfile_64x64 fakeram7_64x28}

# kit, SRAM and slice abstracts
proc top_read_lefs {} {
  global top_macros
  asap7_read_lefs $top_macros
  read_lef $::env(SLICE_LEF)
}

# kit, SRAM and slice timing views for each corner named
proc top_read_libs {corners} {
  global top_macros
  asap7_read_libs $corners $top_macros
  foreach corner $corners {
    read_liberty -corner $corner $::env(SLICE_LIB_[string toupper $corner])
  }
}
