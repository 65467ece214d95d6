# Hornbeam-SF physical design flow

# One thread count for every stage, whatever make's -j or the sign-off run's cores, since the placer, the repairer and
# the router give a different result at another count.
override HSF_THREADS := 8
FLOW_BUILD ?= build/flow
OPENROAD ?= openroad
SIGNOFF ?= signoff
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TMPDIR := /tmp
export HSF_THREADS

# Bar DFFHQx4, which has no scan twin, and map to LVT alone. The platform overwrites this list unless make's command line sets it.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: FORCE bank-synth bank-place bank-eco top-eco top-eco-wires bank-route bank-gds bank-views top-synth top-place top-route top-gds early floorplan-check floorplan-check-top
FORCE:

# Drop the parameters that slang copies onto a black box's instances, since OpenROAD's reader takes none.
strip_parameters = python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
  open(sys.argv[1], "w").write(re.sub(r"\b(" + sys.argv[2] + r") \#\(.*?\n\s*\)\s", r"\1 ", text, flags=re.S))' $(1) $(2)

# ORFS synthesis: $(1) level folder, $(2) design, $(3) config, $(4) RTL, $(5) black boxes
define orfs_synth
$(1)/1_synth.stamp: FORCE $(4) $(3) $(wildcard $(dir $(3))*.tcl)
	@HSF_STAMP_SETTINGS="$$(SYNTH_DONT_USE) $(4)" flow/hash.sh $$@ $$(filter-out FORCE,$$^)

$(1)/1_synth.v: $(1)/1_synth.stamp
	@echo "flow: $(2) synthesis"
	@rm -rf $(1)/orfs && mkdir -p $(1)/logs
	MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(3) \
	  WORK_HOME=$(CURDIR)/$(1)/orfs HSF_ROOT=$(CURDIR) HSF_RTL="$(abspath $(4))" \
	  NUM_CORES=$(HSF_THREADS) YOSYS_FLAGS= DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  $(CURDIR)/$(1)/orfs/results/asap7/$(2)/base/1_2_yosys.v > $(1)/logs/1_synth.log 2>&1 \
	  || (tail -30 $(1)/logs/1_synth.log; exit 1)
	cp $(1)/orfs/reports/asap7/$(2)/base/synth_stat.txt $(1)/1_synth_stat.txt
	cp $(1)/orfs/results/asap7/$(2)/base/1_2_yosys.v $$@
	$(if $(5),$$(call strip_parameters,$$@,$(5)))
endef

# GDS from the final DEF: $(1) level folder, $(2) design, $(3) LEFs, $(4) GDS files
define klayout_gds
$(1)/klayout.lyt: $(3)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $$@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(STDCELL_LEFS) $(3) --reference-dir $(CURDIR)/$(1)

$(1)/$(2).gds: $(1)/14_fill.odb $(1)/klayout.lyt $(4)
	@echo "flow: $(2) GDS"
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(2) -rd in_def=$(CURDIR)/$(1)/14_fill.def -rd in_files="$(4)" \
	  -rd seal_file= -rd out_file=$(CURDIR)/$$@ -rd tech_file=$(CURDIR)/$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/gds.log 2>&1 || (tail -30 $(1)/logs/gds.log; exit 1)
endef

STDCELL_LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
STDCELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# Each stage places and repairs with the enables free; the report reads the functional mode, as sign-off's main mode does.
# own stage: $(1) level folder, $(2) stage, $(3) script, $(4) input, $(5) output (default the stage's database)
define openroad_stage
$(1)/$(2).stamp: FORCE $(4) flow/tcl/$(3) flow/tcl/setup.tcl $$($(notdir $(1))_INPUTS)
	@HSF_STAMP_SETTINGS="$$(HSF_LEFS) $$(HSF_LIBS) $$(HSF_SDC) $$(HSF_DENSITY) $$(HSF_SYNC_FIRST) $$(HSF_CORNERS) $$(HSF_CLOCKS_BUILT) $$(HSF_HOLD_MARGIN) $$(HSF_LAYER_ADJUSTMENT) $$(HSF_MAX_WIRE_UM) $$(HSF_SKIP_PIN_ACCESS)$$(if $$(HSF_GATES_AT_PINS), gates $$(HSF_GATES_AT_PINS))$$(if $$(HSF_UPPER_ADJUSTMENT), upper $$(HSF_UPPER_ADJUSTMENT))$$(if $$(HSF_EXTRACT), extract)$$(if $$(HSF_SHORTEN_CHAIN), shorten)$$(if $$(HSF_THIN_HOLD), thin)$$(if $$(HSF_WIRE_SLACK_PS), wires $$(HSF_WIRE_SLACK_PS) $$(HSF_WIRE_MACRO_SLACK_PS) $$(HSF_WIRE_SLEW_PS) $$(HSF_WIRE_MIN_UM) $$(HSF_WIRE_SPACING_UM) $$(HSF_WIRE_BUFFER))$$(if $$(HSF_FIX_HOLD_PS), fix $$(HSF_FIX_HOLD_PS) $$(HSF_FIX_SETUP_PS) $$(HSF_FIX_SETUP_GUARD_PS) $$(HSF_FIX_HOLD_BUFFERS))$$(if $$(HSF_SLEW_AGAIN), slew again)$$(if $$(HSF_REGISTERS_AT_PINS), registers $$(HSF_REGISTERS_AT_PINS))$$(if $$(HSF_STRAIGHTEN_SLACK_PS), straighten $$(HSF_STRAIGHTEN_SLACK_PS) $$(HSF_STRAIGHTEN_GAIN_UM) $$(HSF_STRAIGHTEN_SIDE_SLACK_PS) $$(HSF_STRAIGHTEN_SIDE_UM) $$(HSF_STRAIGHTEN_SPACING_UM))" flow/hash.sh $$@ $$(filter-out FORCE,$$^)

