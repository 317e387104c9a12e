# Clock arrival at the flops of each clock at one corner, from a layout database after the clock tree

source [file dirname [info script]]/../flow/settings.tcl

set database $::env(SKEW_DB)
set corner $::env(SKEW_CORNER)
set_thread_count $::env(THREADS)

# Database
if {[file extension $database] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_suffixes {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  read_def $database
} else {
  read_db $database
}

# Libraries of the corner
# The SRAMs have a typical view only, which serves at every corner.
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  puts "skew: fault unknown corner '$corner'"
  exit 1
}
set tag [dict get $corner_tags $corner]
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# Constraints with the built tree
set ::clock_tree_built 1
# The speed grade's file comes first in the list, then the mode's constraints.
foreach sdc_file $::env(SKEW_SDC) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# A database without a tree would show only the gates' spread, so it is refused. Behind a
# built tree no clock net drives more than a cluster of sinks.
set tree_fanout_limit 100
set block [ord::get_db_block]
set widest 0
set widest_net ""
foreach pin [all_registers -edge_triggered -clock_pins] {
  set net [[$block findITerm [get_full_name $pin]] getNet]
  set sinks [llength [$net getITerms]]
  if {$sinks > $widest} {
    set widest $sinks
    set widest_net [$net getName]
  }
}
if {$widest > $tree_fanout_limit} {
  puts "skew: fault no clock tree in $database: net $widest_net drives $widest clock pins"
  exit 1
}

# Wires: extracted where the database is routed, else estimated from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [$net getSigType] eq "SIGNAL"} {
    if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
      set routed 1
      break
    }
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Late rising arrival at every flop clock pin, in ps; SRAM clock pins are reported apart, clock
# gates left out
foreach clock {clk rclk} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [$inst getMaster]
    set arrival [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    if {[$master isBlock]} {
      lappend macros $arrival
    } elseif {![string match ICG* [$master getName]]} {
      lappend flops $arrival
    }
  }
  if {![llength $flops]} {
    puts "skew: fault no flops on $clock"
    exit 1
  }
  set flops [lsort -real -index 0 $flops]
  lassign [lindex $flops 0] earliest earliest_pin
  lassign [lindex $flops end] latest latest_pin
  puts [format "skew: %s %s %d %.1f %.1f %.1f %s %s" $corner $clock [llength $flops] $earliest $latest \
    [expr {$latest - $earliest}] $earliest_pin $latest_pin]
  if {[llength $macros]} {
    set macros [lsort -real -index 0 $macros]
    puts [format "skew: sram %s %s %d %.1f %.1f" $corner $clock [llength $macros] [lindex $macros 0 0] \
      [lindex $macros end 0]]
  }
}
