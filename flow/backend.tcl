# Procedures that the stages from the clock tree on share

source [file dirname [info script]]/load.tcl

# Slow and fast corners
# Setup is repaired at SS and hold at both corners, so every stage from the tree on loads
# both. The SRAMs have a typical view only, which serves at both corners.
proc read_corner_libraries {} {
  global platform macro_masters
  set lib_dir $platform/lib/NLDM
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
}

# The test controls stay free in the layout, so that shift paths get hold repair and
# their nets get slew repair, which the timer skips on a net that case analysis holds.
# They are bounded by the shift period because they never move in functional use.
proc free_test_controls {} {
  set controls [get_ports {scan_en test_mode}]
  unset_case_analysis $controls
  set_max_delay 10000 -from $controls
}

# Behind the tree the port budgets count from the registers' mean clock arrival, which
# the SDC finds only when ::clock_tree_built is set before it is read.
proc load_backend_stage {name} {
  global build_dir platform dont_use_cells signal_layers clock_layers
  read_db $build_dir/$name.odb
  read_corner_libraries
  set ::clock_tree_built 1
  # The speed grade's file comes first in the list, then the mode's constraints.
  foreach sdc_file $::env(SDC) {
    read_sdc $sdc_file
  }
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
  free_test_controls
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc report_stage_timing {name} {
  global build_dir
  set file $build_dir/$name.timing.rpt
  report_worst_slack -max -digits 3 > $file
  report_tns -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_tns -min -digits 3 >> $file
  foreach corner {slow fast} {
    puts "$name: $corner setup [format %.3f [worst_slack -max -corner $corner]]\
      hold [format %.3f [worst_slack -min -corner $corner]]"
  }
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 >> $file
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $file
  report_clock_skew -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Skew at flops: the spread of the late rising clock arrival over each clock's flops, at the worst
# corner. Macros and clock gates are left out, as in the port budgets.
proc report_flop_skew {name} {
  global build_dir
  set file [open $build_dir/$name.skew.rpt w]
  foreach clock {clk rclk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} continue
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set line [format "%s: %s flops %d, latency %.1f to %.1f ps, skew %.1f ps" $name $clock \
      [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
    puts $line
    puts $file $line
  }
  close $file
}
