# Hand-off views of the routed block: LEF, SPEF and SDC, or the Liberty view of one corner

source [file dirname [info script]]/load.tcl
read_db $build_dir/final.odb

set views_dir $build_dir/views
file mkdir $views_dir

# Libraries of one corner
# Each Liberty view is written in a session of its own with only its corner loaded, because
# with several corners loaded the fast view takes the slow clock-to-output.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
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

# The SDC here has no driving cells, which would count into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

if {[info exists ::env(VIEW_CORNER)]} {
  write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib
} else {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  write_spef $views_dir/$top.spef
  write_sdc $views_dir/$top.sdc
}