$(or $(5),$(1)/$(2).odb): $(1)/$(2).stamp
	@echo "flow: $(notdir $(1)) $(2)"
	@mkdir -p $(1)/logs $(1)/reports
	HSF_IN=$(4) HSF_OUT=$$@ HSF_REPORTS=$(1)/reports $(OPENROAD) -threads $(HSF_THREADS) -no_init -exit flow/tcl/$(3) \
	  > $(1)/logs/$(2).log 2>&1 || (tail -30 $(1)/logs/$(2).log; exit 1)
endef

# own stage that may stop for another try: as openroad_stage, run again up to eight times while its log asks for it
# The nets that a try notes stay noted when make starts again, so a stopped run goes on where it was.
define openroad_retry_stage
$(1)/$(2).stamp: FORCE $(4) flow/tcl/$(3) flow/tcl/setup.tcl $$($(notdir $(1))_INPUTS)
	@HSF_STAMP_SETTINGS="$$(HSF_LEFS) $$(HSF_LIBS) $$(HSF_SDC) $$(HSF_DENSITY) $$(HSF_SYNC_FIRST) $$(HSF_CORNERS) $$(HSF_CLOCKS_BUILT) $$(HSF_HOLD_MARGIN) $$(HSF_LAYER_ADJUSTMENT) $$(HSF_MAX_WIRE_UM) $$(HSF_SKIP_PIN_ACCESS)$$(if $$(HSF_GATES_AT_PINS), gates $$(HSF_GATES_AT_PINS))$$(if $$(HSF_UPPER_ADJUSTMENT), upper $$(HSF_UPPER_ADJUSTMENT))$$(if $$(HSF_EXTRACT), extract)$$(if $$(HSF_SHORTEN_CHAIN), shorten)$$(if $$(HSF_THIN_HOLD), thin)$$(if $$(HSF_WIRE_SLACK_PS), wires $$(HSF_WIRE_SLACK_PS) $$(HSF_WIRE_MACRO_SLACK_PS) $$(HSF_WIRE_SLEW_PS) $$(HSF_WIRE_MIN_UM) $$(HSF_WIRE_SPACING_UM) $$(HSF_WIRE_BUFFER))$$(if $$(HSF_FIX_HOLD_PS), fix $$(HSF_FIX_HOLD_PS) $$(HSF_FIX_SETUP_PS) $$(HSF_FIX_SETUP_GUARD_PS) $$(HSF_FIX_HOLD_BUFFERS))$$(if $$(HSF_SLEW_AGAIN), slew again)$$(if $$(HSF_REGISTERS_AT_PINS), registers $$(HSF_REGISTERS_AT_PINS))$$(if $$(HSF_STRAIGHTEN_SLACK_PS), straighten $$(HSF_STRAIGHTEN_SLACK_PS) $$(HSF_STRAIGHTEN_GAIN_UM) $$(HSF_STRAIGHTEN_SIDE_SLACK_PS) $$(HSF_STRAIGHTEN_SIDE_UM) $$(HSF_STRAIGHTEN_SPACING_UM))" flow/hash.sh $$@ $$(filter-out FORCE,$$^)

$(1)/$(2).odb: $(1)/$(2).stamp
	@echo "flow: $(notdir $(1)) $(2)"
	@mkdir -p $(1)/logs $(1)/reports
	@for try in 1 2 3 4 5 6 7 8; do \
	  echo "flow: $(notdir $(1)) $(2), try $$$$try"; \
	  if HSF_IN=$(4) HSF_OUT=$$@ HSF_REPORTS=$(1)/reports $(OPENROAD) -threads $(HSF_THREADS) -no_init -exit flow/tcl/$(3) \
	    > $(1)/logs/$(2)_$$$$try.log 2>&1; then cp $(1)/logs/$(2)_$$$$try.log $(1)/logs/$(2).log; exit 0; fi; \
	  grep -q "run the stage again" $(1)/logs/$(2)_$$$$try.log || { tail -30 $(1)/logs/$(2)_$$$$try.log; exit 1; }; \
	done; echo "flow: $(2) asked for a ninth try"; exit 1
