# DESIGN
foreach library $::env(VIEW_CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(VIEW_CHECK_NETLIST)
link_design $::env(VIEW_CHECK_TOP)
if {$::env(VIEW_CHECK_SPEF) ne ""} {
  read_spef $::env(VIEW_CHECK_SPEF)
}
read_sdc $::env(VIEW_CHECK_SDC)

# PORT GROUPS
# The worst setup and hold slack of the paths from a group's inputs and to
# its outputs. Clock ports are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set figures [open $::env(VIEW_CHECK_FIGURES) w]
foreach group $::env(VIEW_CHECK_GROUPS) {
  set inputs {}
  set outputs {}
  foreach port [get_ports -quiet ${group}_*] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  foreach {check side} {setup max hold min} {
    # A new search frees the paths of the one before, so each is read at once.
    set worst ""
    foreach {direction ports} [list -from $inputs -to $outputs] {
      if {![llength $ports]} {
        continue
      }
      foreach path [find_timing_paths $direction $ports -path_delay $side] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    if {$worst eq ""} {
      puts $figures "$group $check none"
    } else {
      puts $figures [format "%s %s %.4f %s %s" $group $check {*}$worst]
    }
  }
}
close $figures
