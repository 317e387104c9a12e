# Paths through a change's spare cells, in one mode at one grade: the worst setup at the slow
# corner and the worst hold at the fast corner through each used spare's output

source [file dirname [info script]]/backend.tcl
read_db $::env(CHANGE_DB)
read_corner_libraries
set ::clock_tree_built 1
foreach sdc_file $::env(SDC) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
read_spef $::env(CHANGE_SPEF)

# Used spares, from the change file
set file [open $::env(CHANGE_FILE)]
set spares [lsort -unique [regexp -all -inline {spare_x\d+_y\d+_[a-z0-9]+_\d+} [read $file]]]
close $file

set lines {}
lappend lines [format "%-28s %9s %9s  %-44s %s" "through" "setup SS" "hold FF" "setup end" "hold end"]
foreach spare $spares {
  set output [get_pins -quiet $spare/Y]
  if {![llength $output]} {
    set output [get_pins $spare/QN]
  }
  set values {}
  foreach {delay corner} {max slow min fast} {
    set worst ""
    foreach path [find_timing_paths -through $output -path_delay $delay -corner $corner -group_path_count 50] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      lappend values none -
    } else {
      lappend values [format %.1f [get_property $worst slack]] [get_full_name [get_property $worst endpoint]]
    }
  }
  lassign $values setup setup_end hold hold_end
  lappend lines [format "%-28s %9s %9s  %-44s %s" $spare $setup $hold $setup_end $hold_end]
}
puts "change timing: $::env(TIMING_LABEL)"
puts [join $lines "\n"]
