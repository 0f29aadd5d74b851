# Scan insertion

source flow/load.tcl
source flow/$::env(PART)/plan.tcl
source flow/domains.tcl
set stage_dir $::env(STAGE_DIR)

# Swap every DFFHQN for the SDFH of the same size and flavour
# SDFH gives QN of D while SE is 0, so the function stays. odb can't swap masters with more pins, so each flop is
# made again under its own name. The synchronizer flops with an asynchronous reset have no scan twin and stay.
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} continue
  set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN VDD VSS} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  if {$group ne "NULL"} { $group addInst $inst }
  lappend swapped $inst
}
puts "scan: [llength $swapped] flops swapped"

# Find the clock port behind a clock pin
# The walk goes back through buffers and through clock gates by their clock input, so a gated register counts under
# the clock of the tree's root.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} break
    set next "NULL"
    set clock_input [$driver findITerm CLK]
    if {$clock_input ne "NULL"} {
      set next [$clock_input getNet]
    } else {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Sort the scan flops by clock and domain
# The engine's chains shift on eng_clk in VDD_SW and the always-on chains on fab_clk in VDD_AO. Chains never mix the
# two, so they need no lockup latch. The clock gates pass every edge while scan_en is high, so the gated and the
# free-running registers of one root shift together.
set groups {}
foreach inst $swapped {
  set clock [clock_port [$inst findITerm CLK]]
  set group [$inst getGroup]
  set domain [expr {$group ne "NULL" && [string match ao_* [$group getName]] ? "ao" : "sw"}]
  dict lappend groups "$clock $domain" $inst
}
dict for {key members} $groups {
  puts "scan: [llength $members] flops on $key"
}
foreach key [dict keys $groups] {
  if {$key ni {"eng_clk sw" "fab_clk ao"}} {
    error "scan: flops on '$key' fit no chain"
  }
}

# Make a net for a port or a pin that has none
proc net_of {object name} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $object connect $net
  }
  return $net
}

