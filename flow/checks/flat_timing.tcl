# ============================================================================
# flat_timing.tcl : flat timing across the levels, one mode and corner
# ============================================================================

# Inputs come from the environment (CHECK_*), set by flow/checks.mk. Every
# level's netlist is linked under the top, and each partition instance gets
# its level's SPEF by read_spef -path.

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out    $::env(CHECK_OUT)
file mkdir $out

proc fail {message} {
  puts "FAIL  flat_timing $::mode $::corner: $message"
  exit 1
}

foreach path [concat $::env(CHECK_LIBS) $::env(CHECK_NETLISTS) $::env(CHECK_SDC)] {
  if {![file exists $path]} {
    fail "input $path is missing"
  }
}

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  puts "input  $netlist"
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# Each entry is INSTANCE=FILE, with "-" for the top itself.
set annotated 0
foreach entry $::env(CHECK_SPEFS) {
  lassign [split $entry =] instance spef
  if {![file exists $spef]} {
    fail "input $spef is missing"
  }
  puts "input  $spef ($instance)"
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
  incr annotated
}
if {!$annotated} {
  puts "note   no parasitics: wires are ideal"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# With a built tree the SDC counts port budgets from the propagated mean
# arrival, as at sign-off.
set propagated [expr {$::env(CHECK_PROPAGATED) eq "1"}]
set ::clock_tree_built $propagated
puts "input  $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)

# The memories inside the partitions have a typical view only, which the
# partition constraints derate by 10%; the top's constraints name none.
set memories [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $memories]} {
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late  -cell_delay 1.10 $memories
}

if {$propagated} {
  set_propagated_clock [all_clocks]
} else {
  puts "note   clocks are ideal: the inputs have no clock tree"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A driver that no SPEF reached, on a net with loads, means an instance path
# or a net that the SPEF did not match. Outputs that drive no load (the
# carry of a full adder used as a half adder) are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing [open [file join $out unannotated.txt] w]
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] < 2} {
      continue
    }
  }
  puts $missing $name
  incr unannotated
}
close $missing

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc ps {seconds} {
  if {abs($seconds) > 1e10} {
    return "none"
  }
  return [format %.1f [expr {$seconds * 1e12}]]
}

set report [file join $out timing.rpt]
set handle [open $report w]
puts $handle [lindex [split [string trim $annotation] \n] 0]
puts $handle "$unannotated unannotated drivers with loads"
close $handle

# Port budgets count from the mean clock arrival at the registers, which in
# a flat design takes in the partitions' registers as well and moves the
# reference away from the top's own. Sign-off judges the ports at the top
# against its own registers, so port paths are only reported here and the
# verdict rests on the paths that start and end inside the block.
set port_setup [sta::worst_slack_cmd max]
set port_hold  [sta::worst_slack_cmd min]
set handle [open $report a]
puts $handle "\nPort and internal paths, worst setup [ps $port_setup] ps, worst hold [ps $port_hold] ps\n"
close $handle
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report

set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

set setup_wns [sta::worst_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns  [sta::total_negative_slack_cmd min]

set handle [open $report a]
puts $handle "\nInternal paths, worst setup [ps $setup_wns] ps, worst hold [ps $hold_wns] ps\n"
close $handle
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -fields {slew capacitance fanout} -digits 3 >> $report

set figures [open [file join $out figures.tsv] w]
puts $figures [join {mode corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps port_setup_wns_ps
  port_hold_wns_ps propagated parasitics unannotated} \t]
puts $figures [join [list $mode $corner [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] [ps $hold_tns] \
  [ps $port_setup] [ps $port_hold] $propagated $annotated $unannotated] \t]
close $figures

# ----------------------------------------------------------------------------
# Clock arrival at the registers on paths between levels
# ----------------------------------------------------------------------------
# A register counts when a path from or to a partition pin starts or ends on
# it, on either side of the pin. Clock, scan and scan enable pins are left
# out. The late arrival of the rising edge at its clock pin is its insertion
# delay.
set registers [dict create]
foreach cell [all_registers -cells -edge_triggered] {
  dict set registers [get_full_name $cell] 1
}

set inputs {}
set outputs {}
foreach instance $::env(CHECK_PARTITIONS) {
  foreach pin [get_pins -quiet $instance/*] {
    set name [get_property $pin lib_pin_name]
    if {[regexp {^(clk|scan_en|scan_in|scan_out)(\[|$)} $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}

set ends {}
if {[llength $inputs]} {
  lappend ends {*}[get_fanout -from $inputs -flat -endpoints_only]
  lappend ends {*}[get_fanin -to $inputs -flat -startpoints_only]
}
if {[llength $outputs]} {
  lappend ends {*}[get_fanin -to $outputs -flat -startpoints_only]
  lappend ends {*}[get_fanout -from $outputs -flat -endpoints_only]
}

set port_registers [dict create]
foreach pin $ends {
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[dict exists $registers $name]} {
    dict set port_registers $name $cell
  }
}

set table [open [file join $out port_clocks.tsv] w]
puts $table "level\tregister\tclock\tarrival_ps"
foreach name [lsort [dict keys $port_registers]] {
  set clock_pin ""
  foreach pin [get_pins -of_objects [dict get $port_registers $name]] {
    if {[get_property $pin is_register_clock]} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    continue
  }
  set clock [lindex [get_property $clock_pin clocks] 0]
  if {$clock eq ""} {
    continue
  }
  with_output_to_variable arrivals [list report_arrival -digits 3 $clock_pin]
  if {![regexp "\\([get_name $clock] \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $arrivals -> late]} {
    continue
  }
  set level top
  foreach instance $::env(CHECK_PARTITIONS) {
    if {[string match $instance/* $name]} {
      set level $instance
    }
  }
  puts $table "$level\t$name\t[get_name $clock]\t$late"
}
close $table

puts "figures $mode $corner: setup WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps, hold WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps (ports: setup [ps $port_setup] ps, hold [ps $port_hold] ps)"
