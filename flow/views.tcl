# Hand-off views of the routed block: the LEF abstract, one corner's Liberty and SPEF, or one mode's SDC

source [file dirname [info script]]/load.tcl
read_db $build_dir/final.odb

set views_dir $build_dir/views
file mkdir $views_dir
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc lef_rect {out box} {
  global microns
  puts $out [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {[$box xMin] / double($microns)}] \
    [expr {[$box yMin] / double($microns)}] [expr {[$box xMax] / double($microns)}] [expr {[$box yMax] / double($microns)}]]
}

proc read_corner_libraries {corner} {
  global platform macro_masters
  set lib_dir $platform/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  # The SRAMs have a typical view only, which serves at every corner.
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
}

# One mode's constraints, resolved against the routed clock tree
# The port budgets name the register at the mean clock arrival, which is picked here with the
# extracted wires at the slow corner.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_corner_libraries SS
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set ::clock_tree_built 1
  # The speed grade's file comes first in the list, then the mode's constraints.
  foreach sdc_file $::env(SDC) {
    read_sdc $sdc_file
  }
  set_propagated_clock [all_clocks]
  write_sdc -digits 3 $views_dir/${top}_$mode.sdc
  exit
}

# Liberty and SPEF of one corner
# Each corner is written in a session of its own, because with several corners loaded the
# fast view takes the slow clock-to-output. The SDC here has no driving cells, which would
# count into every arc of the model. The SPEF is read back before the model is written,
# because the timer sees no wires from the extraction alone.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  read_corner_libraries $corner
  set ::clock_tree_built 1
  # The speed grade's file comes first in the list, then the mode's constraints.
  foreach sdc_file $::env(SDC) {
    read_sdc $sdc_file
  }
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views_dir/${top}_$corner.spef
  read_spef $views_dir/${top}_$corner.spef
  write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib
  exit
}

# LEF abstract
# Signals route on M1 to M7, so those layers are blocked over the whole die. M8 and M9 hold
# only the supply mesh, and its straps are the supply pins that the bumps land on. They get
# no obstruction, which would cover the pins.
set die [$block getDieArea]
set lef [open $views_dir/$top.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $top 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" [expr {[$die dx] / double($microns)}] [expr {[$die dy] / double($microns)}]]

# Signal pins
set clock_ports {clk rclk}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE [expr {$name in $clock_ports ? "CLOCK" : [$bterm getSigType]}] ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      lef_rect $lef $box
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

# Supply pins on the M8 and M9 straps
foreach {net use} {VDD POWER VSS GROUND} {
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  set straps 0
  foreach layer {M8 M9} {
    puts $lef "      LAYER $layer ;"
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lef_rect $lef $box
          incr straps
        }
      }
    }
  }
  puts $lef "    END"
  puts $lef "  END $net"
  puts "views: $net has $straps straps on M8 and M9"
}

# Obstructions
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  puts $lef "    LAYER $layer ;"
  lef_rect $lef $die
}
puts $lef "  END"
puts $lef "END $top"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
