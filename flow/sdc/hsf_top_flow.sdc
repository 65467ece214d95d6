# Hornbeam-SF top clocks for the flow's stages

# Create the shift clock on its own port, so that the stages time the scan enable and the chains at the shift period
# and repair the chains' hold, while test_mode and scan_en stay free.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The root clock muxes pass either the core and register clocks or scan_clk, never both, so no path joins them.
set_clock_groups -physically_exclusive -group {clk clk_reg} -group scan_clk
