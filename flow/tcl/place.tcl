# Global placement and scan stitching

source flow/tcl/setup.tcl

# Place for timing, with the cells spread to the floorplan's density.
global_placement -density $::env(HSF_DENSITY) -timing_driven -pad_left 1 -pad_right 1

source flow/tcl/scan_stitch.tcl

# Join new cells to the supplies.
global_connect

write_db $::env(HSF_OUT)