endef

# settings of a fix round, the fixes at the endpoints that the repairer leaves: $(1) level folder, $(2) stage, $(3) round
define fix_round
$(1)/$(2).stamp $(1)/$(2).odb: private export HSF_ECO_ROUND = $(3)
$(1)/$(2).stamp $(1)/$(2).odb: private export HSF_CORNERS = SS TT FF
$(1)/$(2).stamp $(1)/$(2).odb: private export HSF_FIX_HOLD_PS = 3
$(1)/$(2).stamp $(1)/$(2).odb: private export HSF_FIX_SETUP_PS = 2
$(1)/$(2).stamp $(1)/$(2).odb: private export HSF_FIX_SETUP_GUARD_PS = 6
$(1)/$(2).stamp $(1)/$(2).odb: private export HSF_FIX_HOLD_BUFFERS = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L
$(1)/$(2).stamp: flow/tcl/eco.tcl flow/tcl/clock_skew.tcl flow/tcl/hold_thin.tcl
endef

# bank
BANK := $(FLOW_BUILD)/hsf_bank
BANK_RTL ?= $(call design_files,designs/hsf_bank.json)
hsf_bank_INPUTS := flow/sdc/hsf_bank.sdc flow/sdc/hsf_bank_scan.sdc
$(BANK)/%: export HSF_DESIGN = hsf_bank
$(BANK)/%: export HSF_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
$(BANK)/%: export HSF_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
$(BANK)/%: export HSF_SDC = flow/sdc/hsf_bank.sdc flow/sdc/hsf_bank_scan.sdc
$(BANK)/%: export HSF_DENSITY = 0.62
$(BANK)/%: export HSF_SYNC_FIRST = *.meta*
$(BANK)/%: export HSF_ASYNC_INPUTS =
$(BANK)/9_report.stamp $(BANK)/reports/placed.rpt: private export HSF_SDC = flow/sdc/hsf_bank_func.sdc flow/sdc/hsf_bank.sdc flow/sdc/hsf_bank_scan.sdc
BANK_ROUTING_TOP := M6

$(eval $(call orfs_synth,$(BANK),hsf_bank,flow/bank/config.mk,$(BANK_RTL)))
$(eval $(call openroad_stage,$(BANK),2_floorplan,bank_floorplan.tcl,$(BANK)/1_synth.v))
$(eval $(call openroad_stage,$(BANK),3_scan,scan_swap.tcl,$(BANK)/2_floorplan.odb))
$(eval $(call openroad_stage,$(BANK),4_pins,bank_pins.tcl,$(BANK)/3_scan.odb))
$(eval $(call openroad_stage,$(BANK),5_taps,tapcell.tcl,$(BANK)/4_pins.odb))
$(eval $(call openroad_stage,$(BANK),6_pdn,bank_pdn.tcl,$(BANK)/5_taps.odb))
$(eval $(call openroad_stage,$(BANK),7_place,place.tcl,$(BANK)/6_pdn.odb))
$(eval $(call openroad_stage,$(BANK),8_resize,resize.tcl,$(BANK)/7_place.odb))
$(eval $(call openroad_stage,$(BANK),9_report,report.tcl,$(BANK)/8_resize.odb,$(BANK)/reports/placed.rpt))
$(BANK)/7_place.stamp: flow/tcl/scan_stitch.tcl
# the secondary results' boundary registers beside their pins, since the result crosses the strip unregistered
$(BANK)/%: export HSF_REGISTERS_AT_PINS = xb_sro_*
$(BANK)/8_resize.stamp: flow/tcl/registers_at_pins.tcl flow/tcl/clock_cells.tcl

