# LIBRARIES AND PATHS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set layout_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set view_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set task $::env(VIEWS_TASK)
file mkdir $view_dir

set_thread_count 8

# Corner of the cells, the SRAMs' Liberty at it, and the wire capacitance
# against the extraction rules' nominal. The SRAMs have no -40 C view, so
# their -55 C one stands in at the fast corner, as in the flow. The rules hold
# one nominal model, and sign-off times the slow corner with 12% more wire
# capacitance and the fast corner with 12% less, so each corner's SPEF carries
# that factor in its capacitance unit.
set corner_table {
  slow_1p08V_125C slow_1p08V_125C 1.12
  typ_1p20V_25C   typ_1p20V_25C   1.00
  fast_1p32V_m40C fast_1p32V_m55C 0.88
}

proc liberty_view {file} {
  foreach view [list $::platform/lib/$file $::kit/sg13g2_stdcell/lib/$file $::kit/sg13g2_sram/lib/$file] {
    if {[file exists $view]} {
      return $view
    }
  }
  error "no Liberty view $file"
}

# ROUTED BLOCK
read_db $layout_dir/final.odb
set block [ord::get_db_block]

set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}

# ABSTRACT
# Every routing layer that the block uses is closed over the whole die, so
# the chip routes across it on TopMetal2 alone and reaches the supply pins on
# the TopMetal1 straps from above.
if {$task eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/frd.lef
  exit
}

# PARASITICS
if {$task eq "parasitics"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set nominal $view_dir/frd_nominal.spef
  write_spef $nominal

  foreach {corner macro_corner capacitance} $corner_table {
    if {$corner ni $::env(VIEWS_CORNERS)} continue
    set source [open $nominal r]
    set target [open $view_dir/frd_$corner.spef w]
    while {[gets $source line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        if {$line ne "*C_UNIT 1 PF"} {
          error "unexpected capacitance unit: $line"
        }
        puts $target "*C_UNIT $capacitance PF"
        break
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
  }
  file delete $nominal
  exit
}

# TIMING AT ONE CORNER
# Only this corner's libraries are loaded, because with several the fast view
# takes the slow corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
set macro_corner [lindex $corner_table [expr {[lsearch -exact $corner_table $corner] + 1}]]
read_liberty [liberty_view sg13g2_stdcell_$corner.lib]
foreach master $macro_masters {
  read_liberty [liberty_view ${master}_$macro_corner.lib]
}
read_spef $view_dir/frd_$corner.spef

# The constraints are the func mode's without their driving cells, which
# would add a slow-corner buffer to every input arc.
set ::clock_tree_built 1
set grade_constraints [expr {[info exists ::env(VIEWS_GRADE_SDC)] ? $::env(VIEWS_GRADE_SDC) : "frd_func.sdc"}]
read_sdc $view_dir/constraints/$grade_constraints
set_propagated_clock [all_clocks]

if {$task eq "timing"} {
  write_timing_model -library_name frd_$corner -cell_name frd $view_dir/frd_$corner.lib
} elseif {$task eq "constraints"} {
  write_sdc -map_hpins $view_dir/$::env(VIEWS_SDC_NAME)
} else {
  error "unknown task $task"
}
