# Clock-gate enables, SRAM read paths and SRAM input hold at one corner, from a stage database

source [file dirname [info script]]/../flow/settings.tcl

set corner $::env(SLACK_CORNER)
set_thread_count $::env(THREADS)
read_db $::env(SLACK_DB)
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

set ::clock_tree_built 1
# The speed grade's file comes first in the list, then the mode's constraints.
foreach sdc_file $::env(SLACK_SDC) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
  read_spef $::env(SLACK_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Pins of interest
set enables [get_pins -hierarchical */ENA -filter "direction == input"]
set gate_enables {}
foreach pin $enables {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend gate_enables $pin
  }
}
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
puts [format "gates: %d clock-gate enables, %d SRAM input pins" [llength $gate_enables] [llength $sram_inputs]]
if {[llength $gate_enables] == 0 || [llength $sram_inputs] == 0} {
  puts "gates: fault no clock-gate enable or no SRAM input found"
  exit 1
}

# Worst path of each kind, then the worst few in full
foreach {label delay args} [list \
    "enable setup" max [list -to $gate_enables] \
    "enable hold" min [list -to $gate_enables] \
    "SRAM read" max [list -from $sram_cells] \
    "SRAM input hold" min [list -to $sram_inputs]] {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts "gates: fault no $label path at $corner"
    exit 1
  }
  puts [format "gates: %s %s worst %.1f ps at %s" $corner $label [get_property [lindex $paths 0] slack] \
    [get_full_name [get_property [lindex $paths 0] endpoint]]]
}
report_checks -path_delay max -group_path_count 3 -to $gate_enables -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -to $gate_enables -format full_clock_expanded -digits 1
report_checks -path_delay max -group_path_count 2 -from $sram_cells -format full_clock_expanded -digits 1
