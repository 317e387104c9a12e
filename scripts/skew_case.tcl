# Copy of a clock-tree database with one flop's clock pin delayed by a chain of buffers

set case_file [open $::env(SKEW_CASE)]
set case [dict create]
foreach line [split [read $case_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(buffers|cell|clock)\s+(\S+)\s*$} $line -> key value]} {
    error "skew case: unreadable line '$line'"
  }
  dict set case $key $value
}
close $case_file
foreach key {buffers cell clock} {
  if {![dict exists $case $key]} {
    error "skew case: no '$key' line"
  }
}

read_db $::env(SKEW_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster [dict get $case cell]]
if {$master eq "NULL" || $master eq ""} {
  error "skew case: no cell [dict get $case cell]"
}

# The first flop of the clock in name order, found by tracing its clock net back through
# buffers, inverters and clock gates to the port
proc clock_port_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input ""
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      foreach name {A CLK} {
        set candidate [[$pin getInst] findITerm $name]
        if {$candidate ne "NULL" && $candidate ne ""} {
          set input $candidate
          break
        }
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set clock_port [dict get $case clock]
set victim ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || $pin eq "" || ![[$inst getMaster] isSequential]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  if {[clock_port_of [$pin getNet]] ne $clock_port} continue
  set victim $inst
  break
}
if {$victim eq ""} {
  error "skew case: no flop found on $clock_port"
}

# Buffer chain between the leaf net and the clock pin, stacked on the flop
set clock_pin [$victim findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$victim getLocation] x y
for {set index 0} {$index < [dict get $case buffers]} {incr index} {
  set buffer [odb::dbInst_create $block $master "skew_case_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "skew_case_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "skew case: [dict get $case buffers] [dict get $case cell] ahead of [$victim getName]/CLK"

write_db $::env(SKEW_OUT)
