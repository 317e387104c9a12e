# Procedures that every layout stage shares

source [file dirname [info script]]/settings.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

proc read_lefs {} {
  global platform vt_suffixes macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_suffixes {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# Slow corner only: placement times setup, and hold is repaired after the clock tree.
proc read_libraries {} {
  global platform macro_masters
  set lib_dir $platform/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
}

proc read_constraints {} {
  global platform dont_use_cells
  # The speed grade's file comes first in the list, then the mode's constraints.
  foreach sdc_file $::env(SDC) {
    read_sdc $sdc_file
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
}

proc load_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
  read_libraries
  read_constraints
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

proc report_timing_summary {file} {
  report_worst_slack -max -digits 3 > $file
  report_tns -digits 3 >> $file
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 >> $file
}