# clock tree, routing and fill, repaired at both corners with the tree's port budgets
$(BANK)/%: export HSF_ROUTING_TOP = M6
$(BANK)/%: export HSF_HOLD_MARGIN = 10
$(BANK)/%: export HSF_LAYER_ADJUSTMENT = 0.25
BANK_LATE := 10_cts 11_grt 12_route 12_extract 13_eco 13_extract 13_eco2 13_extract2 13_eco4 14_fill
$(foreach stage,$(BANK_LATE),$(eval $(BANK)/$(stage).stamp $(BANK)/$(stage).odb: private export HSF_CORNERS = SS FF))
$(foreach stage,$(filter-out 10_cts,$(BANK_LATE)),$(eval $(BANK)/$(stage).stamp $(BANK)/$(stage).odb: private export HSF_CLOCKS_BUILT = 1))
$(eval $(call openroad_stage,$(BANK),10_cts,cts.tcl,$(BANK)/8_resize.odb))
$(eval $(call openroad_stage,$(BANK),11_grt,global_route.tcl,$(BANK)/10_cts.odb))
$(BANK)/10_cts.stamp $(BANK)/11_grt.stamp: flow/tcl/clock_cells.tcl
$(BANK)/10_cts.stamp: flow/tcl/clock_skew.tcl
$(BANK)/11_grt.stamp $(BANK)/11_grt.odb: private export HSF_UPPER_ADJUSTMENT = M5 0.1 M6 0.0
$(eval $(call openroad_stage,$(BANK),12_route,detail_route.tcl,$(BANK)/11_grt.odb))
$(eval $(call openroad_stage,$(BANK),12_extract,extract.tcl,$(BANK)/12_route.odb,$(BANK)/12_route.spef))
$(eval $(call openroad_retry_stage,$(BANK),13_eco,eco.tcl,$(BANK)/12_route.odb))
$(BANK)/13_eco.stamp: $(BANK)/12_route.spef
$(BANK)/13_eco.stamp $(BANK)/13_eco.odb: private export HSF_SPEF = $(BANK)/12_route.spef
# a second round on the first round's routed database and its own extraction
$(eval $(call openroad_stage,$(BANK),13_extract,extract.tcl,$(BANK)/13_eco.odb,$(BANK)/13_eco.spef))
$(eval $(call openroad_retry_stage,$(BANK),13_eco2,eco.tcl,$(BANK)/13_eco.odb))
$(BANK)/13_eco2.stamp: $(BANK)/13_eco.spef
$(foreach stage,13_eco 13_eco2,$(eval $(BANK)/$(stage).stamp: flow/tcl/clock_skew.tcl))
$(BANK)/13_eco2.stamp $(BANK)/13_eco2.odb: private export HSF_SPEF = $(BANK)/13_eco.spef
$(BANK)/13_eco2.stamp $(BANK)/13_eco2.odb: private export HSF_ECO_ROUND = 2
# A last round of fixes at the endpoints that the repairer leaves, timed at all three corners, since the repairer's
# rounds load two and the typical corner's hold at the inputs was within 1 ps on the bank of bank-eco-7.
$(eval $(call openroad_stage,$(BANK),13_extract2,extract.tcl,$(BANK)/13_eco2.odb,$(BANK)/13_eco2.spef))
$(eval $(call openroad_retry_stage,$(BANK),13_eco4,eco_fix.tcl,$(BANK)/13_eco2.odb))
$(BANK)/13_eco4.stamp: $(BANK)/13_eco2.spef
$(BANK)/13_eco4.stamp $(BANK)/13_eco4.odb: private export HSF_SPEF = $(BANK)/13_eco2.spef
$(eval $(call fix_round,$(BANK),13_eco4,4))
$(foreach stage,13_eco 13_eco2 13_eco4,$(eval $(BANK)/$(stage).stamp: flow/tcl/clock_early.tcl))
$(eval $(call openroad_stage,$(BANK),14_fill,fill.tcl,$(BANK)/13_eco4.odb))
$(foreach corner,SS FF,$(eval $(call openroad_stage,$(BANK),route_report_$(corner),report.tcl,$(BANK)/14_fill.odb,$(BANK)/reports/routed_$(corner).rpt)))
$(foreach corner,SS FF,$(eval $(BANK)/route_report_$(corner).stamp $(BANK)/reports/routed_$(corner).rpt: private export HSF_CORNER = $(corner)))
$(foreach corner,SS FF,$(eval $(BANK)/route_report_$(corner).stamp $(BANK)/reports/routed_$(corner).rpt: private export HSF_CLOCKS_BUILT = 1))
$(foreach corner,SS FF,$(eval $(BANK)/route_report_$(corner).stamp $(BANK)/reports/routed_$(corner).rpt: private export HSF_SDC = flow/sdc/hsf_bank_func.sdc flow/sdc/hsf_bank.sdc flow/sdc/hsf_bank_scan.sdc))
$(eval $(call klayout_gds,$(BANK),hsf_bank,$(PLATFORM_DIR)/lef/fakeram_256x128.lef,$(STDCELL_GDS)))

# The routed ECO stage is in both chains (bank-eco, top-eco build it alone).
bank-eco: $(BANK)/13_eco4.odb

bank-route: $(BANK)/14_fill.odb $(BANK)/reports/routed_SS.rpt $(BANK)/reports/routed_FF.rpt
bank-gds: $(BANK)/hsf_bank.gds

# Write the abstract from the routed bank always, because the bank's router also uses the die margin below its core.
# An abstract of the bank after its tree stops its obstructions at the core, and the top then routes over the bank's wires there.
$(eval $(call openroad_stage,$(BANK),abstract,bank_abstract.tcl,$(BANK)/14_fill.odb,$(BANK)/hsf_bank.lef))

# timing views for the top, from the routed bank unless BANK_VIEW_SOURCE names the one after its tree
BANK_VIEW_SOURCE ?= 14_fill

