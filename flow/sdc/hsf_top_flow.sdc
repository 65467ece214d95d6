# Hornbeam-SF top clocks for the flow's stages

# Create the shift clock on its own port, so that the stages time the scan enable and the chains at the shift period
# and repair the chains' hold, while test_mode and scan_en stay free.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The root clock muxes pass either the core and register clocks or scan_clk, never both, so no path joins them.
set_clock_groups -physically_exclusive -group {clk clk_reg} -group scan_clk

# Each bank's scan enable is the port's scan_en gated by that bank's sequencer. With scan_en free here, the core
# clock times the sequencer through that gate into the bank's scan enable, a path that no mode has: every
# functional mode holds scan_en low, which blocks the gate, and shift mode clocks the sequencer with scan_clk.
set_false_path -from [get_clocks {clk clk_reg}] -to [get_pins u_bank*/scan_en]
