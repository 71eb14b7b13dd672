source constraints/msm_engine_shift.sdc

# MODE
# The flow leaves the scan enables free in shift, so that hold repair also sees the shift paths.
if {[llength $scan_enables]} {
  unset_case_analysis $scan_enables
}