# timing views, one session a corner, since a session with several gives every view the slow clock-to-output
$(foreach corner,SS TT FF,$(eval $(call openroad_stage,$(BANK),timing_$(corner),bank_timing.tcl,$(BANK)/$(BANK_VIEW_SOURCE).odb,$(BANK)/hsf_bank_$(corner).lib)))
$(foreach corner,SS TT FF,$(eval $(BANK)/timing_$(corner).stamp $(BANK)/hsf_bank_$(corner).lib: private export HSF_CORNER = $(corner)))
$(if $(filter 10_cts 14_fill,$(BANK_VIEW_SOURCE)),$(foreach corner,SS TT FF,$(eval $(BANK)/timing_$(corner).stamp $(BANK)/hsf_bank_$(corner).lib: private export HSF_CLOCKS_BUILT = 1)))
$(if $(filter 14_fill,$(BANK_VIEW_SOURCE)),$(foreach corner,SS TT FF,$(eval $(BANK)/timing_$(corner).stamp $(BANK)/hsf_bank_$(corner).lib: private export HSF_EXTRACT = 1)))
# the slow view's session also writes the registers' mean clock latency, to which the top balances its tree
$(BANK)/hsf_bank_SS_insertion.txt: $(BANK)/hsf_bank_SS.lib
	@test -s $@ || (echo "flow: the slow timing view stage wrote no $@"; exit 1)
bank-views: $(BANK)/hsf_bank.lef $(BANK)/hsf_bank_SS.lib $(BANK)/hsf_bank_TT.lib $(BANK)/hsf_bank_FF.lib $(BANK)/hsf_bank_SS_insertion.txt

bank-synth: $(BANK)/1_synth.v
bank-place: $(BANK)/reports/placed.rpt

# top, with each bank as the abstract of the placed bank
TOP ?= $(FLOW_BUILD)/hsf_top
BANK_VIEWS ?= $(BANK)
TOP_RTL ?= $(call design_files,design.json)
hsf_top_INPUTS := flow/sdc/hsf_top.sdc flow/sdc/hsf_top_flow.sdc flow/sdc/hsf_top_scan.sdc $(BANK_VIEWS)/hsf_bank.lef $(BANK_VIEWS)/hsf_bank_SS.lib
$(TOP)/%: export HSF_DESIGN = hsf_top
$(TOP)/%: export HSF_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(BANK_VIEWS)/hsf_bank.lef
$(TOP)/%: export HSF_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(BANK_VIEWS)/hsf_bank_SS.lib
$(TOP)/%: export HSF_SDC = flow/sdc/hsf_top.sdc flow/sdc/hsf_top_flow.sdc flow/sdc/hsf_top_scan.sdc
$(TOP)/%: export HSF_DENSITY = 0.60
$(TOP)/%: export HSF_SYNC_FIRST = *.meta*
$(TOP)/%: export HSF_ASYNC_INPUTS = rst_n reg_rst_n scan_clk
$(TOP)/9_report.stamp $(TOP)/reports/placed.rpt: private export HSF_SDC = flow/sdc/hsf_top_func.sdc flow/sdc/hsf_top.sdc flow/sdc/hsf_top_scan.sdc
TOP_ROUTING_TOP := M7

$(eval $(call orfs_synth,$(TOP),hsf_top,flow/top/config.mk,$(TOP_RTL),hsf_bank))
$(eval $(call openroad_stage,$(TOP),2_floorplan,top_floorplan.tcl,$(TOP)/1_synth.v))
$(eval $(call openroad_stage,$(TOP),3_scan,scan_swap.tcl,$(TOP)/2_floorplan.odb))
$(eval $(call openroad_stage,$(TOP),4_pins,top_pins.tcl,$(TOP)/3_scan.odb))
$(eval $(call openroad_stage,$(TOP),5_taps,tapcell.tcl,$(TOP)/4_pins.odb))
$(eval $(call openroad_stage,$(TOP),6_pdn,top_pdn.tcl,$(TOP)/5_taps.odb))
$(eval $(call openroad_stage,$(TOP),7_place,place.tcl,$(TOP)/6_pdn.odb))
$(eval $(call openroad_stage,$(TOP),8_resize,resize.tcl,$(TOP)/7_place.odb))
$(eval $(call openroad_stage,$(TOP),9_report,report.tcl,$(TOP)/8_resize.odb,$(TOP)/reports/placed.rpt))
$(TOP)/7_place.stamp: flow/tcl/scan_stitch.tcl
$(TOP)/8_resize.stamp: flow/tcl/clock_cells.tcl

# clock tree, routing and fill, with each bank's view at the corner that the session loads
$(TOP)/%: export HSF_ROUTING_TOP = M7
$(TOP)/%: export HSF_HOLD_MARGIN = 10
$(TOP)/%: export HSF_LAYER_ADJUSTMENT = 0.25
TOP_LATE := 10_cts 10_balance 11_grt 12_route 12_extract 13_eco 13_extract 13_eco2 13_extract2 13_eco3 13_eco4 13_extract4 13_eco5 13_extract5 13_eco6 13_extract6 13_eco7 14_fill

