# CELL AND MACRO AREA
# Flops are counted at the area of their scan twins, which the next step swaps
# in, so that the outline holds 62% once scan is in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The outline was fixed at RTL freeze from the cell area measured then, with
# scan twins, so that later netlists keep the same die, pins and taps. The
# core takes that area and the macros at 62%. The die is 1.3 times as wide
# as tall with a 30.24 um margin (63 sites and 8 rows), and the core height
# is a whole number of rows for each of the six lane slices.
set frozen_cell_area 1868469.0
set utilization 0.62
set aspect 1.3
set margin 30.24
set site_width 0.48
set row_height 3.78
set lanes 6

set core_target [expr {($frozen_cell_area + $macro_area) / $utilization}]
set b [expr {2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set slice_rows [expr {int(round(($die_height - 2.0 * $margin) / $lanes / $row_height))}]
set slice_height [expr {$slice_rows * $row_height}]
set core_height [expr {$lanes * $slice_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {round($aspect * $die_height / $site_width) * $site_width}]
set core_width [expr {$die_width - 2.0 * $margin}]
set core_x0 $margin
set core_y0 $margin

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, slice %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height $slice_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# TRACKS
# Vertical tracks on the site pitch and horizontal ones at a ninth of a row, so
# that cell pins fall on tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# MACROS
# Three columns, each stacked by lane. West: reference memory at the south
# edge of its slice facing north, loop state A at the north edge facing south.
# Middle: loop state B. East: result memory. Lanes 0, 2 and 4 put state B and
# the result memory at the slice's north edge and lanes 1, 3 and 5 at the
# south edge, so macros of adjacent lanes stand back to back.
set back_gap 10.0
set halo 20.0
set column_gap [expr {$core_width - 784.48 - 702.83 - 685.49}]
set west_x $core_x0
set middle_x [expr {$west_x + 784.48 + 0.4 * $column_gap}]
set east_x [expr {$middle_x + 702.83 + 0.4 * $column_gap}]

proc snap {value grid} { expr {round($value / $grid) * $grid} }

proc place_lane_macro {name x y orientation} {
  place_macro -macro_name $name -location [list [snap $x 0.48] [snap $y 0.005]] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
}

set macros [get_cells {gen_lane[*].u_lane/u_*_ram/u_macro}]
foreach cell $macros {
  set name [get_full_name $cell]
  if {![regexp {^gen_lane\[(\d+)\]\.u_lane/u_(\w+)_ram/u_macro$} $name -> lane role]} {
    error "macro $name belongs to no lane"
  }
  set height [expr {[[[[ord::get_db_block] findInst $name] getMaster] getHeight] / double($dbu)}]
  set south [expr {$core_y0 + $lane * $slice_height + $back_gap / 2}]
  set north [expr {$core_y0 + ($lane + 1) * $slice_height - $back_gap / 2 - $height}]
  set even [expr {$lane % 2 == 0}]
  switch $role {
    ref     { place_lane_macro $name $west_x $south MX }
    state_a { place_lane_macro $name $west_x $north R0 }
    state_b { place_lane_macro $name $middle_x [expr {$even ? $north : $south}] [expr {$even ? "R0" : "MX"}] }
    result  { place_lane_macro $name $east_x [expr {$even ? $north : $south}] [expr {$even ? "R0" : "MX"}] }
  }
}

# KEEP-OUTS
# Rows are cut 20 um around each macro, which keeps cells off its pin edge and
# sides and out of the gap between macros that stand back to back.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10.0

# PINS
# Ports stand in rows along their edge, a bus in bit order from south to north
# or from west to east.
set pin_pitch 2.94
set west_layer Metal3
set north_layer Metal2

proc place_pin_row {ports edge start layer} {
  global pin_pitch die_width die_height
  set at [snap $start 0.42]
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 $at] }
      east  { set location [list $die_width $at] }
      north { set location [list $at $die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $pin_pitch}]
  }
}

proc bits {bus first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names [get_full_name [get_ports "$bus\[$bit\]"]]
  }
  return $names
}

proc ordered_ports {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

# Channelizer inputs enter lane k's slice from the west, in the channel
# between its reference and state A memories.
set west_channel_middle [expr {118.78 + $back_gap / 2 + ($slice_height - 118.78 - 136.97 - $back_gap) / 2}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set ports [concat [bits ch_valid $lane 1] [bits ch_frame_start $lane 1] \
    [bits ch_channel [expr {8 * $lane}] 8] [bits ch_sample [expr {16 * $lane}] 16]]
  set middle [expr {$core_y0 + $lane * $slice_height + $west_channel_middle}]
  place_pin_row $ports west [expr {$middle - $pin_pitch * [llength $ports] / 2}] $west_layer
}

# Corrections leave lane k's slice to the east, at the middle of the slice.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set ports [concat [bits tc_valid $lane 1] [bits tc_channel [expr {8 * $lane}] 8] \
    [bits tc_phase [expr {16 * $lane}] 16]]
  set middle [expr {$core_y0 + ($lane + 0.5) * $slice_height}]
  place_pin_row $ports east [expr {$middle - $pin_pitch * [llength $ports] / 2}] $west_layer
}

# The framer port stands on the east edge at the die's middle, between the
# correction pins of lanes 2 and 3.
set ports [concat [ordered_ports {fr_valid fr_ready fr_last}] [ordered_ports fr_lane*] \
  [ordered_ports fr_channel*] [ordered_ports fr_data*]]
place_pin_row $ports east [expr {$die_height / 2 - $pin_pitch * [llength $ports] / 2}] $west_layer

# North edge, west to east: scan and test, TAP, clocks and resets in the
# middle, then the AXI4-Lite port beside the register block.
set ports [concat [ordered_ports {test_mode scan_en}] [ordered_ports scan_in*] [ordered_ports scan_out*]]
place_pin_row $ports north [expr {0.25 * $die_width}] $north_layer
set ports [ordered_ports {jtag_tck jtag_trst_n jtag_tms jtag_tdi jtag_tdo}]
place_pin_row $ports north [expr {0.40 * $die_width}] $north_layer
set ports [ordered_ports {clk_fr rst_fr_n clk_core rst_core_n axi_aclk}]
place_pin_row $ports north [expr {0.50 * $die_width - 2 * $pin_pitch}] $north_layer
set ports [concat [ordered_ports {axi_aw*}] [ordered_ports {axi_w*}] [ordered_ports {axi_b*}] \
  [ordered_ports {axi_ar*}] [ordered_ports {axi_r*}]]
place_pin_row $ports north [expr {0.55 * $die_width}] $north_layer
