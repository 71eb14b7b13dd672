set_case_analysis 1 [get_pins {u_tile0/scan_en u_tile1/scan_en u_tile2/scan_en u_tile3/scan_en}]
