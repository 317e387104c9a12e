# Power of one simulated window at the typical corner, or the netlist that the simulations run on

source [file dirname [info script]]/../flow/settings.tcl

set_thread_count $::env(THREADS)
read_db $::env(POWER_DB)
set block [ord::get_db_block]

# A database without a clock tree would price the clock at the slew of one huge net, so it
# is refused. Behind a built tree no clock net drives more than a cluster of sinks.
set tree_fanout_limit 100
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || $pin eq ""} continue
  set sinks [llength [[$pin getNet] getITerms]]
  if {$sinks > $tree_fanout_limit} {
    puts "power: fault no clock tree in $::env(POWER_DB): net [[$pin getNet] getName] drives $sinks pins"
    exit 1
  }
}

# Parts for the power split
# The clock tree is every cell on a path from a clock port to a flop or macro clock pin,
# clock gates included. A flop behind a clock gate on that path is on a gated clock.
if {$::env(POWER_TASK) eq "parts"} {
  set queue {}
  foreach port {clk rclk} {
    lappend queue [list [[$block findBTerm $port] getNet] 0 $port]
  }
  array set part {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net gated root
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$inst getName]
      set pin [[$iterm getMTerm] getName]
      if {[info exists part($name)]} {
        puts "power: fault clock reaches $name twice (pin $pin)"
        exit 1
      }
      if {[$master isBlock]} {
        set part($name) macro
        set clock($name) $root
        continue
      }
      if {[string match ICG* [$master getName]]} {
        if {$pin ne "CLK"} {
          puts "power: fault clock reaches clock gate $name on pin $pin"
          exit 1
        }
        set part($name) clock_tree
        set clock($name) $root
        lappend queue [list [[$inst findITerm GCLK] getNet] 1 $root]
        continue
      }
      if {[$master isSequential]} {
        if {$pin ne "CLK"} {
          puts "power: fault clock reaches flop $name on data pin $pin"
          exit 1
        }
        set part($name) [expr {$gated ? "flop_gated" : "flop_ungated"}]
        set clock($name) $root
        continue
      }
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          lappend outputs $other
        }
      }
      if {[llength $outputs] != 1 || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
        puts "power: fault clock net [$net getName] feeds logic cell $name ([$master getName])"
        exit 1
      }
      set part($name) clock_tree
      set clock($name) $root
      lappend queue [list [[lindex $outputs 0] getNet] $gated $root]
    }
  }

  set parts [open $::env(POWER_PARTS) w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![info exists part($name)]} {
      if {[$master isBlock]} {
        puts "power: fault macro $name has no clock from a port"
        exit 1
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        puts "power: fault flop $name has no clock from a port"
        exit 1
      }
      set part($name) logic
      set clock($name) -
    }
    puts $parts "$name\t[$master getName]\t$part($name)\t$clock($name)"
  }
  close $parts
  exit
}

# Netlist for the simulations, with the physical-only cells left out
if {$::env(POWER_TASK) eq "netlist"} {
  set physical {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && [lsearch $physical $master] < 0} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $::env(POWER_NETLIST)
  exit
}

# Typical libraries; the SRAMs have a typical view only
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

set ::clock_tree_built 1
# The speed grade's file comes first in the list, then the mode's constraints.
foreach sdc_file $::env(POWER_SDC) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Wires: extracted where the database is routed, else estimated from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# The dump holds the flat netlist's nets, one level under the scope
read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# Whole design and each SRAM macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
report_power -digits 4 -format json > $::env(POWER_JSON)
report_power -instances $macros -digits 4 -format json > $::env(POWER_JSON).macros
if {[info exists ::env(POWER_INSTANCES)]} {
  report_power -instances [get_cells *] -digits 6 -format json > $::env(POWER_INSTANCES)
}
report_power