# Split scan_en into an always-on and a switched branch
# Clock gates and scan flops of both domains read scan_en, and the always-on ones must see it while VDD_SW is off.
# A port buffer in the band feeds a buffer there for the always-on loads and one just above the band for the
# engine's. Both nets up to those buffers are dont-touch, because repair would otherwise build one tree over all
# loads and name its buffers after the engine, which leaves the band's scan enables behind switched cells.
proc enable_buffer {name master x y group} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  if {$group ne ""} { [$block findGroup $group] addInst $inst }
  return $inst
}
set scan_enable [net_of [$block findBTerm scan_en] scan_en]
set always_on_loads {}
set switched_loads {}
foreach iterm [$scan_enable getITerms] {
  set group [[$iterm getInst] getGroup]
  if {$group ne "NULL" && [string match ao_* [$group getName]]} {
    lappend always_on_loads $iterm
  } else {
    lappend switched_loads $iterm
  }
  $iterm disconnect
}
set pin_box [[$block findBTerm scan_en] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set port_buffer [enable_buffer scan_en_port_buffer BUFx4_ASAP7_75t_R $pin_x [expr {$band_y0 + $row_height}] ao_band]
set always_on_buffer [enable_buffer scan_en_ao_buffer BUFx4_ASAP7_75t_R [expr {$pin_x + 1.0}] \
  [expr {$band_y0 + $row_height}] ao_band]
set core_buffer [enable_buffer scan_en_core_buffer BUFx4_ASAP7_75t_R $pin_x [expr {$band_y1 + $row_height}] ""]
[$port_buffer findITerm A] connect $scan_enable
set port_net [odb::dbNet_create $block scan_en_buffered]
[$port_buffer findITerm Y] connect $port_net
[$always_on_buffer findITerm A] connect $port_net
[$core_buffer findITerm A] connect $port_net
set scan_enable_ao [odb::dbNet_create $block scan_en_ao]
[$always_on_buffer findITerm Y] connect $scan_enable_ao
set scan_enable_sw [odb::dbNet_create $block scan_en_sw]
[$core_buffer findITerm Y] connect $scan_enable_sw
foreach iterm $always_on_loads {
  $iterm connect $scan_enable_ao
}
foreach iterm $switched_loads {
  $iterm connect $scan_enable_sw
}
foreach object [list $scan_enable $port_net $port_buffer] {
  $object setDoNotTouch 1
}
puts "scan: scan_en split into [llength $always_on_loads] always-on and [llength $switched_loads] switched loads"

# Connect the scan enables
foreach inst [dict get $groups "eng_clk sw"] {
  [$inst findITerm SE] connect $scan_enable_sw
}
foreach inst [dict get $groups "fab_clk ao"] {
  [$inst findITerm SE] connect $scan_enable_ao
}

# Place one ring stage in a column at an end of the band
# Each register takes the row nearest its port, so the ring runs straight in from the pins. The registers are
# placed before any other cell and stay FIRM, so placement and legalization build the rest around them.
proc place_ring_stage {stage prefix} {
  set block [ord::get_db_block]
  set um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  global core_x0 core_x1 band_y0 band_y1

  # Find the registers and the heights of their ports
  # The stage holds {hdr, data}, so bit i is the i-th port with the data bits first. Names keep the netlist's
  # escapes (q\[5\]).
  set ports {}
  foreach part {data hdr} {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[string match ${prefix}_${part}* [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lappend ports {*}[lsort -dictionary $names]
  }
  set targets {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_aon/u_ring_([a-z]+)\.q\\?\[(\d+)\\?\]} [$inst getName] -> name bit] || $name ne $stage} continue
    set box [[$block findBTerm [lindex $ports $bit]] getBBox]
    lappend targets [list [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  if {[llength $targets] != [llength $ports]} {
    error "scan: [llength $targets] registers in u_ring_$stage for [llength $ports] ports"
  }

  # List the band's rows with what already stands in them
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($band_y0 * $um) || [$box yMax] > round($band_y1 * $um)} continue
    dict set rows [$box yMin] [list $row {}]
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[dict exists $rows [$box yMin]]} {
      lassign [dict get $rows [$box yMin]] row taken
      lappend taken [list [$box xMin] [$box xMax]]
      dict set rows [$box yMin] [list $row $taken]
    }
  }

  # Fill a column 6 um wide, starting 2 um in from the core edge
  set site [[[lindex [dict values $rows] 0 0] getSite] getWidth]
  if {$stage eq "west"} {
    set start [expr {round(($core_x0 + 2.0) * $um)}]
  } else {
    set start [expr {round(($core_x1 - 2.0) * $um)}]
  }
  set reach [expr {round(6.0 * $um)}]
  set placed 0
  foreach target [lsort -integer -index 0 $targets] {
    lassign $target y inst
    set width [[$inst getMaster] getWidth]
    set done 0
    foreach row_y [lsort -integer -command [list apply {{y a b} {expr {abs($a - $y) - abs($b - $y)}}} $y] [dict keys $rows]] {
      lassign [dict get $rows $row_y] row taken
      set origin [[$row getBBox] xMin]
      for {set step 0} {$step * $site <= $reach} {incr step} {
        if {$stage eq "west"} {
          set x [expr {$origin + (($start - $origin) / $site + $step) * $site}]
        } else {
          set x [expr {$origin + (($start - $origin) / $site - $step) * $site - $width}]
          set x [expr {$origin + (($x - $origin) / $site) * $site}]
        }
        set free 1
        foreach span $taken {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
        }
        if {!$free} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lappend taken [list $x [expr {$x + $width}]]
        dict set rows $row_y [list $row $taken]
        set done 1
        break
      }
      if {$done} break
    }
    if {!$done} { error "scan: no room for [$inst getName] at the $stage end of the band" }
    incr placed
  }
  puts "scan: $placed registers of u_ring_$stage placed at the $stage end of the band"
}

# Pin the ring registers under their ports
place_ring_stage west ring_in
place_ring_stage east ring_out

# Place once for the flop locations
global_placement -density 0.6
puts "scan: first placement done"

