# ----------------------------------------------------------------------
# port_skew.tcl : clock arrival at port registers, one corner
# ----------------------------------------------------------------------

set database $::env(PORT_SKEW_DB)
set corner   $::env(PORT_SKEW_CORNER)
set spef     $::env(PORT_SKEW_SPEF)

source $::env(IRT_ROOT)/flow/setup.tcl

# setup.tcl asks for eight threads, and the own checks keep to four
set_thread_count 4

proc fail {message} {
  puts "port_skew: FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------

# Only this corner's Liberty is read. With both corners loaded, OpenSTA
# gives clk_ctrl the slow latency up to the divider gate at the fast
# corner as well.
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}
read_db $database
source $platform/liberty_suppressions.tcl
suppress_message STA 1140
suppress_message STA 1111
define_corners $corner
foreach file [corner_libraries [dict get {slow SS fast FF} $corner]] {
  read_liberty -corner $corner $file
}

# The mean-arrival helper that common.sdc sources propagates the clocks
# before it picks the port delay reference pins when this flag is set
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

if {$spef ne ""} {
  read_spef $spef
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "no annotation report after reading $spef"
  }

  # The flow writes no parasitics for nets without loads, so only the
  # drivers of loaded nets count as missing
  set block [ord::get_db_block]
  set missing {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    set bterm [$block findBTerm $driver]
    set iterm [$block findITerm $driver]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } elseif {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } else {
      fail "unannotated driver $driver is not in $database"
    }
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend missing $driver
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] loaded nets have no parasitics in $spef, first driver [lindex $missing 0]"
  }
  set parasitics [file tail $spef]
} else {
  read_parasitic_estimates
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}

proc is_flop {inst} {
  regexp {^(DFF|SDF)} [get_property $inst ref_name]
}

# {interface clock} to instance names. The scan interface is each
# chain's first flop, at its SI pin, and its last, since the functional
# constraints give scan_in and scan_out a budget on clk_core as they do
# the other interfaces' ports.
set groups {}
foreach {interface input_ports data_pin output_ports} {
  event  event_*   D  event_*
  alert  alert_*   D  alert_*
  s_axi  s_axi_*   D  s_axi_*
  scan   scan_in*  SI scan_out*
} {
  set registers {}
  set inputs [get_ports -quiet -filter "direction == input" $input_ports]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {[get_property $pin is_port]} continue
      if {[get_property $pin lib_pin_name] eq $data_pin && [is_flop [$pin instance]]} {
        dict set registers [get_full_name [$pin instance]] 1
      }
    }
  }
  set outputs [get_ports -quiet -filter "direction == output" $output_ports]
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property $pin is_port]} continue
      if {[is_flop [$pin instance]]} {
        dict set registers [get_full_name [$pin instance]] 1
      }
    }
  }

  foreach name [dict keys $registers] {
    if {![dict exists $clock_pins $name]} {
      fail "port register $name has no clock pin"
    }
    set clocks [lsort [lmap clock [get_property [dict get $clock_pins $name] clocks] {get_full_name $clock}]]
    if {![llength $clocks]} {
      fail "no clock reaches port register $name"
    }
    dict lappend groups [list $interface [join $clocks +]] $name
  }
}

foreach expected {{event clk_core} {alert clk_core} {s_axi clk_ctrl} {scan clk_core}} {
  if {![dict exists $groups $expected]} {
    fail "no port register in group [join $expected { on }]"
  }
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# Clock cells other than gates from the clock port to a register. A
# generated clock's path starts at its source pin, so the walk goes on
# from the clock input of the gate that drives it.
proc clock_stages {pin} {
  set register [get_full_name [$pin instance]]
  set stages {}
  for {set hop 0} {$hop < 8} {incr hop} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      fail "no clock path to [get_full_name $pin]"
    }
    set pins [$path pins]
    foreach path_pin $pins {
      if {[get_property $path_pin is_port]} continue
      set inst [$path_pin instance]
      if {[get_full_name $inst] eq $register} continue
      if {[regexp {^ICG} [get_property $inst ref_name]]} continue
      dict set stages [get_full_name $inst] 1
    }
    set source [lindex $pins end]
    if {[get_property $source is_port]} {
      return [dict size $stages]
    }
    set pin ""
    foreach input [get_pins -of_objects [$source instance] -filter "direction == input"] {
      if {[sta::is_clock $input]} {
        set pin $input
      }
    }
    if {$pin eq ""} {
      fail "clock path to $register starts at [get_full_name $source], which has no clock input"
    }
  }
  fail "clock path to $register passes more than eight clock sources"
}

# Arrival is taken midway between early and late, as the port budgets
# are, and counted from the clock's own rising edge
set treeless {}
set lines {}
dict for {group names} $groups {
  lassign $group interface clock_names
  set edge [[sta::find_clock [lindex [split $clock_names +] 0]] time rise]
  set arrivals {}
  set depths {}
  foreach name $names {
    set pin [dict get $clock_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2.0 - [sta::time_sta_ui $edge]}]

    set stages [clock_stages $pin]
    lappend depths $stages
    if {!$stages} {
      lappend treeless $name
    }
  }

  set minimum [tcl::mathfunc::min {*}$arrivals]
  set maximum [tcl::mathfunc::max {*}$arrivals]
  set mean    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set buffers [format %d-%d [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
  lappend lines [format "  %-9s %-9s %9d %8.1f %8.1f %8.1f %8.1f %8s" $interface $clock_names \
    [llength $names] $minimum $mean $maximum [expr {$maximum - $minimum}] $buffers]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

puts "port_skew: $database, $corner corner, parasitics $parasitics"
puts [format "  %-9s %-9s %9s %8s %8s %8s %8s %8s" interface clock registers min mean max spread buffers]
foreach line $lines {
  puts $line
}

set registers [llength [lsort -unique [concat {*}[dict values $groups]]]]
set treeless [lsort -unique $treeless]
if {[llength $treeless]} {
  fail "no clock tree, [llength $treeless] of $registers port registers have no clock buffer, first [lindex $treeless 0]"
}
puts "port_skew: PASS: $corner corner, $registers port registers"
exit 0
