# ECO eco1: spare cell connections

# Connect the spare cells as the table gives
# The spare gates and their tie nets are dont-touch in the layout's database, so each keeps that flag once wired.
set block [ord::get_db_block]
set changed {}
set handle [open $::env(CONNECTIONS)]
set connections 0
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} continue
  lassign $line inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco1: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "eco1: no pin $pin_name on $inst_name" }
  set old [$iterm getNet]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "eco1: new net $net_name"
  }
  $iterm connect $net
  $inst setDoNotTouch $touch
  dict set changed $net_name 1
  incr connections
}
close $handle
puts "eco1: $connections pins connected, [dict size $changed] nets changed"

# Check that each changed net has one driver and a load
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers [llength [$net getBTerms]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads < 1} { error "eco1: net $name has $drivers drivers and $loads loads" }
}
