# Insertion delay and skew of each clock at one corner, on a level's routed database and our extraction
source flow/setup.tcl

set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set spef $::env(CLOCK_SPEF)
set out $::env(CLOCK_OUT)
set name "clock report $level $corner"
file mkdir $out
set lines {}
set failed 0

proc note {text} {
  lappend ::lines "$::name: $text"
  puts "$::name: $text"
}

proc fail {text} {
  set ::failed 1
  note "FAIL $text"
}

# One corner alone in the session, so that no arrival mixes corners. Insertion delay is quoted without
# the SDC's derates for variation.
read_db $database
read_libraries $corner
read_constraints
unset_timing_derate
set_propagated_clock [all_clocks]

# A clock that still leaves its port on one net has no tree, and its figures would mean nothing
set fanout_limit 8
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] == 0} {
    fail "$clock_name has no source"
    continue
  }
  set loads [llength [get_pins -of_objects [get_nets -of_objects [lindex $sources 0]]]]
  if {$loads > $fanout_limit + 1} {
    fail "$clock_name drives $loads pins from its port, so it has no clock tree"
  }
}
if {$failed} {
  note "FAIL"
  exit 1
}
read_spef $spef

# Test and reset inputs reach every register and say nothing of the data interfaces
set quiet_inputs {scan_en test_mode scan_in* core_rst_n ring_rst_n}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  set port_name [get_full_name $port]
  set quiet 0
  foreach pattern $quiet_inputs {
    if {[string match $pattern $port_name]} {
      set quiet 1
    }
  }
  if {!$quiet} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}

# Instances next to the ports: the first registers behind each data input, the last ones ahead of each output
set port_instances [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  set pin_name [get_full_name $pin]
  if {[string first / $pin_name] > 0} {
    dict set port_instances [file dirname $pin_name] 1
  }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  set pin_name [get_full_name $pin]
  if {[string first / $pin_name] > 0} {
    dict set port_instances [file dirname $pin_name] 1
  }
}

# Late arrival at a set of clock pins: count, least, mean and most (ns)
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
      fail "no arrival at [get_full_name $pin]"
      continue
    }
    lappend values $value
  }
  if {[llength $values] == 0} {
    return {}
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set values [lsort -real $values]
  return [list [llength $values] [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

proc report_group {clock group pins} {
  set figures [arrivals $pins]
  if {[llength $figures] == 0} {
    return
  }
  lassign $figures count least mean most
  note [format "%s %s: %d clock pins, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $clock $group $count $least $most $mean [expr {$most - $least}]]
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  set registers {}
  set port_registers {}
  set macros {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set instance [get_cells -of_objects $pin]
    set master [get_property $instance ref_name]
    if {$master eq "sre_port"} {
      continue
    }
    if {[string match RM_IHPSG13_* $master]} {
      lappend macros $pin
    } elseif {[dict exists $port_instances [get_full_name $instance]]} {
      lappend port_registers $pin
      lappend registers $pin
    } else {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0} {
    fail "$clock_name clocks no register"
    continue
  }
  report_group $clock_name registers $registers
  report_group $clock_name "port registers" $port_registers
  report_group $clock_name SRAMs $macros

  # At the top, the partitions' clock pins, whose own insertion their timing views carry
  set block_pins {}
  foreach pin [get_fanout -from $sources -endpoints_only -flat] {
    set pin_name [get_full_name $pin]
    if {[string match g_port*u_port/* $pin_name]} {
      lappend block_pins $pin
    }
  }
  report_group $clock_name "partition pins" $block_pins
}

if {$failed} {
  note "FAIL"
} else {
  note "every clock reported"
}
set summary [open $out/${level}_$corner.txt w]
puts $summary [join $lines "\n"]
close $summary
exit $failed
