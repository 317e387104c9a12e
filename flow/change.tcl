# Metal-only change on spare cells: reconnect the spares, route the touched nets with every
# other net's wiring held, and write the routed database, DEF and netlist

source [file dirname [info script]]/backend.tcl
set start_seconds [clock seconds]
set change_file $::env(CHANGE_FILE)
set change_name $::env(CHANGE_NAME)
set start_db $::env(START_DB)

read_db $start_db
read_corner_libraries
set ::clock_tree_built 1
foreach sdc_file $::env(SDC) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
free_test_controls
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Router and wiring checks of the layout tool
source $::env(CHANGE_HOOKS)

proc fail {message} {
  error "change $::change_name: $message"
}

proc object_name {object} {
  expr {$object eq "NULL" || $object eq "" ? "" : [$object getName]}
}

# Names as the change file writes them, with or without the escapes of bus brackets
proc find_inst {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL" && $inst ne ""} {
      return $inst
    }
  }
  return ""
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_flop {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The inputs that a change may connect: every input of a gate, and only D of a flop, whose
# clock, scan input and scan enable stay on the base's tree and chain
proc data_pins {inst} {
  if {![is_flop $inst]} {
    return [signal_pins $inst INPUT]
  }
  return [list [$inst findITerm D]]
}

# A spare's group and its tie net, from the name
proc tie_net_of {spare_name} {
  global block
  if {![regexp {^(spare_x\d+_y\d+)_} $spare_name -> group]} {
    fail "$spare_name carries no group position in its name"
  }
  set net [$block findNet ${group}_lo]
  if {$net eq "NULL" || $net eq ""} {
    fail "no tie net ${group}_lo for $spare_name"
  }
  return $net
}

# Free means the output is open and every input is on the group's tie net.
proc check_spare {name where {flops_allowed 0}} {
  set inst [find_inst $name]
  if {$inst eq ""} {
    fail "$where names $name, which is no cell of the design"
  }
  if {![string match spare_* [$inst getName]]} {
    fail "$where names [$inst getName], which is not a spare cell"
  }
  # A spare flop sits on its clock, scan enable and chain from the start, so an insert, which
  # takes single gates, cannot use it. Its output already drives the chain, and only its data
  # input shows whether it is taken.
  set flop [is_flop $inst]
  if {$flop && !$flops_allowed} {
    fail "$where names [$inst getName], a spare flop, which an insert cannot take"
  }
  set tie [tie_net_of [$inst getName]]
  if {!$flop} {
    foreach iterm [signal_pins $inst OUTPUT] {
      if {[object_name [$iterm getNet]] ne ""} {
        fail "$where names [$inst getName], which is taken (its [[$iterm getMTerm] getName] drives\
          [object_name [$iterm getNet]])"
      }
    }
  }
  foreach iterm [data_pins $inst] {
    set net [$iterm getNet]
    if {[object_name $net] ne [$tie getName]} {
      fail "$where names [$inst getName], which is taken (its [[$iterm getMTerm] getName] is on\
        [expr {[object_name $net] eq "" ? "no net" : [object_name $net]}])"
    }
  }
  return $inst
}

# Spares and the port buffers keep dont_touch, so the flag is cleared only for the connection
# itself and set again at once.
proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}

