# Tap and end cells

source flow/tcl/setup.tcl

# Put a tap every 25 um, inside the 30 um rule, with end caps on every row.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

write_db $::env(HSF_OUT)
