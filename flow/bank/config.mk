# Hornbeam-SF bank synthesis

export DESIGN_NAME = hsf_bank
export DESIGN_NICKNAME = hsf_bank
export PLATFORM = asap7

export VERILOG_FILES = $(HSF_RTL)
export SDC_FILE = $(HSF_ROOT)/flow/sdc/hsf_bank.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(HSF_ROOT)/flow/bank/keep_registers.tcl

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Map at the slow corner, since the platform's default corner is the fast one.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 888

# Load all three flavours for the constraints' drivers, and map to LVT alone (DONT_USE_CELLS in flow.mk).
export ASAP7_USE_VT = LVT RVT SLVT

# Keep full adders out of the map, because FAx1 and HAxp5 are slow at the slow corner.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
