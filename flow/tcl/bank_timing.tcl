# Bank timing view at one corner

# Leave the flow's constraints out, because write_timing_model would count their port drivers into every arc.
set ::env(HSF_SDC) {}
source flow/tcl/setup.tcl
create_clock -name clk -period 888 [get_ports clk]
estimate_parasitics -placement

write_timing_model -library_name hsf_bank_[string tolower $corner] -cell_name hsf_bank $::env(HSF_OUT)
