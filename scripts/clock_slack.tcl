# Worst setup and hold slack of each clock's registers at one corner, from the routed database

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
read_spef $::env(SLACK_SPEF)

# Each clock's own path group holds the paths that it captures.
foreach clock {clk rclk} {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
    if {[llength $ends] != 1} {
      puts "slack: fault no $check path captured by $clock at $corner"
      exit 1
    }
    # The constraints are in ps, so slack is too.
    set slack [get_property [lindex $ends 0] slack]
    puts [format "slack: %s %s %s %.1f ps" $clock $check $corner $slack]
  }
}
