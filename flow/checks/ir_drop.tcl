# ============================================================================
# ir_drop.tcl : static drop of one level, own estimate
# ============================================================================

# Stands in where a level has no sign-off report with its drop. Power comes
# from default switching activity at the typical corner, each memory draws
# 4 mW and each partition instance its own level's power, so the figures are
# estimates. Each net is fed over every node of its top supply layer.

set out $::env(CHECK_OUT)
file mkdir $out

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(CHECK_ROOT)/flow/scripts/layer_rc.tcl
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Power of cells, memories and partitions
# ----------------------------------------------------------------------------
set memory_watts 0.004
set memories 0
set block_watts 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $memory_watts
    incr memories
  } elseif {[dict exists $::env(CHECK_BLOCK_POWER) $master]} {
    set watts [expr {[dict get $::env(CHECK_BLOCK_POWER) $master] / 1000.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set block_watts [expr {$block_watts + $watts}]
  }
}

# Cell power without the memories' own view, which the fixed 4 mW replaces.
report_power > $out/power.rpt
set cell_watts ""
set macro_watts 0.0
set power_file [open $out/power.rpt]
foreach line [split [read $power_file] \n] {
  if {[regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> watts]} {
    set macro_watts $watts
  }
  if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> watts]} {
    set cell_watts [expr {$watts - $macro_watts}]
  }
}
close $power_file
if {$cell_watts eq ""} {
  puts "FAIL  ir  no total in $out/power.rpt"
  exit 1
}
set level_mw [expr {1000.0 * ($cell_watts + $memories * $memory_watts + $block_watts)}]

# ----------------------------------------------------------------------------
# Drop of each supply net
# ----------------------------------------------------------------------------
set supply $::env(CHECK_VOLTS)
set table [open $out/ir.tsv w]
puts $table "net\tdrop_pct\tdrop_mv\tpower_mw\tsupply_v"
foreach {net volts} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -source_type FULL -voltage_file $out/$net.voltage.csv

  # Worst pin of any instance against the ideal supply
  set worst 0.0
  set voltages [open $out/$net.voltage.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set fields [split $line ,]
    set value [lindex $fields end]
    if {[string is double -strict $value]} {
      set worst [expr {max($worst, abs($value - $volts))}]
    }
  }
  close $voltages
  puts $table [format "%s\t%.4f\t%.3f\t%.2f\t%.3f" $net [expr {100.0 * $worst / $supply}] [expr {1000.0 * $worst}] $level_mw $supply]
}
close $table
puts "ir estimate written to $out/ir.tsv, level power [format %.2f $level_mw] mW"
