# Bank abstract

source flow/tcl/setup.tcl
write_abstract_lef -bloat_occupied_layers $::env(HSF_OUT)
