# ============================================================================
# handoff_sdc.tcl : stand-alone SDC of one level, mode and corner
# ============================================================================

source [file join [file dirname [info script]] handoff_design.tcl]

set project_sdc $::env(HANDOFF_SDC)
set output      $::env(HANDOFF_OUT)
set helper      /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Commands of the project SDC, one at a time
# ----------------------------------------------------------------------------
# Every command runs at global level, as read_sdc runs it. A command that
# sources the helper or keeps a helper's result in a variable is dropped,
# and the recorded value takes the variable's place in the later commands.
set handle [open $project_sdc]
set lines [split [read $handle] \n]
close $handle
if {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}

proc render {word} {
  if {![catch {sta::object_type $word} type] && $type eq "Pin"} {
    return "\[get_pins {[sta::get_full_name $word]}\]"
  }
  return $word
}

set helper_procs {}
set results [dict create]
set body {}
set pending ""
foreach line $lines {
  if {$pending eq ""} {
    set trimmed [string trim $line]
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
      lappend body $line
      continue
    }
  }
  append pending $line \n
  if {![info complete $pending]} {
    continue
  }
  set command [string trimright $pending \n]
  set pending ""
  set words [regexp -inline -all {\S+} $command]

  if {[lindex $words 0] eq "source" && [lindex $words 1] eq $helper} {
    set before [info commands ::*]
    uplevel #0 $command
    foreach name [info commands ::*] {
      if {$name ni $before} {
        lappend helper_procs [string trimleft $name :]
      }
    }
    lappend body "# The final layout has its clock tree." "set_propagated_clock \[all_clocks\]"
    continue
  }

  if {[regexp {^set\s+(\w+)\s+\[\s*(\w+)\s+([^\]]*)\]\s*$} $command -> name procedure arguments]
      && $procedure in $helper_procs} {
    if {$procedure ne "at_mean_arrival"} {
      fail "$project_sdc: no rule for the helper's $procedure"
    }
    set value [uplevel #0 $command]
    if {"-reference_pin" ni $value} {
      fail "$project_sdc: at_mean_arrival $arguments gave no reference pin, so the clock tree was not seen"
    }
    dict set results $name [join [lmap word $value {render $word}]]
    set clock [lindex $value [expr {[lsearch -exact $value -clock] + 1}]]
    set mean [format %.1f [mean_clock_arrival $clock $handoff_corner]]
    lappend body "# $clock reaches its registers at a mean of $mean ps at the $handoff_corner corner."
    continue
  }

  uplevel #0 $command
  dict for {name value} $results {
    set command [regsub -all "\\{\\*\\}\\\$$name\\M" $command [string map {\\ \\\\ & \\&} $value]]
  }
  lappend body $command
}
if {$pending ne ""} {
  fail "$project_sdc ends inside a command"
}
if {![llength $helper_procs]} {
  fail "$project_sdc does not source $helper"
}

# ----------------------------------------------------------------------------
# Stand-alone file
# ----------------------------------------------------------------------------
foreach line $body {
  if {[string index [string trim $line] 0] eq "#"} {
    continue
  }
  foreach word [regexp -inline -all {[\w:$]+} $line] {
    if {$word eq "source" || [string trimleft $word :] in $helper_procs
        || ([string index $word 0] eq "\$" && [string range $word 1 end] in [dict keys $results])} {
      fail "the stand-alone SDC still holds '$word'"
    }
  }
}

# The banner gets a line of its own for the generated file.
set banner_end [lsearch -exact -start 1 $body [lindex $body 0]]
if {$banner_end < 0 || ![regexp {^# (\S+) : (.*)$} [lindex $body 1] -> file_name description]} {
  fail "$project_sdc has no banner"
}
set rule [lindex $body 0]
set header [list $rule "# [file rootname $file_name].$handoff_corner.sdc : $description, $handoff_corner corner, stand-alone" $rule "" \
  "# Written by flow/checks/handoff_sdc.tcl (make handoff) from the committed" \
  "# $file_name on the final layout, for the $handoff_corner corner only. Port" \
  "# budgets count from the clock pin of the register nearest the mean clock" \
  "# arrival at that corner, which the helper of the committed file chose."]

set handle [open $output w]
puts $handle [join [concat $header [lrange $body [expr {$banner_end + 1}] end]] \n]
close $handle
puts "written $output ([join [dict keys $results] {, }] from at_mean_arrival)"
