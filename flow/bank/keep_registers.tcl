# Register keep

# Keep every flip-flop and latch, so that opt_merge leaves each RTL register in place where two hold the same value.
# A merged copy has no partner in the final netlist, so the comparison with the RTL cannot pair the registers that read it.
setattr -set keep 1 {t:$*dff*} {t:$*dlatch*}
