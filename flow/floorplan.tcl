# Floorplan: outline, macros, pins, taps, scan flops

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/spares.tcl

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap [[ord::get_db] findMaster $tap_master]
set tap_master_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
# One tap every tap distance on each row, and an end cap at both ends
set taps [expr {($core_area / $row_height / sqrt($core_area * $core_aspect)) * (sqrt($core_area * $core_aspect) / $tap_distance + 2)}]
set core_area [expr {($cell_area + $macro_area + $taps * $tap_master_area) / $core_utilization}]
set core_width [expr {ceil(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $core_aspect / $row_height) * $row_height}]
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Macros by query
proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# Macro rows go on the M4 track grid, so that the pins along the 42 um edge meet tracks.
proc on_pin_grid {y} {
  expr {floor($y / 0.048 + 1e-6) * 0.048}
}

# A quad is two columns of two macros facing a channel. The left column is mirrored, so
# both columns have their pins on the channel side; the four stand flush with the core top.
# The lower macro of a column sits stack_gap below the upper one: stacked flush, the upper
# macro's lowest pin could only be reached within spacing of the lower one's obstruction.
proc place_quad {names left top channel} {
  global stack_gap
  lassign [macro_size [lindex $names 0]] width height
  set right [expr {$left + $width + $channel}]
  set columns [list [list $left MY] [list $right R0]]
  foreach name $names index {0 1 2 3} {
    lassign [lindex $columns [expr {$index / 2}]] x orientation
    set y [on_pin_grid [expr {$top - $height * (1 + $index % 2) - $stack_gap * ($index % 2)}]]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }
}

set ways [macros_matching $way_pattern]
set banks [macros_matching $store_pattern]
set heads [macros_matching $heads_pattern]
if {[llength $ways] != 8 || [llength $banks] != 4 || [llength $heads] != 2} {
  error "floorplan: expected 8 ways, 4 store banks and 2 list macros, found [llength $ways], [llength $banks] and [llength $heads]"
}
lassign [macro_size [lindex $ways 0]] way_width way_height
set quad_width [expr {2 * $way_width + $quad_channel}]
set centre_left [expr {round(($core_left + $core_right - $quad_width) / 2 / $site_width) * $site_width}]

# Scoreboard ways 0 to 3 at the west edge, 4 to 7 in the centre, store banks at the east edge
place_quad [lrange $ways 0 3] $core_left $core_top $quad_channel
place_quad [lrange $ways 4 7] $centre_left $core_top $quad_channel
place_quad $banks [expr {$core_right - $quad_width}] $core_top $quad_channel

# The list macros hang under the centre quad's columns, beside the tagger below it, with
# their pins towards the mouth of the channel and their outer edges in line with the quad.
set quad_bottom [lindex [macro_box [lindex $ways 5]] 1]
lassign [macro_size [lindex $heads 0]] heads_width heads_height
set heads_y [expr {$quad_bottom - $heads_height}]
place_macro -macro_name [lindex $heads 0] -location [list $centre_left $heads_y] -orientation MY -exact
place_macro -macro_name [lindex $heads 1] -location [list [expr {$centre_left + $quad_width - $heads_width}] $heads_y] \
  -orientation R0 -exact

# Every macro lies in the core, apart from the others, in R0 or MY.
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "floorplan: [$inst getName] is placed [$inst getOrient], not R0 or MY"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# Blockages
# A gap between quads that is too narrow for useful rows is kept free of cells.
set gaps [list [lindex [macro_box [lindex $ways 2]] 2] [lindex [macro_box [lindex $ways 4]] 0] \
  [lindex [macro_box [lindex $ways 6]] 2] [lindex [macro_box [lindex $banks 0]] 0]]
foreach {x1 x2} $gaps {
  if {$x2 - $x1 < $min_gap_width} {
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($quad_bottom * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($core_top * $dbu)}]
  }
}

# Pins by interface and edge
# West and east pins stay below the quads, whose macros block M4 at the core edge.
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set pin_top [expr {[lindex [macro_box [lindex $ways 1]] 1] - $macro_halo}]
set pin_bottom $pin_corner_keepout
set command_split [expr {$pin_bottom + ($pin_top - $pin_bottom) * 0.25}]
set_io_pin_constraint -pin_names [port_names {cpl_*}] -region left:$pin_bottom-$command_split
set_io_pin_constraint -pin_names [port_names {cmd_*}] -region left:$command_split-$pin_top
set_io_pin_constraint -pin_names [port_names $south_ports] -region bottom:*
set east_top [expr {[lindex [macro_box [lindex $banks 1]] 1] - $macro_halo}]
set_io_pin_constraint -pin_names [port_names $east_ports] -region right:$pin_bottom-$east_top
set_io_pin_constraint -pin_names [port_names $north_ports] -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_corner_keepout

# Taps and row halos
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Spare cells
# Fixed before placement, so that the placer fills around them; the spare flops are scan
# flops already and join the chains when they are stitched.
set spare_file [open $build_dir/spare_groups.txt w]
puts $spare_file "group x_um y_um cells rclk_flops"
puts $spare_file [join [place_spare_groups] "\n"]
close $spare_file

# Scan flops
swap_scan_flops

report_design_area
save_stage floorplan