# Change file
# 'insert SPARE.. before INSTANCE/PIN', 'insert SPARE.. before port NAME', 'connect SPARE/PIN from
# SOURCE', 'drive port NAME from SPARE', 'tie SPARE/PIN' and 'bound NETS', one a line; a spare in
# an insert may name its input as SPARE/PIN.
set edits {}
set connects {}
set drives {}
set ties {}
set bound ""
set file [open $change_file]
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  set where "[file tail $change_file]:$number"
  switch -- [lindex $words 0] {
    insert {
      set before [lsearch -exact $words before]
      if {$before < 2 || $before != [llength $words] - 2 && !($before == [llength $words] - 3 &&
          [lindex $words end-1] eq "port")} {
        fail "$where is not 'insert SPARE.. before INSTANCE/PIN' or 'insert SPARE.. before port NAME'"
      }
      set chain [lrange $words 1 [expr {$before - 1}]]
      set target [lrange $words [expr {$before + 1}] end]
      lappend edits [list $where $chain $target]
    }
    tie {
      if {[llength $words] != 2 || ![regexp {^(.+)/([^/]+)$} [lindex $words 1] -> spare pin]} {
        fail "$where is not 'tie SPARE/PIN'"
      }
      lappend ties [list $where $spare $pin]
    }
    connect {
      if {[llength $words] < 4 || [lindex $words 2] ne "from" || ![regexp {^(.+)/([^/]+)$} [lindex $words 1] -> spare pin]
          || !([llength $words] == 4 || ([llength $words] == 5 && [lindex $words 3] eq "net"))} {
        fail "$where is not 'connect SPARE/PIN from SOURCE' (SOURCE: net NAME, INSTANCE/PIN or SPARE)"
      }
      lappend connects [list $where $spare $pin [lrange $words 3 end]]
    }
    drive {
      if {[llength $words] != 5 || [lindex $words 1] ne "port" || [lindex $words 3] ne "from"} {
        fail "$where is not 'drive port NAME from SPARE'"
      }
      lappend drives [list $where [lindex $words 2] [lindex $words 4]]
    }
    bound {
      if {[llength $words] != 2 || ![string is integer -strict [lindex $words 1]]} {
        fail "$where is not 'bound NETS'"
      }
      set bound [lindex $words 1]
    }
    default {
      fail "$where: unknown line '[lindex $words 0]'"
    }
  }
}
close $file
if {![llength $edits] && ![llength $connects] && ![llength $drives]} {
  fail "$change_file holds no insert, connect or drive"
}
if {$bound eq ""} {
  fail "$change_file gives no bound on the nets rerouted"
}

# Cells, places and wiring before
proc cell_snapshot {} {
  global block
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $snapshot
}

# Length, shape count and box of each routed signal net, a quick guard ahead of the full DEF
# comparison
proc wire_snapshot {} {
  global block
  set snapshot [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    set box [$wire getBBox]
    dict set snapshot [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax]]
  }
  return $snapshot
}

proc wire_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" || $wire eq "" ? 0 : [$wire getLength]}
}

set cells_before [cell_snapshot]
set wires_before [wire_snapshot]

# Edits
# The global router follows the edits and the wires taken off within its incremental session.
global_route -start_incremental
set touched [dict create]
set spares_used {}
set endpoints {}
set used_flops {}
set tied_off {}
set tapped [dict create]
set length_before [dict create]
proc touch {net} {
  global touched length_before
  set name [$net getName]
  if {![dict exists $touched $name]} {
    dict set touched $name $net
    dict set length_before $name [wire_length $net]
  }
}

