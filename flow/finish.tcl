# Finish: filler cells, supply connections, the routed database and DEF

source [file dirname [info script]]/backend.tcl
read_db $build_dir/eco.odb

# Fillers
# Every row is filled, so that the wells and implants run unbroken for the deck. Each gap
# takes the filler of its neighbours' threshold voltage.
set filler_cells {}
foreach vt $vt_suffixes {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
check_placement

# Supply connections for the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file $build_dir/final.$net.grid.rpt
}

# Written before any extraction, which would drop the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list $tap_master {*}$filler_cells] $build_dir/final.v
