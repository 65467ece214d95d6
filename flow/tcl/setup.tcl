# Hornbeam-SF session setup

set_thread_count $::env(HSF_THREADS)

# libraries at one corner, the slow one unless a stage names another, or at the corners that a repair stage names
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
set corner [expr {[info exists ::env(HSF_CORNER)] ? $::env(HSF_CORNER) : "SS"}]
set corners [expr {[info exists ::env(HSF_CORNERS)] ? $::env(HSF_CORNERS) : [list $corner]}]
set corner_flag {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach lib_corner $corners {
  if {[llength $corners] > 1} {
    set corner_flag [list -corner $lib_corner]
  }
  foreach flavour {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_${lib_corner}_nldm_2\[12\]*.lib*]] {
      read_liberty {*}$corner_flag $lib
    }
  }

  # A hardened block's view is written for each corner, the SRAMs have one typical view.
  foreach lib $::env(HSF_LIBS) {
    read_liberty {*}$corner_flag [string map [list _SS.lib _${lib_corner}.lib] $lib]
  }
}

# design: a synthesised netlist with its views, or a database of an earlier stage
if {[file extension $::env(HSF_IN)] eq ".v"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef $::env(HSF_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(HSF_IN)
  link_design $::env(HSF_DESIGN)
} else {
  read_db $::env(HSF_IN)
}
source $platform_dir/setRC.tcl

# Estimate signal wires at M2 and M3, where most nets run, since the platform's average is below both.
set_wire_rc -signal -layers {M2 M3}

# Extract a routed database and annotate the timer from the SPEF, since extraction alone leaves the timer's wires empty.
# The technology LEF gives the cuts no resistance, so take the platform's figures for them.
# The kit has one set of extraction rules, so a session with several corners reads the same SPEF for each.
proc read_extracted_parasitics {spef {corners {}}} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# Keep RVT for the constraints' port drivers, and leave the cells that the platform bars for pin access.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_ASAP7_75t_R}]

# After the tree, the constraints take the port budgets from the propagated clocks.
if {[info exists ::env(HSF_CLOCKS_BUILT)]} {
  set ::clock_tree_built 1
}

# Read the constraints, and fail on any warning, such as a name that matches nothing.
proc read_constraints {} {
  foreach sdc $::env(HSF_SDC) {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} result]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
      error $result
    }
    # The register clock is generated on its own port, so once clocks propagate no path joins it to its master (STA-1062).
    regsub -all -line {^\[WARNING STA-1062\] generated clock clk_reg .*$} $messages {} messages
    if {[regexp {\[(WARNING|ERROR) } $messages]} {
      error "constraints: $sdc is not read cleanly"
    }
  }
}
if {[info exists ::env(HSF_SDC)]} {
  read_constraints
}

# Mark the clock multiplexers and gates dont_touch for repair, or free them for the tree builder.
proc hold_clock_cells {hold} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *clk*mux.u_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch $hold
    }
  }
}
