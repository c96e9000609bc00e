# Usage: tclsh flow/count_cells.tcl NETLIST
# Counts the cells of a flat netlist by unit, from the instance names.
lassign $argv netlist
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# CELL AREAS
set handle [open $liberty]
set cell ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} continue
  if {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> value]} {
    set area($cell) $value
    set cell ""
  }
}
close $handle

# UNITS
# A lane's cells go to its datapath, its BIST engine or its control; other
# cells go to the top-level instance that holds them.
proc unit_of {name} {
  if {[regexp {^gen_lane\[(\d+)\]\.u_lane/(u_datapath|u_bist)/} $name -> lane part]} {
    return "lane $part"
  }
  if {[regexp {^gen_lane\[(\d+)\]\.u_lane/} $name]} {
    return "lane control"
  }
  if {[regexp {^(u_\w+)/} $name -> top]} {
    return $top
  }
  return top
}

set handle [open $netlist]
set text [read $handle]
close $handle
set units {}
foreach {-> master name} [regexp -all -inline -line {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(} $text] {
  set name [string trimleft $name \\]
  set unit [unit_of $name]
  dict incr units $unit
  dict incr cells $unit,all
  if {[string match sg13g2_buf_* $master]} {
    dict incr cells $unit,buffers
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr cells $unit,ties
  } elseif {[string match RM_IHPSG13_* $master]} {
    dict incr cells $unit,macros
  } else {
    dict incr cells $unit,logic
    if {[regexp {^sg13g2_s?df} $master]} {
      dict incr cells $unit,flops
    }
  }
  if {[info exists area($master)]} {
    dict set cells $unit,area [expr {[dict exists $cells $unit,area] ? [dict get $cells $unit,area] + $area($master) : $area($master)}]
  }
}

# REPORT
set columns {all buffers ties macros logic flops}
puts [format "%-20s %8s %8s %6s %6s %8s %7s %10s %9s" unit cells buffers ties macros "no bufs" flops "cell um2" "a lane"]
set total [dict create]
foreach unit [lsort [dict keys $units]] {
  set row {}
  foreach column [concat $columns area] {
    set value [expr {[dict exists $cells $unit,$column] ? [dict get $cells $unit,$column] : 0}]
    dict set row $column $value
    dict set total $column [expr {[dict exists $total $column] ? [dict get $total $column] + $value : $value}]
  }
  set lanes [expr {[string match "lane *" $unit] ? 6 : 1}]
  puts [format "%-20s %8d %8d %6d %6d %8d %7d %10.0f %9s" $unit \
    [dict get $row all] [dict get $row buffers] [dict get $row ties] [dict get $row macros] \
    [expr {[dict get $row all] - [dict get $row buffers]}] [dict get $row flops] [dict get $row area] \
    [expr {$lanes > 1 ? [expr {[dict get $row all] / $lanes}] : ""}]]
}
puts [format "%-20s %8d %8d %6d %6d %8d %7d %10.0f" total \
  [dict get $total all] [dict get $total buffers] [dict get $total ties] [dict get $total macros] \
  [expr {[dict get $total all] - [dict get $total buffers]}] [dict get $total flops] [dict get $total area]]
