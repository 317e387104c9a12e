# Port paths and clock arrival of the routed block at one corner, timed flat or through its Liberty view

source [file dirname [info script]]/../flow/settings.tcl

set view $::env(PORT_VIEW)
set corner $::env(PORT_CORNER)
set_thread_count $::env(THREADS)

# One path of each interface, in both directions where the interface has them
set input_ports {cmd_data[0] cpl_data[0] jrn_ready rep_ready}
set output_ports {cmd_ready cpl_ready jrn_data[0] rep_data[0] err_status[0] mbist_done}

if {$view eq "flat"} {
  read_db $::env(PORT_DB)
  set lib_dir $platform/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
} elseif {$view eq "liberty"} {
  read_liberty $::env(PORT_LIB)

  # A one-instance top with the block's own ports, taken from the netlist's header
  set netlist [open $::env(PORT_NETLIST)]
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations [list $direction $range $name]
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $netlist
  set names [lmap declaration $declarations {lindex $declaration 2}]
  set wrapper $::env(PORT_WORK)/${top}_boundary.v
  set out [open $wrapper w]
  puts $out "module ${top}_boundary ([join $names {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range name
    puts $out "  $direction $range$name;"
  }
  puts $out "  $top u_block ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design ${top}_boundary
} else {
  puts "ports: fault unknown view '$view'"
  exit 1
}

# Constraints of the views, with port delays counted from the clock pins
# Without a built tree the budgets name no reference register, so both views time the ports
# from the same edge at the block's clock pin.
set ::clock_tree_built 0
# The SDC derates cell and net delays, not checks. The view's checks already hold the block's
# derates and its clock-to-output arcs do not, so it is timed here as the chip will time it.
# The speed grade's file comes first in the list, then the mode's constraints.
foreach sdc_file $::env(PORT_SDC) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

# Read after the SDC, whose port loads would otherwise be timed without the wires
if {$view eq "flat"} {
  read_spef $::env(PORT_SPEF)
}

# Worst slack of each port path
foreach {ports side} [list $input_ports -from $output_ports -to] {
  foreach port $ports {
    foreach {delay check} {max setup min hold} {
      set path [find_timing_paths $side [get_ports $port] -path_delay $delay]
      if {$path eq ""} {
        puts "ports: fault no $check path at $port"
        exit 1
      }
      puts [format "ports: %s %s %s %.2f" $corner $port $check [get_property $path slack]]
    }
  }
}

# Clock arrival
# Flat, the rising arrival at every flop's clock pin, midway between early and late; clock gates
# are left out and the SRAMs counted apart. Through the view, the insertion delay that it gives.
if {$view eq "liberty"} {
  foreach clock {clk rclk} {
    with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 2]
    if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $text -> early late]} {
      puts "ports: fault no latency of $clock in the view"
      exit 1
    }
    puts [format "clock: %s %s view %.2f %.2f" $corner $clock $early $late]
  }
  exit
}

set block [ord::get_db_block]
foreach clock {clk rclk} {
  set flops {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[$master isBlock]} {
      lappend macros $late
    } elseif {![string match ICG* [$master getName]]} {
      lappend flops [list $early $late]
    }
  }
  if {![llength $flops]} {
    puts "ports: fault no flops on $clock"
    exit 1
  }
  set middle [lmap arrival $flops {expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}}]
  set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
  set earliest [tcl::mathfunc::min {*}[lmap arrival $flops {lindex $arrival 0}]]
  set lates [lmap arrival $flops {lindex $arrival 1}]
  set latest [tcl::mathfunc::max {*}$lates]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$lates]}]
  puts [format "clock: %s %s flops %d %.2f %.2f %.2f %.2f" $corner $clock [llength $flops] $earliest $mean $latest $skew]
  if {[llength $macros]} {
    puts [format "clock: %s %s srams %d %.2f %.2f" $corner $clock [llength $macros] \
      [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }
}
