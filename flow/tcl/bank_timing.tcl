# Bank timing view at one corner

# Leave the flow's constraints out, because write_timing_model would count their port drivers into every arc.
set ::env(HSF_SDC) {}
source flow/tcl/setup.tcl
create_clock -name clk -period 888 [get_ports clk]

# Time a bank after its tree with the tree built, and a routed bank on extracted wires.
if {[info exists ::env(HSF_CLOCKS_BUILT)]} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(HSF_EXTRACT)]} {
  read_extracted_parasitics [file rootname $::env(HSF_OUT)].spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name hsf_bank_[string tolower $corner] -cell_name hsf_bank $::env(HSF_OUT)