foreach edit $edits {
  lassign $edit where chain target

  # The pin that the chain will drive, and the net that will drive the chain
  if {[lindex $target 0] eq "port"} {
    set port [$block findBTerm [lindex $target 1]]
    if {$port eq "NULL" || $port eq ""} {
      fail "$where names port [lindex $target 1], which the design does not have"
    }
    if {[$port getIoType] ne "OUTPUT"} {
      fail "$where names [$port getName], which is not an output port"
    }
    set buffer ""
    foreach iterm [[$port getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [llength [signal_pins $buffer INPUT]] != 1} {
      fail "$where: port [$port getName] has no port buffer"
    }
    set load_pin [lindex [signal_pins $buffer INPUT] 0]
    lappend endpoints [list port [$port getName]]
  } else {
    if {[llength $target] != 1 || ![regexp {^(.+)/([^/]+)$} [lindex $target 0] -> inst_name pin_name]} {
      fail "$where: '[join $target]' is not INSTANCE/PIN"
    }
    set inst [find_inst $inst_name]
    if {$inst eq ""} {
      fail "$where names $inst_name, which is no cell of the design"
    }
    set clock_pins [lmap mterm [[$inst getMaster] getMTerms] {
      expr {[$mterm getSigType] eq "CLOCK" ? [$mterm getName] : [continue]}
    }]
    if {[string match spare_* [$inst getName]] || (![llength $clock_pins] && ![[$inst getMaster] isBlock])} {
      fail "$where names [$inst getName], which is not a register or macro of the design"
    }
    set load_pin [$inst findITerm $pin_name]
    if {$load_pin eq "NULL" || $load_pin eq "" || [[$load_pin getMTerm] getIoType] ne "INPUT"} {
      fail "$where: [$inst getName] has no input pin $pin_name"
    }
    if {$pin_name in $clock_pins || [[$load_pin getNet] getSigType] eq "CLOCK"} {
      fail "$where: $pin_name of [$inst getName] is on a clock net, which a change never touches"
    }
    lappend endpoints [list pin [$inst getName]/$pin_name]
  }
  set source_net [$load_pin getNet]
  if {[object_name $source_net] eq ""} {
    fail "$where: [[$load_pin getInst] getName]/[[$load_pin getMTerm] getName] is on no net"
  }
  touch $source_net

  # Spares in order, each fed by the net before it
  set feeding $source_net
  foreach element $chain {
    set input_name ""
    regexp {^(.+)/([^/]+)$} $element -> element input_name
    set spare [check_spare $element $where]
    set inputs [signal_pins $spare INPUT]
    set outputs [signal_pins $spare OUTPUT]
    if {[llength $outputs] != 1} {
      fail "$where: [$spare getName] has [llength $outputs] outputs, so it cannot stand in a chain"
    }
    if {$input_name eq ""} {
      if {[llength $inputs] != 1} {
        fail "$where: [$spare getName] has [llength $inputs] inputs; name the one that the chain takes"
      }
      set input [lindex $inputs 0]
    } else {
      set input [$spare findITerm $input_name]
      if {$input eq "NULL" || $input eq "" || [[$input getMTerm] getIoType] ne "INPUT"} {
        fail "$where: [$spare getName] has no input $input_name"
      }
    }
    touch [$input getNet]
    lappend spares_used [list [$spare getName] [[$spare getMaster] getName] $input $inputs]

    connect_pin $input $feeding
    set output [lindex $outputs 0]
    set net_name [$spare getName]_[[$output getMTerm] getName]
    if {[$block findNet $net_name] ne "NULL" && [$block findNet $net_name] ne ""} {
      fail "$where: net $net_name is there already"
    }
    set feeding [odb::dbNet_create $block $net_name]
    connect_pin $output $feeding
    touch $feeding
  }
  connect_pin $load_pin $feeding
}

# Spares wired by connect and drive lines
# Every spare that these lines name is checked free first, so that a spare taken by an earlier
# change stops the stage before anything moves.
set wired [dict create]
proc wire_spare {name where} {
  global wired spares_used
  set inst [find_inst $name]
  if {$inst ne "" && [dict exists $wired [$inst getName]]} {
    return [dict get $wired [$inst getName]]
  }
  if {$inst ne "" && [lsearch -exact [lmap used $spares_used {lindex $used 0}] [$inst getName]] >= 0} {
    fail "$where names [$inst getName], which an insert of this change takes"
  }
  set inst [check_spare $name $where 1]
  dict set wired [$inst getName] $inst
  lappend spares_used [list [$inst getName] [[$inst getMaster] getName] "" [data_pins $inst]]
  return $inst
}
foreach line [concat $connects $drives] {
  lassign $line where
  if {[llength $line] == 4} {
    lassign $line where spare pin source
    wire_spare $spare $where
    if {[llength $source] == 1 && ![string match */* [lindex $source 0]]} {
      wire_spare [lindex $source 0] $where
    } elseif {[llength $source] == 1} {
      regexp {^(.+)/([^/]+)$} [lindex $source 0] -> source_inst source_pin
      if {[string match spare_* $source_inst]} {
        wire_spare $source_inst $where
      }
    }
  } else {
    lassign $line where port spare
    wire_spare $spare $where
  }
}

# The net that a spare's output drives: a flop's output keeps its chain net, the spare that
# drives a port takes the port's net, and any other gets a new net named after its pin.
set spare_outputs [dict create]
proc spare_output {inst where} {
  global block spare_outputs
  set name [$inst getName]
  if {[dict exists $spare_outputs $name]} {
    return [dict get $spare_outputs $name]
  }
  set outputs [signal_pins $inst OUTPUT]
  if {[llength $outputs] != 1} {
    fail "$where: $name has [llength $outputs] outputs"
  }
  set output [lindex $outputs 0]
  if {[is_flop $inst]} {
    set net [$output getNet]
    if {[object_name $net] eq ""} {
      fail "$where: spare flop $name drives no chain net"
    }
    touch $net
  } else {
    set net_name ${name}_[[$output getMTerm] getName]
    if {[$block findNet $net_name] ne "NULL" && [$block findNet $net_name] ne ""} {
      fail "$where: net $net_name is there already"
    }
    set net [odb::dbNet_create $block $net_name]
    connect_pin $output $net
    touch $net
  }
  dict set spare_outputs $name $net
  return $net
}

# Tied output ports: the tie cell stays with its output open, and the port keeps its net and pin.
foreach drive $drives {
  lassign $drive where port_name spare_name
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || $port eq ""} {
    set port [$block findBTerm [string map {[ \\[ ] \\]} $port_name]]
  }
  if {$port eq "NULL" || $port eq ""} {
    fail "$where names port $port_name, which the design does not have"
  }
  if {[$port getIoType] ne "OUTPUT"} {
    fail "$where names [$port getName], which is not an output port"
  }
  set net [$port getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [[[lindex $drivers 0] getInst] getMaster] ne "" &&
      ![string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    set names [lmap iterm $drivers {expr {"[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"}}]
    fail "$where names port [$port getName], which the base drives from logic, not from a tie cell: [join $names {, }]"
  }
  if {[llength [$net getITerms]] != 1} {
    fail "$where names port [$port getName], whose tied net has other loads"
  }
  set spare [dict get $wired [[find_inst $spare_name] getName]]
  if {[is_flop $spare]} {
    fail "$where: a spare flop cannot drive a port straight, since its output is on the chain"
  }
  touch $net
  set tie_output [lindex $drivers 0]
  set tie_cell [$tie_output getInst]
  set held [$tie_cell isDoNotTouch]
  $tie_cell setDoNotTouch 0
  $tie_output disconnect
  # The tie's output keeps a net of its own, with no load and no wire: sign-off's netlist
  # comparison counts a cell with no connection at all as removed.
  set tie_net [odb::dbNet_create $block [$tie_cell getName]_[[$tie_output getMTerm] getName]]
  $tie_output connect $tie_net
  touch $tie_net
  $tie_cell setDoNotTouch $held
  set output [lindex [signal_pins $spare OUTPUT] 0]
  connect_pin $output $net
  dict set spare_outputs [$spare getName] $net
  lappend endpoints [list port [$port getName]]
  lappend tied_off [$tie_cell getName]
}

# Spare inputs from base nets, base cells' output pins and other spares
foreach connect $connects {
  lassign $connect where spare_name pin_name source
  set spare [dict get $wired [[find_inst $spare_name] getName]]
  set input [$spare findITerm $pin_name]
  if {$input eq "NULL" || $input eq "" || [[$input getMTerm] getIoType] ne "INPUT"} {
    fail "$where: [$spare getName] has no input $pin_name"
  }
  if {[[$input getMTerm] getSigType] eq "CLOCK"} {
    fail "$where names the clock pin of spare flop [$spare getName], which stays on the base's clock tree"
  }
  if {[lsearch -exact [lmap iterm [data_pins $spare] {[$iterm getMTerm] getName}] $pin_name] < 0} {
    fail "$where names $pin_name of spare flop [$spare getName], a scan pin, which stays on the base's chain"
  }
  if {[object_name [$input getNet]] ne [[tie_net_of [$spare getName]] getName]} {
    fail "$where: [$spare getName]/$pin_name is taken already"
  }
  if {[llength $source] == 2} {
    set net_name [lindex $source 1]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net eq ""} {
      set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    }
    if {$net eq "NULL" || $net eq ""} {
      fail "$where names net $net_name, which the base lacks"
    }
  } elseif {![string match */* [lindex $source 0]]} {
    set net [spare_output [dict get $wired [[find_inst [lindex $source 0]] getName]] $where]
  } else {
    regexp {^(.+)/([^/]+)$} [lindex $source 0] -> source_inst source_pin
    set inst [find_inst $source_inst]
    if {$inst eq ""} {
      fail "$where names $source_inst, which is no cell of the design"
    }
    set iterm [$inst findITerm $source_pin]
    if {$iterm eq "NULL" || $iterm eq "" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      fail "$where: [$inst getName] has no output pin $source_pin"
    }
    if {[dict exists $wired [$inst getName]]} {
      set net [spare_output $inst $where]
    } else {
      set net [$iterm getNet]
      if {[object_name $net] eq ""} {
        fail "$where: [$inst getName]/$source_pin drives no net"
      }
    }
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    fail "$where names [$net getName], a [string tolower [$net getSigType]] net, which a change never taps"
  }
  touch $net
  if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
    dict set tapped [$net getName] 1
  }
  touch [$input getNet]
  connect_pin $input $net
  if {[is_flop $spare]} {
    lappend endpoints [list pin [$spare getName]/$pin_name]
    lappend used_flops [$spare getName]
  }
}

# Every spare that a connect or drive line wired must drive something.
dict for {name inst} $wired {
  if {![is_flop $inst] && ![dict exists $spare_outputs $name]} {
    fail "spare $name is wired, but its output drives nothing"
  }
}

# Every input of a used spare that no insert took must stand on a tie line.
set tied {}
foreach tie $ties {
  lassign $tie where spare_name pin_name
  set spare [find_inst $spare_name]
  if {$spare eq "" || [$spare findITerm $pin_name] eq "NULL" || [$spare findITerm $pin_name] eq ""} {
    fail "$where names $spare_name/$pin_name, which the design does not have"
  }
  lappend tied [$spare getName]/$pin_name
}
foreach used $spares_used {
  lassign $used name master taken inputs
  foreach input $inputs {
    set pin $name/[[$input getMTerm] getName]
    if {$input eq $taken || [lsearch -exact $tied $pin] >= 0} continue
    if {[object_name [$input getNet]] ne [[tie_net_of $name] getName]} continue
    fail "$pin is neither taken by an insert or connect nor listed on a tie line"
  }
}
foreach pin $tied {
  set spare [find_inst [file dirname $pin]]
  if {[lsearch -exact [lmap used $spares_used {lindex $used 0}] [$spare getName]] < 0} {
    fail "tie line for $pin, whose spare no insert uses"
  }
  if {[object_name [[$spare findITerm [file tail $pin]] getNet]] ne [[tie_net_of [$spare getName]] getName]} {
    fail "tie line for $pin, which is not on its tie net"
  }
}
if {[dict size $touched] > $bound} {
  fail "the change touches [dict size $touched] nets, over its bound of $bound"
}

# Routing
# Every other net's wire is made FIXED for the router, which then routes around it and never
# moves it; each gets its own wire type back afterwards. Neither dont_touch nor -first_nets
# held a neighbour that stood in the way.
set held [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} continue
  dict set held [$net getName] [$net getWireType]
  $net setWireType FIXED
}
# CHANGE_HOLD_WIRES=0 leaves them free, for the bad case that must see the check below catch a
# moved neighbour.
if {[info exists ::env(CHANGE_HOLD_WIRES)] && !$::env(CHANGE_HOLD_WIRES)} {
  puts "change: other nets' wires are not held (CHANGE_HOLD_WIRES=0)"
  dict for {name type} $held {
    [$block findNet $name] setWireType $type
  }
}

