# PATHS
set layout_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set view_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $view_dir

# ROUTED BLOCK
read_db $layout_dir/final.odb
set block [ord::get_db_block]

proc display_name {name} {
  string map {\\ ""} $name
}

proc is_state {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}
}

# Registers and macros whose outputs reach the pin through logic alone.
proc fanin_states {iterm} {
  set found {}
  set seen {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[is_state $inst]} {
        dict set found $inst 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  dict keys $found
}

# FAIL MAP REGISTERS
set fail_map {}
foreach inst [$block getInsts] {
  if {[regexp {^u_mbist/fail_map\[(\d+)\]} [display_name [$inst getName]] -> bit]} {
    dict set fail_map $bit $inst
  }
}
set bits [dict size $fail_map]
if {!$bits || [lsort -integer [dict keys $fail_map]] ne [lsearch -all [lrepeat $bits x] x]} {
  error "fail map registers u_mbist/fail_map\[*\] missing or not numbered from 0"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# MACRO OF EACH BIT
# The search walks back from each fail map register, one register stage at
# a time, through the D pins alone, since the scan pins link every register
# to its chain neighbour. The first stage that reaches a macro output must
# reach exactly one macro. The registers on the way to it are kept.
set depth_limit 6
set owner {}
dict for {bit register} $fail_map {
  set level [list $register]
  set seen [dict create $register 0]
  set fanin {}
  set found {}
  for {set depth 1} {$depth <= $depth_limit && ![llength $found]} {incr depth} {
    set next {}
    foreach inst $level {
      set pin [$inst findITerm D]
      if {$pin eq "NULL"} {
        continue
      }
      dict set fanin $inst [fanin_states $pin]
      foreach state [dict get $fanin $inst] {
        if {[[$state getMaster] isBlock]} {
          if {$state ni $found} {
            lappend found $state
          }
        } elseif {![dict exists $seen $state]} {
          dict set seen $state $depth
          lappend next $state
        }
      }
    }
    set level $next
  }
  if {[llength $found] != 1} {
    error "fail map bit $bit reaches [llength $found] macros within $depth_limit register stages"
  }
  set macro [lindex $found 0]
  if {[dict exists $owner $macro]} {
    error "macro [display_name [$macro getName]] owns fail map bits [dict get $owner $macro 0] and $bit"
  }

  # Registers of each stage between the macro and the fail map register.
  set stages {}
  set targets [list $macro]
  for {set stage [expr {$depth - 2}]} {$stage >= 1} {incr stage -1} {
    set members {}
    dict for {inst states} $fanin {
      if {[dict get $seen $inst] == $stage} {
        foreach target $targets {
          if {$target in $states} {
            lappend members $inst
            break
          }
        }
      }
    }
    set stages [linsert $stages 0 $members]
    set targets $members
  }
  dict set owner $macro [list $bit $stages]
}

foreach macro $macros {
  if {![dict exists $owner $macro]} {
    error "macro [display_name [$macro getName]] owns no fail map bit"
  }
}

# MAP
# One line a bit: bit, macro, cell, fail map register, then the registers of
# each stage towards the macro, separated by tabs and within a stage by
# spaces.
set map [open $view_dir/bist_map.txt w]
puts $map "# fail map of the memory BIST, traced by flow/bist_view.tcl"
foreach macro [lsort -command {apply {{first second} {
  expr {[lindex [dict get $::owner $first] 0] - [lindex [dict get $::owner $second] 0]}
}}} [dict keys $owner]] {
  lassign [dict get $owner $macro] bit stages
  set fields [list $bit [display_name [$macro getName]] [[$macro getMaster] getName] \
    [display_name [[dict get $fail_map $bit] getName]]]
  foreach members $stages {
    lappend fields [join [lmap inst $members { display_name [$inst getName] }] " "]
  }
  puts $map [join $fields \t]
}
close $map

puts "bist view: [dict size $owner] macros, each with one fail map bit"
