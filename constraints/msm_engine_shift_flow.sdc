source constraints/msm_engine_shift.sdc

# MODE
# The flow leaves scan_en free in shift, so that hold repair also sees the shift paths.
unset_case_analysis [get_ports scan_en]
