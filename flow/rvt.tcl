# RVT cells, which only the ECO stage's hold swaps use

# Liberty of every loaded corner. The RVT buffers and inverters are already
# in the kit's lists for the port driver.
proc read_rvt_libs {} {
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss"}]
  foreach corner $corners {
    foreach group {AO OA SEQ SIMPLE} {
      # SIMPLE at FF comes as two files with the same contents.
      set lib [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_RVT_[string toupper $corner]_nldm_2*.lib*]] 0]
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

set rvt_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
set rvt_gds $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
set rvt_fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
