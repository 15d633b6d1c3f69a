# ============================================================================
# clock_repair.tcl : memories onto the tree, then timing repair
# ============================================================================

source $::env(DESIGN_HOME)/scripts/floorplan_util.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memory clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each memory gets a tree buffer of its own, fed from the net that feeds the
# nearest leaf buffer of ungated registers, so that it is clocked like the
# registers that feed it and read it. A leaf net taken directly ran tens of
# microns to the memory and slowed the clock edge at every register on it.
# Leaves behind a clock gate are never taken: they would gate the memory.
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer_pin {iterm} {
  return [expr {$iterm ne "" && [string match BUF* [[[$iterm getInst] getMaster] getName]]}]
}

proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_pin $net]
    if {![is_buffer_pin $driver]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Leaf buffers of the register tree: {instance x y}
proc leaf_buffers {} {
  set leaves {}
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_pin $net]
    if {[is_buffer_pin $driver] && [ungated $net]} {
      lassign [$driver getAvgXY] found x y
      lappend leaves [list [$driver getInst] $x $y]
    }
  }
  return $leaves
}

if {[info exists ::memory_clock_pins] && [llength $::memory_clock_pins]} {
  set memories [dict create]
  foreach iterm $::memory_clock_pins {
    dict lappend memories [[$iterm getInst] getName] $iterm
  }
  set leaves [leaf_buffers]
  dict for {name iterms} $memories {
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf buffer x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    set feed [[$best findITerm A] getNet]
    set pins {}
    foreach iterm $iterms {
      $iterm connect $feed
      lappend pins [sta::db_to_sta_pin $iterm]
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
      -buffer_name memory_clock -net_name memory_clock
  }
  puts "Memories on the register tree: [dict size $memories]"
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which
# the SDC finds only once the tree is built.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Setup repair at placement folds some input buffers into the logic behind
# them, and outputs may be driven from far inside: at the top, a bank output
# whose buffer stood 165 um from its pin missed the slew limit on the top's
# wire. Each input that meets logic other than buffers, inverters, registers
# and clock gates gets a buffer again, and each output that no buffer or
# inverter within 10 um drives gets one beside its pin. The port keeps the
# net of its own name. These and the buffers that already stood at a port
# are held by dont_touch through the repairs to come.
proc is_buffer_cell {name} {
  return [expr {[string match BUF* $name] || [string match HB* $name] || [string match INV* $name]}]
}

proc is_logic {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  return [expr {![$master isSequential] && ![is_buffer_cell $name] && ![string match ICG* $name]}]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# A clock gate's enable is captured on the gate's own clock, which leaves
# the tree about 140 ps ahead of the registers. Where PORT_GATE_BUFFER is
# set, a hold-buffer cell (HB*) at a port that drives a gate's enable takes
# that master before it is held: at the miss partition an HB1xp67 there
# needed a repair buffer behind it and missed setup by 9 to 16 ps.
proc gate_buffer_size {inst} {
  if {![info exists ::env(PORT_GATE_BUFFER)] || ![string match HB* [[$inst getMaster] getName]]} {
    return
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"} {
      puts "Port buffer [$inst getName] on a clock gate's enable: [[$inst getMaster] getName] to $::env(PORT_GATE_BUFFER)"
      replace_cell [sta::db_inst_to_sta $inst] $::env(PORT_GATE_BUFFER)
      return
    }
  }
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set near [expr {round(10.0 * [dbu])}]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [driver_pin $net]
    if {$driver eq ""} {
      continue
    }
    set box [$bterm getBBox]
    lassign [$driver getAvgXY] found driver_x driver_y
    set reach [expr {abs($driver_x - [$box xMin]) + abs($driver_y - [$box yMin])}]
    if {[is_buffer_cell [[[$driver getInst] getMaster] getName]] && $reach <= $near} {
      set_dont_touch [sta::db_inst_to_sta [$driver getInst]]
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$port_buffers]
    set inner [odb::dbNet_create $block port_net_$port_buffers]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    set bare 0
    foreach iterm [$net getITerms] {
      if {[is_logic $iterm]} {
        set bare 1
      }
    }
    if {!$bare} {
      # The buffers that already stand at the port are kept: the setup
      # repair after global routing removed one at the bank
      # (mreq_entry_credit[1]), which left the port on an AND gate.
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer_cell [[[$iterm getInst] getMaster] getName]]} {
          gate_buffer_size [$iterm getInst]
          set_dont_touch [sta::db_inst_to_sta [$iterm getInst]]
        }
      }
      continue
    }
    set buffer [insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] \
                  -buffer_cell [$buffer_master getName] -buffer_name port_buffer -net_name port_net]
  }
  set_dont_touch [get_cells [$buffer getName]]
  incr port_buffers
}
global_connect
puts "Port buffers put back: $port_buffers"

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_timing_helper

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# The functional SDC holds scan_en at 0, and the repairs and even the wire
# estimates leave a constant net alone, but it switches in shift mode:
# sign-off found up to 104 scan inputs at 0.41 to 0.43 ns against the
# 0.32 ns limit. Hold repair also shrinks the tree's cells to make room,
# since no slew of a constant net holds it back. After the other repairs
# the tree is estimated and repaired with the case analysis lifted, keeping
# 35% of the slew limit for the routed wires, and its cells are then held
# by dont_touch.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
  unset_case_analysis $scan_enable
  estimate_parasitics -placement
  repair_design -slew_margin 35 -cap_margin 20
  set_case_analysis 0 $scan_enable

  set tree {}
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer_cell [[$inst getMaster] getName]] && [$inst getName] ni $tree} {
        lappend tree [$inst getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  foreach name $tree {
    set_dont_touch [sta::db_inst_to_sta [$block findInst $name]]
  }
  puts "Scan enable tree: [llength $tree] cells held"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_clock_skew > $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