# Order one chain through its flops
# The chain runs north through the west half of its stripe and back south through the east half, snaking across
# bins 3 um tall, so that it starts and ends near the scan pins in the south. The flops of one clock net stay
# together, in the order of their centre along that path, because neighbours on different gated branches differ
# in clock arrival by more than a shift path's delay, and each such pair would need hold buffers.
proc order_chain {members} {
  set xs [lsort -integer [lmap inst $members { lindex [$inst getLocation] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set bin [expr {3 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set path_key [list apply {{middle bin x y} {
    set row [expr {$y / $bin}]
    if {$x < $middle} {
      return [list 0 $row [expr {$row % 2 ? -$x : $x}]]
    }
    return [list 1 [expr {-$row}] [expr {$row % 2 ? $x : -$x}]]
  }} $middle $bin]
  set by_clock {}
  foreach inst $members {
    dict lappend by_clock [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set groups {}
  dict for {clock flops} $by_clock {
    set keyed {}
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend keyed [list {*}[{*}$path_key $x $y] $inst]
    }
    set count [llength $flops]
    set centre [{*}$path_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend groups [list {*}$centre [lmap entry [lsort -command compare_keys $keyed] { lindex $entry 3 }]]
  }
  set ordered [concat {*}[lmap group [lsort -command compare_keys $groups] { lindex $group 3 }]]

  # Move a synchronizer's first stage off the end of the chain
  set last [expr {[llength $ordered] - 1}]
  for {set index $last} {$index > 0 && [string match *.stage1* [[lindex $ordered $index] getName]]} {incr index -1} {}
  if {$index != $last} {
    set moved [lindex $ordered $index]
    set ordered [linsert [lreplace $ordered $index $index] end $moved]
  }
  return $ordered
}

proc compare_keys {a b} {
  foreach i {0 1 2} {
    set difference [expr {[lindex $a $i] - [lindex $b $i]}]
    if {$difference != 0} { return [expr {$difference < 0 ? -1 : 1}] }
  }
  return 0
}

# Split a group into stripes by x, one chain each
proc split_chains {members count} {
  set sorted [lmap entry [lsort -integer -index 0 [lmap inst $members { list [lindex [$inst getLocation] 0] $inst }]] { lindex $entry 1 }]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chains [lrange $sorted [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
  }
  return $chains
}

# Stitch one chain from its scan_in port to the pin that carries it out
proc stitch {chain index tail label} {
  set block [ord::get_db_block]
  set previous [net_of [$block findBTerm scan_in\[$index\]] scan_in\[$index\]]
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [net_of [$inst findITerm QN] [$inst getName]_scan]
  }
  set old [$tail getNet]
  $tail disconnect
  $tail connect $previous

  # Remove the tie cell and buffers that held the pin low before
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set kind [[$driver getMaster] getName]
    if {![string match TIE* $kind] && ![string match BUF* $kind]} break
    set next "NULL"
    if {[string match BUF* $kind]} { set next [[$driver findITerm A] getNet] }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
  puts "scan: chain $index, [llength $chain] flops, from scan_in\[$index\] to $label"
}

# Stitch 14 engine chains into the scan_out clamps
set index 0
foreach members [split_chains [dict get $groups "eng_clk sw"] 14] {
  set clamp [$block findInst "u_aon/u_scan_out_clamp.g_bit\[$index\].u_and"]
  if {$clamp eq "NULL"} { error "scan: no clamp for scan_out\[$index\]" }
  stitch [order_chain $members] $index [$clamp findITerm A] [$clamp getName]/A
  incr index
}

# Stitch 2 always-on chains into their ports
foreach members [split_chains [dict get $groups "fab_clk ao"] 2] {
  stitch [order_chain $members] $index [$block findBTerm scan_out\[$index\]] scan_out\[$index\]
  incr index
}

# Save
write_db $stage_dir/scan.odb
write_def $stage_dir/scan.def
write_verilog $stage_dir/scan.v
source flow/report.tcl
report_stage scan $stage_dir