# The top's own settings go on its stage targets alone, since make passes a pattern's settings on to the bank
# targets that it builds for the top, and every bank stage would then run again with them.
TOP_TARGETS := $(foreach stage,2_floorplan 3_scan 4_pins 5_taps 6_pdn 7_place 8_resize 9_report $(TOP_LATE) route_report_SS route_report_FF,$(TOP)/$(stage).stamp $(TOP)/$(stage).odb) \
  $(TOP)/reports/placed.rpt $(TOP)/reports/routed_SS.rpt $(TOP)/reports/routed_FF.rpt $(TOP)/12_route.spef $(TOP)/13_eco.spef \
  $(TOP)/13_eco2.spef $(TOP)/13_eco4.spef $(TOP)/13_eco5.spef $(TOP)/13_eco6.spef
# Unbuffered wire at most 60 um: at 100 um the top's routed setup was -131.7 ps (-30.7 ns) on top-route-4, and at 60
# (top-route-5, a probe on the same netlist) -105.1 ps (-15.6 ns).
$(foreach target,$(TOP_TARGETS),$(eval $(target): private export HSF_MAX_WIRE_UM = 60))
$(foreach target,$(TOP_TARGETS),$(eval $(target): private export HSF_SKIP_PIN_ACCESS = 1))
$(foreach target,$(TOP_TARGETS),$(eval $(target): private export HSF_GATES_AT_PINS = hsf_bank))
# A second slew repair at the end of global routing, and a setup repair after it that removes no buffer.
$(foreach target,$(TOP_TARGETS),$(eval $(target): private export HSF_SLEW_AGAIN = 1))
$(foreach stage,$(TOP_LATE),$(eval $(TOP)/$(stage).stamp $(TOP)/$(stage).odb: private export HSF_CORNERS = SS FF))
$(foreach stage,$(TOP_LATE),$(eval $(TOP)/$(stage).stamp: $(BANK_VIEWS)/hsf_bank_FF.lib))
$(TOP)/10_cts.stamp $(TOP)/10_cts.odb: private export HSF_CLOCK_BALANCE = 1
$(foreach stage,10_cts 10_balance,$(eval $(TOP)/$(stage).stamp $(TOP)/$(stage).odb: private export HSF_BANK_INSERTION = $(BANK_VIEWS)/hsf_bank_SS_insertion.txt))
$(foreach stage,10_cts 10_balance,$(eval $(TOP)/$(stage).stamp: flow/tcl/top_clock_balance.tcl $(BANK_VIEWS)/hsf_bank_SS_insertion.txt))
$(foreach stage,$(filter-out 10_cts,$(TOP_LATE)),$(eval $(TOP)/$(stage).stamp $(TOP)/$(stage).odb: private export HSF_CLOCKS_BUILT = 1))
$(eval $(call openroad_stage,$(TOP),10_cts,cts.tcl,$(TOP)/8_resize.odb))
$(eval $(call openroad_stage,$(TOP),10_balance,balance_route.tcl,$(TOP)/10_cts.odb))
$(eval $(call openroad_stage,$(TOP),11_grt,global_route.tcl,$(TOP)/10_balance.odb))
$(TOP)/10_cts.stamp $(TOP)/11_grt.stamp: flow/tcl/clock_cells.tcl
$(eval $(call openroad_stage,$(TOP),12_route,detail_route.tcl,$(TOP)/11_grt.odb))
$(eval $(call openroad_stage,$(TOP),12_extract,extract.tcl,$(TOP)/12_route.odb,$(TOP)/12_route.spef))
$(eval $(call openroad_retry_stage,$(TOP),13_eco,eco.tcl,$(TOP)/12_route.odb))
$(TOP)/13_eco.stamp: $(TOP)/12_route.spef
$(TOP)/13_eco.stamp $(TOP)/13_eco.odb: private export HSF_SPEF = $(TOP)/12_route.spef
$(eval $(call openroad_stage,$(TOP),13_extract,extract.tcl,$(TOP)/13_eco.odb,$(TOP)/13_eco.spef))
$(eval $(call openroad_retry_stage,$(TOP),13_eco2,eco.tcl,$(TOP)/13_eco.odb))
$(TOP)/13_eco2.stamp: $(TOP)/13_eco.spef
$(foreach stage,10_balance 13_eco 13_eco2,$(eval $(TOP)/$(stage).stamp: flow/tcl/clock_skew.tcl))
$(TOP)/13_eco2.stamp $(TOP)/13_eco2.odb: private export HSF_SPEF = $(TOP)/13_eco.spef
$(TOP)/13_eco2.stamp $(TOP)/13_eco2.odb: private export HSF_ECO_ROUND = 2
$(TOP)/13_eco2.stamp $(TOP)/13_eco2.odb: private export HSF_THIN_HOLD = 1
$(TOP)/13_eco2.stamp: flow/tcl/hold_thin.tcl
# A third round with repeaters on the wires into pins at over 150 ps of slew on paths within 30 ps of a setup miss,
# or within 100 ps where the pin is a bank's input, since the bank's view charges a fixed setup time at any slew. It
# is a probe outside the chain (top-eco-wires): its router put the split wires on M2 to M4 where the long ones had run
# on M6 and M7, and the top's worst setup went from -12.9 to -25.0 ps at routing (top-eco-12).
$(eval $(call openroad_stage,$(TOP),13_extract2,extract.tcl,$(TOP)/13_eco2.odb,$(TOP)/13_eco2.spef))
$(eval $(call openroad_retry_stage,$(TOP),13_eco3,eco_wires.tcl,$(TOP)/13_eco2.odb))
$(TOP)/13_eco3.stamp: $(TOP)/13_eco2.spef flow/tcl/eco.tcl flow/tcl/wire_buffers.tcl flow/tcl/clock_skew.tcl flow/tcl/hold_thin.tcl
$(TOP)/13_eco3.stamp $(TOP)/13_eco3.odb: private export HSF_SPEF = $(TOP)/13_eco2.spef
$(TOP)/13_eco3.stamp $(TOP)/13_eco3.odb: private export HSF_ECO_ROUND = 3
$(TOP)/13_eco3.stamp $(TOP)/13_eco3.odb: private export HSF_THIN_HOLD = 1
$(TOP)/13_eco3.stamp $(TOP)/13_eco3.odb: private export HSF_WIRE_SLACK_PS = 30
$(TOP)/13_eco3.stamp $(TOP)/13_eco3.odb: private export HSF_WIRE_MACRO_SLACK_PS = 100
$(TOP)/13_eco3.stamp $(TOP)/13_eco3.odb: private export HSF_WIRE_SLEW_PS = 150
$(TOP)/13_eco3.stamp $(TOP)/13_eco3.odb: private export HSF_WIRE_MIN_UM = 20
$(TOP)/13_eco3.stamp $(TOP)/13_eco3.odb: private export HSF_WIRE_SPACING_UM = 120
$(TOP)/13_eco3.stamp $(TOP)/13_eco3.odb: private export HSF_WIRE_BUFFER = BUFx12f_ASAP7_75t_L
# The last round of fixes at the endpoints that the repairer leaves, as in the bank, at all three corners.
$(eval $(call openroad_retry_stage,$(TOP),13_eco4,eco_fix.tcl,$(TOP)/13_eco2.odb))
$(TOP)/13_eco4.stamp: $(TOP)/13_eco2.spef $(BANK_VIEWS)/hsf_bank_TT.lib
$(TOP)/13_eco4.stamp $(TOP)/13_eco4.odb: private export HSF_SPEF = $(TOP)/13_eco2.spef
$(eval $(call fix_round,$(TOP),13_eco4,4))
# Then a round that lays the setup-critical paths straight along their shortest routes, and a last fix round on its
# extraction. On the top of top-signoff-13 the paths that missed setup ran from bank 0 to bank 3 over 615 to 717 um of
# cell-to-cell distance where the route through the band is about 530, and no swap of size or threshold mended them.
$(eval $(call openroad_stage,$(TOP),13_extract4,extract.tcl,$(TOP)/13_eco4.odb,$(TOP)/13_eco4.spef))
$(eval $(call openroad_retry_stage,$(TOP),13_eco5,eco_straighten.tcl,$(TOP)/13_eco4.odb))
$(TOP)/13_eco5.stamp: $(TOP)/13_eco4.spef $(BANK_VIEWS)/hsf_bank_TT.lib flow/tcl/eco.tcl flow/tcl/straighten.tcl flow/tcl/clock_skew.tcl flow/tcl/hold_thin.tcl
$(TOP)/13_eco5.stamp $(TOP)/13_eco5.odb: private export HSF_SPEF = $(TOP)/13_eco4.spef
$(TOP)/13_eco5.stamp $(TOP)/13_eco5.odb: private export HSF_ECO_ROUND = 5
$(TOP)/13_eco5.stamp $(TOP)/13_eco5.odb: private export HSF_CORNERS = SS TT FF
$(TOP)/13_eco5.stamp $(TOP)/13_eco5.odb: private export HSF_STRAIGHTEN_SLACK_PS = 3
$(TOP)/13_eco5.stamp $(TOP)/13_eco5.odb: private export HSF_STRAIGHTEN_GAIN_UM = 10
$(TOP)/13_eco5.stamp $(TOP)/13_eco5.odb: private export HSF_STRAIGHTEN_SIDE_SLACK_PS = 40
$(TOP)/13_eco5.stamp $(TOP)/13_eco5.odb: private export HSF_STRAIGHTEN_SIDE_UM = 40
$(TOP)/13_eco5.stamp $(TOP)/13_eco5.odb: private export HSF_STRAIGHTEN_SPACING_UM = 60
$(eval $(call openroad_stage,$(TOP),13_extract5,extract.tcl,$(TOP)/13_eco5.odb,$(TOP)/13_eco5.spef))
$(eval $(call openroad_retry_stage,$(TOP),13_eco6,eco_fix.tcl,$(TOP)/13_eco5.odb))
$(TOP)/13_eco6.stamp: $(TOP)/13_eco5.spef $(BANK_VIEWS)/hsf_bank_TT.lib
$(TOP)/13_eco6.stamp $(TOP)/13_eco6.odb: private export HSF_SPEF = $(TOP)/13_eco5.spef
$(eval $(call fix_round,$(TOP),13_eco6,6))
# The fix round's changed nets, routed again, left two hold checks at FF up to 1.8 ps short on top-route-9's
# straightened top (a setup swap's faster register ahead of a scan input): one more fix round on that route.
$(eval $(call openroad_stage,$(TOP),13_extract6,extract.tcl,$(TOP)/13_eco6.odb,$(TOP)/13_eco6.spef))
$(eval $(call openroad_retry_stage,$(TOP),13_eco7,eco_fix.tcl,$(TOP)/13_eco6.odb))
$(TOP)/13_eco7.stamp: $(TOP)/13_eco6.spef $(BANK_VIEWS)/hsf_bank_TT.lib
$(TOP)/13_eco7.stamp $(TOP)/13_eco7.odb: private export HSF_SPEF = $(TOP)/13_eco6.spef
$(eval $(call fix_round,$(TOP),13_eco7,7))
$(foreach stage,13_eco 13_eco2 13_eco3 13_eco4 13_eco5 13_eco6 13_eco7,$(eval $(TOP)/$(stage).stamp: flow/tcl/clock_early.tcl))
$(eval $(call openroad_stage,$(TOP),14_fill,fill.tcl,$(TOP)/13_eco7.odb))
$(foreach corner,SS FF,$(eval $(call openroad_stage,$(TOP),route_report_$(corner),report.tcl,$(TOP)/14_fill.odb,$(TOP)/reports/routed_$(corner).rpt)))
$(foreach corner,SS FF,$(eval $(TOP)/route_report_$(corner).stamp $(TOP)/reports/routed_$(corner).rpt: private export HSF_CORNER = $(corner)))
$(foreach corner,SS FF,$(eval $(TOP)/route_report_$(corner).stamp $(TOP)/reports/routed_$(corner).rpt: private export HSF_CLOCKS_BUILT = 1))
$(foreach corner,SS FF,$(eval $(TOP)/route_report_$(corner).stamp $(TOP)/reports/routed_$(corner).rpt: private export HSF_SDC = flow/sdc/hsf_top_func.sdc flow/sdc/hsf_top.sdc flow/sdc/hsf_top_scan.sdc))
$(eval $(call klayout_gds,$(TOP),hsf_top,$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(BANK_VIEWS)/hsf_bank.lef,$(STDCELL_GDS) $(BANK)/hsf_bank.gds))

