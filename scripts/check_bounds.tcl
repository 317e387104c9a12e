# A mode's constraints as the timer holds them, written back out for the bounds check

source [file dirname [info script]]/../flow/settings.tcl

set_thread_count $::env(THREADS)
read_db $::env(BOUNDS_DB)

# SS libraries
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

# The speed grade's file comes first in the list, then the mode's constraints.
foreach sdc_file $::env(BOUNDS_SDC) {
  read_sdc $sdc_file
}
write_sdc -no_timestamp $::env(BOUNDS_OUT)
puts "bounds: written $::env(BOUNDS_OUT)"
