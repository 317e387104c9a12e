# gatesyn synthesis of piculet_cgj at the slow corner
# Arguments: OUT_DIR TOP SDC_FILES THREADS PARAMETERS RTL_FILES..
lassign $argv out_dir top sdc threads parameters
set rtl_files [lrange $argv 5 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count $threads

# Libraries
# LVT comes first, so it sets the units and gives every flop; RVT and SLVT add only logic.
set lib_dir $platform/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram_256x64.lef
read_lef -library $platform/lef/fakeram7_64x28.lef
flow_source $platform/setRC.tcl

# Cells kept out
# Flops without a scan twin of the same polarity (DFFHQx4, DFFLQx4) are barred, so that the
# layout can swap every flop for its scan cell. Scan cells and clock gates come only from the
# scan step and the RTL's wrappers. The weak xp cells crowd the pins and are barred as well.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer -none

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A build by unit keeps the hierarchy, optimized across its borders, only to count cells per
# unit. Its netlist pairs poorly with the RTL in the equivalence check, so the flow takes the
# flat build.
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]
if {$by_unit} {
  set_keep_hierarchy -all -across
}

# Design
set options [list -top $top]
foreach parameter $parameters {
  lappend options -parameter $parameter
}
read_rtl {*}$options {*}$rtl_files
link_design $top
# The constraints are a list of files (the speed grade's first), read as one file, since each
# read_sdc runs in a session of its own.
set sdc_all $out_dir/constraints.sdc
set sdc_out [open $sdc_all w]
foreach sdc_file $sdc {
  set sdc_in [open $sdc_file]
  puts $sdc_out [read $sdc_in]
  close $sdc_in
}
close $sdc_out
read_sdc -read_dir /opt/signoff $sdc_all

# SLVT costs leakage; a higher price keeps it to the paths that need it.
set_layout_estimate -figures {leak_price 0.3}

synthesize -stages $out_dir/stages -provable
write_netlist -flat -paths $out_dir/synth.v

# Reports
set report [open $out_dir/synth.rpt w]
puts $report [report_results]
close $report
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
