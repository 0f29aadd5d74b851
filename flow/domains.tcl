# Always-on supply assignment

# List the boxes of the always-on regions
proc always_on_boxes {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach name {ao_band ao_island} {
    foreach box [[$block findRegion $name] getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Tell whether a cell is on VDD_AO
# A cell is always-on if it is in an always-on group, or placed with its centre inside an always-on region. The
# taps, endcaps and later buffers in the band and the island are caught by the second rule.
proc is_always_on {inst boxes} {
  set group [$inst getGroup]
  if {$group ne "NULL" && [string match ao_* [$group getName]]} {
    return 1
  }
  if {![$inst isPlaced]} {
    return 0
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Move the VDD pins of always-on cells to VDD_AO
proc connect_always_on {} {
  set block [ord::get_db_block]
  set always_on [$block findNet VDD_AO]
  set boxes [always_on_boxes]
  set moved 0
  set total 0
  foreach inst [$block getInsts] {
    if {![is_always_on $inst $boxes]} continue
    set iterm [$inst findITerm VDD]
    if {$iterm eq "NULL"} continue
    incr total
    if {[$iterm getNet] ne $always_on} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $always_on
      $inst setDoNotTouch $kept
      incr moved
    }
  }

  # Mark every supply connection special
  # Repair copies a cell's supply connections as plain ones, which global_connect leaves alone. A DEF then lists
  # them under NETS, where a reader of the supply nets misses them.
  set marked 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
      $iterm setSpecial
      incr marked
    }
  }
  puts "domains: $total cells on VDD_AO, $moved moved there now, $marked supply connections marked special"
  return $total
}

# Remove the rows that touch a box, with the taps on them
# An empty row between domains keeps their rails and wells apart.
proc clear_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set box [list [expr {round($x0 * $um)}] [expr {round($y0 * $um)}] [expr {round($x1 * $um)}] [expr {round($y1 * $um)}]]
  set removed 0
  foreach row [$block getRows] {
    set outline [$row getBBox]
    if {[$outline xMax] <= [lindex $box 0] || [$outline xMin] >= [lindex $box 2]} continue
    if {[$outline yMax] <= [lindex $box 1] || [$outline yMin] >= [lindex $box 3]} continue
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[[$inst getMaster] isBlock]} continue
      if {[$cell xMin] >= [$outline xMin] && [$cell xMax] <= [$outline xMax] \
          && [$cell yMin] >= [$outline yMin] && [$cell yMax] <= [$outline yMax] && [$inst isPlaced]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbRow_destroy $row
    incr removed
  }
  return $removed
}

# Put new cells that serve the always-on domain into its regions
# Repair and scan add cells with no group. Those that repair makes inside u_aon carry its name and join ao_band at
# once. A new cell at the top joins the group of any always-on load, because a load that must stay powered can't hang
# on a VDD_SW driver. A new cell that drives only ports, such as an output buffer, joins the group of an always-on
# driver, so that the port stays driven while VDD_SW is off. The loop follows chains of such buffers.
proc adopt_new_cells {} {
  set block [ord::get_db_block]
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      set name [$inst getName]
      if {[string match u_core/* $name]} continue
      set group "NULL"
      if {[string match u_aon/* $name]} { set group [$block findGroup ao_band] }
      foreach iterm [$inst getITerms] {
        if {$group ne "NULL" || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          foreach load [$net getITerms] {
            set load_group [[$load getInst] getGroup]
            if {$load ne $iterm && $load_group ne "NULL" && [string match ao_* [$load_group getName]]} {
              set group $load_group
              break
            }
          }
        } elseif {[$iterm isInputSignal]} {
          set output [lsearch -inline -not [lmap other [$inst getITerms] { expr {[$other isOutputSignal] ? $other : ""} }] ""]
          if {$output eq "" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] > 1} continue
          foreach driver [$net getITerms] {
            set driver_group [[$driver getInst] getGroup]
            if {[$driver isOutputSignal] && $driver_group ne "NULL" && [string match ao_* [$driver_group getName]]} {
              set group $driver_group
              break
            }
          }
        }
      }
      if {$group ne "NULL"} {
        $group addInst $inst
        incr adopted
        set changed 1
      }
    }
  }
  puts "domains: $adopted new cells joined the always-on regions"
  return $adopted
}

# Stop the stage if a switched cell stands between an input and its always-on loads
# The walk follows buffers and inverters from the port. A load that must keep working with VDD_SW off can't hang on
# a driver that loses its supply with the engine.
proc check_always_on_input {port} {
  set block [ord::get_db_block]
  set boxes [always_on_boxes]
  set loads 0
  set buffers {}
  set problems {}
  set seen {}
  set queue [list [list [[$block findBTerm $port] getNet] {}]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net switched
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
      set outputs [lmap pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set pin } else continue
      }]
      set on [is_always_on $inst $boxes]
      if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential]} {
        if {$on} {
          dict set buffers [$inst getName] 1
          lappend queue [list [[lindex $outputs 0] getNet] $switched]
        } else {
          lappend queue [list [[lindex $outputs 0] getNet] [concat $switched [list [$inst getName]]]]
        }
      } elseif {$on} {
        incr loads
        if {[llength $switched] > 0} {
          lappend problems "[$inst getName]/[[$iterm getMTerm] getName] behind [join $switched {, }]"
        }
      }
    }
  }
  if {[llength $problems] > 0} {
    error "domains: $port reaches always-on loads through switched cells: [join $problems {; }]"
  }
  if {$loads == 0} {
    error "domains: $port reaches no always-on load"
  }
  puts "domains: $port reaches $loads always-on pins through [dict size $buffers] always-on buffers and no switched one"
}
