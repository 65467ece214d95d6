# Hornbeam-SF bank functional mode

# Hold scan_en low, because the top drives it only while test_mode is high.
set_case_analysis 0 [get_ports scan_en]
