# ----------------------------------------------------------------------
# rule_report.tcl : manufacturability rule report of a database
# ----------------------------------------------------------------------

set database $::env(RULE_DB)
set output   $::env(RULE_REPORT)

# Rules
set padding_sites   1
set reserved_layer  M7
set reserved_period 4
set trunk_low       M5
set trunk_high      M7

source [file join [file dirname [info script]] rules.tcl]
read_db $database

set results [list \
  padding        "one free site each side of every cell with five or more signal pins, scan flop and clock gate" \
                 [rule_padding $padding_sites] \
  reserved_track "one $reserved_layer track in $reserved_period free of block wires, vias and pins" \
                 [rule_reserved_tracks $reserved_layer $reserved_period] \
  clock_trunk    "clock nets above the leaf buffers on $trunk_low to $trunk_high, apart from pin vias" \
                 [rule_clock_trunk clk $trunk_low $trunk_high]]

set handle [open $output w]
puts $handle "Rule report of $database"
set failures 0
foreach {name rule result} $results {
  set verdict [expr {[dict get $result passed] ? "pass" : "FAIL"}]
  incr failures [expr {![dict get $result passed]}]
  puts [format "  %-4s  %-14s %s" $verdict $name [dict get $result summary]]
  puts $handle ""
  puts $handle "$name: $rule"
  puts $handle "  $verdict: [dict get $result summary]"
  if {[dict exists $result limits]} {
    puts $handle "  [dict get $result limits]"
  }
  set offenders [dict get $result offenders]
  foreach offender [lrange $offenders 0 49] {
    puts $handle "    $offender"
  }
  if {[llength $offenders] > 50} {
    puts $handle "    and [expr {[llength $offenders] - 50}] more"
  }
}
close $handle

puts "rule_report: written to $output"
if {$failures > 0} {
  puts "rule_report: FAIL ($failures rules)"
  exit 1
}
puts "rule_report: PASS"
exit 0
