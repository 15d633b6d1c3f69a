# ============================================================================
# handoff_slack.tcl : worst slack of one SDC at one corner
# ============================================================================

source [file join [file dirname [info script]] handoff_design.tcl]

set output $::env(HANDOFF_OUT)

# As at sign-off: the SDC is read, then every clock is propagated.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

proc ps {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

# {group slack} of the worst path of each group in a report_checks text.
proc worst_by_group {text} {
  set found {}
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^\s*Path Group: (.+?)\s*$} $line -> group]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      if {$group eq ""} {
        fail "a slack line without a path group in $::env(HANDOFF_SDC)"
      }
      dict set found $group $slack
      set group ""
    }
  }
  return $found
}

set rows {}

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 1 -digits 3]
  set groups [worst_by_group $text]
  if {![dict size $groups]} {
    fail "no $check path at all"
  }
  dict for {group slack} $groups {
    lappend rows [list $check group $group $slack]
  }
}

# ----------------------------------------------------------------------------
# Clocks, by capturing clock
# ----------------------------------------------------------------------------
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {check side} {setup max hold min} {
    with_output_to_variable text [list report_checks -path_delay $side -to $clock -group_path_count 1 -digits 3]
    set groups [worst_by_group $text]
    set worst ""
    dict for {group slack} $groups {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend rows [list $check clock $name [ps $worst]]
  }
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Each port's own worst slack, so that a budget whose paths are not the
# worst of their group still shows.
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  lappend rows [list setup port $name [ps [expr {[get_property $port slack_max] * 1.0}]]]
  lappend rows [list hold  port $name [ps [expr {[get_property $port slack_min] * 1.0}]]]
}

set handle [open $output w]
puts $handle [join {check scope name slack_ps} \t]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
puts "written $output ([llength $rows] rows)"
