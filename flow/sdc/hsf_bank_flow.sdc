# Hornbeam-SF bank constraints for the flow's routed repair rounds alone, read after hsf_bank.sdc

# Sign-off's shift mode gives every functional input its earliest arrival at the shift clock's mean arrival, the
# secondary result's inputs too, where the functional budget allows them 30 ps. The repair rounds time the functional
# mode alone, so they repair the result inputs' hold against the shift mode's earlier arrival. This is the stricter
# of the two budgets; sign-off's own constraints are unchanged.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -min 0 [get_ports xb_sri_*]
