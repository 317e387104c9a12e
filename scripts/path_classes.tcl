# Worst setup paths by class at one corner, from a routed database and sign-off's parasitics

source [file dirname [info script]]/../flow/settings.tcl

set corner $::env(CLASS_CORNER)
set_thread_count $::env(THREADS)
read_db $::env(CLASS_DB)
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
foreach sdc_file $::env(CLASS_SDC) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
read_spef $::env(CLASS_SPEF)

# Classes
# The first rule that matches a path's startpoint and endpoint instance names decides its class.
# Cycle 3 starts at the s3 registers of the pipeline, and the ways' read data reaches them through
# the cycle-2 compare. Every input of the store's memories counts to the walk's loop, whose next
# address and enable form from the record just read.
set rules {
  {reset_assertion  {^(rst_n|rrst_n)$}                       {.}}
  {port             {^[^./]+(\[[0-9]+\])?$}                   {.}}
  {port             {.}                                       {^[^./]+(\[[0-9]+\])?$}}
  {crossing         {.}                                       {.}                            crossing}
  {gate_enable      {.}                                       {_gate(\[[0-9]+\])?\.u_icg}}
  {walk_loop        {.}                                       {^u_store\..*u_ram}}
  {group_context    {.}                                       {^u_tagger\.g_group}}
  {cycle3_cone      {^u_(scoreboard|tagger|issue|list_heads)\.s3_} {.}}
  {way_compare      {.}                                       {^u_(scoreboard|tagger|issue)\.s3_}}
  {lookup_issue     {.}                                       {^u_(scoreboard|list_heads)\..*u_ram}}
  {release          {^u_release\.}                            {.}}
  {release          {.}                                       {^u_release\.}}
  {slot_allocation  {.}                                       {^u_store\.}}
  {other            {.}                                       {.}}
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return $name
  }
  return [string range $name 0 [expr {$slash - 1}]]
}

proc classify {start end crossing} {
  global rules
  foreach rule $rules {
    lassign $rule class start_pattern end_pattern needs
    if {$needs eq "crossing" && !$crossing} {
      continue
    }
    if {$needs ne "crossing" && $class eq "crossing"} {
      continue
    }
    if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} {
      return $class
    }
  }
  return other
}

# Every endpoint within the window of the worst, one path each
set window [expr {[info exists ::env(CLASS_WINDOW_PS)] ? $::env(CLASS_WINDOW_PS) : 600}]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max [expr {$window}]]
if {[llength $paths] == 0} {
  puts "class: fault no setup path within $window ps at $corner"
  exit 1
}
set classes {}
set slvt {}
foreach path $paths {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [instance_of $start_pin]
  set end [instance_of $end_pin]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set crossing [expr {$start_clock ne "" && $end_clock ne "" &&
    [get_name $start_clock] ne [get_name $end_clock]}]
  set slack [get_property $path slack]
  set class [classify $start $end $crossing]
  set depth [expr {[llength [get_property $path points]] / 2}]
  # SLVT cells on each endpoint's worst path, to show which cones use them
  if {1} {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
        dict set slvt $class [get_full_name $cell] 1
      }
    }
  }
  set end_name [get_full_name $end_pin]
  if {[info exists seen($end_name)]} {
    continue
  }
  set seen($end_name) 1
  dict lappend classes $class [list $slack $start $end $depth $end_name]
}

# One line a class: worst slack, endpoints within 50 and 111 ps, and its worst path
foreach class [lsort [dict keys $classes]] {
  set rows [lsort -real -index 0 [dict get $classes $class]]
  set within50 0
  set within111 0
  foreach row $rows {
    if {[lindex $row 0] < 50} { incr within50 }
    if {[lindex $row 0] < 111} { incr within111 }
  }
  lassign [lindex $rows 0] slack start end depth end_pin
  set slvt_cells [expr {[dict exists $slvt $class] ? [dict size [dict get $slvt $class]] : 0}]
  puts [format "class: %-16s %7.1f ps  %5d under 50 ps  %5d under 111 ps  %4d SLVT  depth %2d  %s -> %s" \
    $class $slack $within50 $within111 $slvt_cells $depth $start $end_pin]
  foreach row [lrange $rows 1 4] {
    lassign $row slack start end depth end_pin
    puts [format "  next: %-16s %7.1f ps  depth %2d  %s -> %s" $class $slack $depth $start $end_pin]
  }
}
