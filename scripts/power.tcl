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
read_sdc $::env(POWER_SDC)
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
report_power
