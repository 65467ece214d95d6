# Hornbeam-SF top functional modes

# Hold test_mode and scan_en low, so that the root muxes pass clk and clk_reg and every flop takes its data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
