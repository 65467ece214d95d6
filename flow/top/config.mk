# Hornbeam-SF top synthesis

export DESIGN_NAME = hsf_top
export DESIGN_NICKNAME = hsf_top
export PLATFORM = asap7

export VERILOG_FILES = $(HSF_RTL)
export SDC_FILE = $(HSF_ROOT)/flow/sdc/hsf_top.sdc
export SYNTH_HDL_FRONTEND = slang

# The bank is hardened on its own, so it stays a black box here.
export SYNTH_BLACKBOXES = hsf_bank

# macros, and the bank's SRAM view so that the bank's own files parse
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The register file has no layout, so the GDS merge must allow it empty.
export GDS_ALLOW_EMPTY = fake.*

# Map at the slow corner, since the platform's default corner is the fast one.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 888

# Load all three flavours for the constraints' drivers, and map to LVT alone (DONT_USE_CELLS in flow.mk).
export ASAP7_USE_VT = LVT RVT SLVT

# Keep full adders out of the map, because FAx1 and HAxp5 are slow at the slow corner.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