# bump feed points for sign-off, from the bump map and the grid
$(TOP)/power_sources.toml: $(TOP)/6_pdn.odb scripts/power_sources.tcl
	SOURCES_ODB=$< SOURCES_TOML=$@ $(OPENROAD) -no_init -exit scripts/power_sources.tcl > $(TOP)/logs/power_sources.log 2>&1 \
	  || (tail -5 $(TOP)/logs/power_sources.log; exit 1)

top-synth: $(TOP)/1_synth.v
top-place: $(TOP)/reports/placed.rpt
top-eco: $(TOP)/13_eco7.odb
top-eco-wires: $(TOP)/13_eco3.odb

top-route: $(TOP)/14_fill.odb $(TOP)/reports/routed_SS.rpt $(TOP)/reports/routed_FF.rpt
top-gds: $(TOP)/hsf_top.gds $(TOP)/power_sources.toml

# constraints and taps: the bank on its placed database, the top on its netlist
early: bank-place top-synth
	$(SIGNOFF) run signoff/hsf_bank.toml --early $(BANK)/8_resize.odb
	$(SIGNOFF) run signoff/hsf_top.toml --early $(TOP)/1_synth.v

# floorplan and scan targets on the placed databases
floorplan-check: bank-place
	CHECK_LEVEL=hsf_bank CHECK_ODB=$(BANK)/8_resize.odb CHECK_DENSITY=0.62 CHECK_ROUTING_TOP=$(BANK_ROUTING_TOP) \
	  CHECK_CHAINS=4 CHECK_SYNC_FIRST='*.meta*' $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

floorplan-check-top: top-place
	CHECK_LEVEL=hsf_top CHECK_ODB=$(TOP)/8_resize.odb CHECK_DENSITY=0.60 CHECK_ROUTING_TOP=$(TOP_ROUTING_TOP) \
	  CHECK_CHAINS=4 CHECK_SYNC_FIRST='*.meta*' $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