# A tapped net keeps its wire for the router, which then adds the branch to the spare and
# mends only what stands in its way; CHANGE_TAP_WIRES=reroute routes it again whole.
set keep_taps [expr {![info exists ::env(CHANGE_TAP_WIRES)] || $::env(CHANGE_TAP_WIRES) ne "reroute"}]
dict for {name net} $touched {
  if {$keep_taps && [dict exists $tapped $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set route_report $build_dir/change.drc.rpt
file delete $route_report
set route_iterations 40
# CHANGE_ROUTE_OPTIONS holds the router's own options, from the tool settings.
set route_options [expr {[info exists ::env(CHANGE_ROUTE_OPTIONS)] ? $::env(CHANGE_ROUTE_OPTIONS) : ""}]
detailed_route -output_drc $route_report -droute_end_iter $route_iterations -verbose 1 {*}$route_options

dict for {name type} $held {
  [$block findNet $name] setWireType $type
}

# Checks
set markers 0
if {[file exists $route_report]} {
  set report [open $route_report]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
set check_report $build_dir/change.check_drc.rpt
drt::check_drc -output_file $check_report
set report [open $check_report]
set rule_violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antenna_violations [check_antennas -report_file $build_dir/change.antenna.rpt]
set open_wiring [wiring_faults]
set unrouted {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [wire_length $net] == 0} {
    lappend unrouted $name
  }
}

set cells_after [cell_snapshot]
set cell_changes [dict create added {} removed {} resized {} moved {}]
dict for {name record} $cells_after {
  if {![dict exists $cells_before $name]} {
    dict lappend cell_changes added $name
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $record 0]} {
    dict lappend cell_changes resized $name
  } elseif {[lrange [dict get $cells_before $name] 1 end] ne [lrange $record 1 end]} {
    dict lappend cell_changes moved $name
  }
}
dict for {name record} $cells_before {
  if {![dict exists $cells_after $name]} {
    dict lappend cell_changes removed $name
  }
}

set wires_after [wire_snapshot]
set rewired {}
dict for {name record} $wires_before {
  if {[dict exists $touched $name]} continue
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $record} {
    lappend rewired $name
  }
}

set faults {}
if {$markers > 0} {
  lappend faults "the router left $markers markers ($route_report)"
}
if {$rule_violations > 0} {
  lappend faults "$rule_violations rule violations in the routed layout ($check_report)"
}
if {$antenna_violations > 0} {
  lappend faults "$antenna_violations antenna violations"
}
if {$open_wiring > 0} {
  lappend faults "$open_wiring wiring faults (opens, dead ends or rings)"
}
if {[llength $unrouted]} {
  lappend faults "nets left without wire: [join $unrouted {, }]"
}
foreach kind {added removed resized moved} {
  set names [dict get $cell_changes $kind]
  if {[llength $names]} {
    lappend faults "[llength $names] cells $kind, first [lindex $names 0]"
  }
}
if {[llength $rewired]} {
  lappend faults "[llength $rewired] nets outside the change have other wiring, first [lrange $rewired 0 4]"
}

# Outputs, before any extraction, which would drop the router's patches
set filler_cells {}
foreach vt $vt_suffixes {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
if {![llength $faults]} {
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  write_verilog -remove_cells [list $tap_master {*}$filler_cells] $build_dir/final.v
  set nets_file [open $build_dir/nets.txt w]
  puts $nets_file [join [lsort [dict keys $touched]] "\n"]
  close $nets_file
} else {
  write_def $build_dir/rejected.def
}

# Slack through the touched endpoints on extracted wires
# A layout that failed is not timed, since nets that the router left open do not extract.
set slack_lines {}
set design_lines {}
set arrival_lines {}
if {![llength $faults]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/change.spef
  read_spef $build_dir/change.spef
  set endpoint_pins {}
  foreach endpoint $endpoints {
    lassign $endpoint kind name
    set to [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
    lappend endpoint_pins $to
    set values {}
    foreach {delay corner} {max slow min slow max fast min fast} {
      set worst ""
      foreach path [find_timing_paths -to $to -path_delay $delay -corner $corner -group_path_count 50] {
        if {$worst eq "" || [get_property $path slack] < $worst} {
          set worst [get_property $path slack]
        }
      }
      lappend values [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    }
    lappend slack_lines [format "%-48s %10s %10s %10s %10s" $name {*}$values]
  }
  report_checks -path_delay max -to [concat {*}$endpoint_pins] -group_path_count [llength $endpoints] \
    -format full_clock_expanded -digits 3 > $build_dir/change.timing.rpt

  # Worst ends of the whole design, since tapped nets slow the paths through them
  foreach {delay corner} {max slow min slow max fast min fast} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    lappend design_lines [format "%-10s %-6s %10s  %s" $delay $corner [format %.1f [get_property $worst slack]] \
      [get_full_name [get_property $worst endpoint]]]
  }

  # A used flop becomes a port register, so its clock arrival is set beside the mean of the
  # registers that launch to output ports of its clock.
  if {[llength $used_flops]} {
    set port_flops [dict create]
    foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 2000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      if {[get_property $start direction] ne "output"} continue
      set inst [get_cells -of_objects $start]
      set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
      if {[llength $clock_pin] && [get_name [get_property $path endpoint_clock]] eq "clk"} {
        dict set port_flops [get_full_name $inst] [get_property $clock_pin arrival_max_rise]
      }
    }
    set total 0.0
    dict for {name arrival} $port_flops {
      set total [expr {$total + $arrival}]
    }
    set mean [expr {[dict size $port_flops] ? $total / [dict size $port_flops] : 0.0}]
    foreach flop $used_flops {
      set arrival [get_property [get_pins $flop/CLK] arrival_max_rise]
      lappend arrival_lines [format "%-40s %8.1f %8.1f %8.1f  (%d port registers of clk)" $flop $arrival $mean \
        [expr {$arrival - $mean}] [dict size $port_flops]]
    }
  }
}

# Summary
set lines {}
lappend lines "Change $change_name on $start_db"
lappend lines [format "%-22s %s" result [expr {[llength $faults] ? "FAIL" : "pass"}]]
lappend lines [format "%-22s %d" "spares used" [llength $spares_used]]
foreach used $spares_used {
  lappend lines [format "  %-40s %s" [lindex $used 0] [lindex $used 1]]
}
lappend lines [format "%-22s %d (bound %d)" "nets rerouted" [dict size $touched] $bound]
lappend lines [format "%-22s %d" "router markers" $markers]
lappend lines [format "%-22s %d" "rule violations" $rule_violations]
lappend lines [format "%-22s %d" "antenna violations" $antenna_violations]
lappend lines [format "%-22s %d" "wiring faults" $open_wiring]
foreach kind {added removed resized moved} {
  lappend lines [format "%-22s %d" "cells $kind" [llength [dict get $cell_changes $kind]]]
}
lappend lines [format "%-22s %d" "other nets rewired" [llength $rewired]]
lappend lines ""
lappend lines [format "%-48s %10s %10s" "wire length (um)" before after]
set total_before 0
set total_after 0
dict for {name net} $touched {
  set before [dict get $length_before $name]
  set after [wire_length $net]
  incr total_before $before
  incr total_after $after
  lappend lines [format "%-48s %10.3f %10.3f" $name [expr {$before / 1000.0}] [expr {$after / 1000.0}]]
}
lappend lines [format "%-48s %10.3f %10.3f" total [expr {$total_before / 1000.0}] [expr {$total_after / 1000.0}]]
lappend lines ""
if {[llength $slack_lines]} {
  lappend lines "slack at the touched endpoints (ps, layout constraints, extracted)"
  lappend lines [format "%-48s %10s %10s %10s %10s" endpoint "setup SS" "hold SS" "setup FF" "hold FF"]
  lappend lines {*}$slack_lines
  lappend lines ""
}
if {[llength $design_lines]} {
  lappend lines "worst slack of the design (ps)"
  lappend lines {*}$design_lines
  lappend lines ""
}
if {[llength $arrival_lines]} {
  lappend lines [format "%-40s %8s %8s %8s" "clock arrival, late (ps)" flop mean difference]
  lappend lines {*}$arrival_lines
  lappend lines ""
}
if {[llength $tied_off]} {
  lappend lines [format "%-22s %s" "ties taken off" [join $tied_off {, }]]
}
foreach fault $faults {
  lappend lines "fault: $fault"
}
lappend lines [format "%-22s %d s" runtime [expr {[clock seconds] - $start_seconds}]]

set summary [open $build_dir/change.summary w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]

if {[llength $faults]} {
  fail [join $faults "; "]
}
