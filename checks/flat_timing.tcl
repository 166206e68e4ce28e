# Flat timing of sre_top with the partition's netlist and parasitics in each of its copies
source flow/setup.tcl
source flow/extract.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set port_netlist $::env(FLAT_PORT_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set port_spef $::env(FLAT_PORT_SPEF)
set copies [dict keys $partitions]
set name ${mode}_$corner
file mkdir $out

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "flat timing $::name: $message"
}

# Ends the run with its summary line when an input could not be read
proc stop_on_failures {} {
  if {[llength $::failures] > 0} {
    set line "flat timing $::name: FAIL before timing, [lindex $::failures 0]"
    set summary [open $::out/$::name.summary w]
    puts $summary $line
    close $summary
    puts $line
    exit 1
  }
}

# The first lines of a SPEF must name the level and carry the corner's capacitance scale. The flow and
# sign-off both scale one extraction by its unit (flow/extract.tcl), so a file of another corner differs
# only there.
proc check_spef_header {file design} {
  set source [open $file]
  set header [read $source 2000]
  close $source
  if {![regexp {\*DESIGN "([^"]*)"} $header -> found_design]} {
    fail "$file has no *DESIGN line"
    return
  }
  if {$found_design ne $design} {
    fail "$file is the SPEF of $found_design, not of $design"
  }
  set scale [dict get $::capacitance_scale $::corner]
  if {![regexp {\*C_UNIT ([0-9.eE+-]+) PF} $header -> found_scale]} {
    fail "$file has no capacitance unit in picofarads"
  } elseif {abs($found_scale - $scale) > 1e-6} {
    fail "$file has a capacitance unit of $found_scale PF, where the $::corner corner has $scale"
  }
}

# Paths of a report_checks call as dicts of group, startpoint, endpoint and slack (ns), worst first
proc find_paths {args} {
  with_output_to_variable text [list report_checks {*}$args -format json]
  set paths {}
  set path {}
  foreach line [split $text \n] {
    if {[regexp {^  "(path_group|startpoint|endpoint|slack)": "?([^"]*)"?,?$} $line -> key value]} {
      dict set path $key [string map {\\\\ \\ \\" \"} $value]
      if {$key eq "slack"} {
        dict set path slack [expr {$value * 1e9}]
        lappend paths $path
        set path {}
      }
    }
  }
  lsort -real -index end $paths
}

proc instance_of {pin} {
  set slash [string last / $pin]
  if {$slash < 0} {
    return "port $pin"
  }
  string range $pin 0 $slash-1
}

proc path_line {path} {
  format "%9.3f  %-10s  %s  ->  %s" [dict get $path slack] [dict get $path path_group] \
    [instance_of [dict get $path startpoint]] [instance_of [dict get $path endpoint]]
}

proc worst_slack {paths} {
  if {[llength $paths] == 0} {
    return ""
  }
  dict get [lindex $paths 0] slack
}

proc slack_text {slack} {
  if {$slack eq ""} {
    return "none"
  }
  format %+.3f $slack
}

proc pattern_of {path} {
  string map {[ \\[ ] \\]} $path
}

proc copy_pins {copy patterns} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins [pattern_of $copy]/$pattern]
  }
  return $pins
}

# Register pins under one copy
proc register_pins {prefix kind} {
  set pins {}
  foreach pin [all_registers $kind] {
    if {[string match [pattern_of $prefix]* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Inputs
foreach file [list $top_netlist $port_netlist $top_spef $port_spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
stop_on_failures
check_spef_header $top_spef sre_top
check_spef_header $port_spef sre_port
stop_on_failures

# Libraries of the corner
read_liberty [dict get $cell_libs $corner]
foreach lib [macro_libs $corner] {
  read_liberty $lib
}

# Partition alone
# Its own constraints give the figure that flat hold inside each copy is held against.
read_verilog $port_netlist
if {![link_design -no_black_boxes sre_port]} {
  fail "$port_netlist does not link as sre_port"
}
stop_on_failures
read_spef $port_spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {[catch {read_sdc constraints/sre_port.sdc} message]} {
  fail "constraints/sre_port.sdc: $message"
}
stop_on_failures
set alone_hold [find_paths -path_delay min -from [all_registers -clock_pins] -to [all_registers -data_pins]]

# Flat netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes sre_top]} {
  fail "$top_netlist and $port_netlist do not link as sre_top"
}
stop_on_failures
foreach copy $copies {
  if {[llength [get_cells -quiet [pattern_of $copy]]] != 1} {
    fail "$top_netlist has no instance $copy"
  }
}
stop_on_failures

# Parasitics
# Every driver that has a load must be annotated. The annotation report also lists unconnected outputs
# such as Q_N, which are skipped.
if {[catch {read_spef $top_spef} message]} {
  fail "$top_spef: $message"
}
foreach copy $copies {
  if {[catch {read_spef -path $copy $port_spef} message]} {
    fail "$port_spef in $copy: $message"
  }
}
stop_on_failures
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^Found ([0-9]+) partially} $line -> partial] && $partial > 0} {
    fail "$partial drivers are annotated only in part"
  }
  if {![string match " *" $line]} {
    continue
  }
  set pin [get_pins -quiet [string trim $line]]
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    incr unannotated
    if {$unannotated <= 10} {
      puts "unannotated: [string trim $line]"
    }
  }
}
if {$unannotated > 0} {
  fail "$unannotated nets have no parasitics"
}
stop_on_failures

# Constraints of the mode, as sign-off reads them behind the tree
if {[catch {read_sdc constraints/sre_top.sdc} message]} {
  fail "constraints/sre_top.sdc: $message"
}
stop_on_failures

# Worst paths
set setup_paths [find_paths -path_delay max -group_path_count 10 -sort_by_slack]
set hold_paths [find_paths -path_delay min -group_path_count 10 -sort_by_slack]
set setup_worst [worst_slack $setup_paths]
set hold_worst [worst_slack $hold_paths]
with_output_to_variable text {report_tns -digits 3}
if {![regexp {tns max ([-0-9.]+)} $text -> setup_total]} {
  set setup_total unknown
}

# Ring hops
# Each partition's ring stop drives its ring_out pins from a register, and the next stop takes them into
# a register, so every hop is one ring_clk path through one copy's pins.
set ring_in_pins {ring_in_data[*] ring_in_valid}
set ring_out_pins {ring_out_data[*] ring_out_valid}
lassign $copies copy0 copy1 copy2 copy3
set hops [list \
  "ring_in register to $copy0" [copy_pins $copy0 $ring_in_pins] \
  "$copy0 to $copy1" [copy_pins $copy0 $ring_out_pins] \
  "$copy1 to the top's ring node" [copy_pins $copy1 $ring_out_pins] \
  "the top's ring node to $copy2" [copy_pins $copy2 $ring_in_pins] \
  "$copy2 to $copy3" [copy_pins $copy2 $ring_out_pins] \
  "$copy3 to ring_out" [copy_pins $copy3 $ring_out_pins]]
set hop_rows {}
set ring_pins {}
foreach {hop pins} $hops {
  lappend ring_pins {*}$pins
  set setup [lindex [find_paths -path_delay max -through $pins] 0]
  set hold [lindex [find_paths -path_delay min -through $pins] 0]
  lappend hop_rows [list $hop $setup $hold]
}

# Corridor
# The buffer read, descriptor, page and release pins of every copy face the top region across the north
# corridor.
set corridor_groups {
  "to the top" {rd_rsp_valid rd_rsp_data[*] desc_valid desc_last desc_data[*]}
  "from the top" {rd_req_valid rd_req_addr[*] desc_ready free_valid free_page[*] release_valid release_context[*]}
}
set corridor_rows {}
set corridor_pins {}
foreach copy $copies {
  foreach {direction patterns} $corridor_groups {
    set pins [copy_pins $copy $patterns]
    lappend corridor_pins {*}$pins
    set setup [lindex [find_paths -path_delay max -through $pins] 0]
    set hold [lindex [find_paths -path_delay min -through $pins] 0]
    lappend corridor_rows [list "$copy $direction" $setup $hold]
  }
}
set corridor_setup [find_paths -path_delay max -through $corridor_pins -group_path_count 10]
set corridor_hold [find_paths -path_delay min -through $corridor_pins -group_path_count 10]

# Hold inside each copy against the partition alone
set partition_rows {}
set partition_flat_worst ""
foreach copy $copies {
  set flat [find_paths -path_delay min -from [register_pins $copy/ -clock_pins] \
    -to [register_pins $copy/ -data_pins]]
  if {[llength $flat] == 0} {
    fail "no hold path between registers inside $copy"
    continue
  }
  set slack [worst_slack $flat]
  if {$partition_flat_worst eq "" || $slack < $partition_flat_worst} {
    set partition_flat_worst $slack
  }
  lappend partition_rows [list $copy [lindex $flat 0]]
}
if {[llength $alone_hold] == 0} {
  fail "no hold path between registers in the partition alone"
}
set alone_worst [worst_slack $alone_hold]

# Report
set report [open $out/$name.rpt w]
puts $report "Flat timing of sre_top, mode $mode, corner $corner"
puts $report ""
puts $report "Top netlist       $top_netlist"
puts $report "Top SPEF          $top_spef"
puts $report "Partition netlist $port_netlist"
puts $report "Partition SPEF    $port_spef, in [join $copies {, }]"
puts $report ""
puts $report [format "Worst setup slack %s ns, setup TNS %s ns" [slack_text $setup_worst] $setup_total]
puts $report [format "Worst hold slack  %s ns" [slack_text $hold_worst]]

puts $report "\nWorst setup paths (slack, group, start instance -> end instance)"
foreach path [lrange $setup_paths 0 9] {
  puts $report [path_line $path]
}
puts $report "\nWorst hold paths"
foreach path [lrange $hold_paths 0 9] {
  puts $report [path_line $path]
}

puts $report "\nRing hops, worst setup and hold"
set hop_setup_worst ""
set hop_hold_worst ""
foreach row $hop_rows {
  lassign $row hop setup hold
  puts $report "  $hop"
  foreach {kind path} [list setup $setup hold $hold] {
    if {$path eq ""} {
      fail "no $kind path on the ring hop $hop"
      continue
    }
    puts $report "    $kind [path_line $path]"
    set slack [dict get $path slack]
    set worst [set hop_${kind}_worst]
    if {$worst eq "" || $slack < $worst} {
      set hop_${kind}_worst $slack
    }
  }
}

puts $report "\nCorridor, worst setup and hold of each copy's pins to and from the top region"
foreach row $corridor_rows {
  lassign $row group setup hold
  puts $report "  $group"
  foreach {kind path} [list setup $setup hold $hold] {
    if {$path eq ""} {
      fail "no $kind path through $group"
      continue
    }
    puts $report "    $kind [path_line $path]"
  }
}
puts $report "\nWorst corridor setup paths"
foreach path [lrange $corridor_setup 0 9] {
  puts $report [path_line $path]
}
puts $report "\nWorst corridor hold paths"
foreach path [lrange $corridor_hold 0 9] {
  puts $report [path_line $path]
}

puts $report "\nHold between registers inside each copy, flat and in the partition alone"
puts $report [format "  %-18s %9s %9s %9s  %s" copy flat alone change "flat endpoint"]
foreach row $partition_rows {
  lassign $row copy path
  set slack [dict get $path slack]
  set change ""
  if {$alone_worst ne ""} {
    set change [slack_text [expr {$slack - $alone_worst}]]
  }
  puts $report [format "  %-18s %9s %9s %9s  %s" $copy [slack_text $slack] [slack_text $alone_worst] $change \
    [instance_of [dict get $path endpoint]]]
}
if {$alone_worst ne ""} {
  puts $report [format "  %-18s %9s %9s %9s  %s" alone "" [slack_text $alone_worst] "" \
    [instance_of [dict get [lindex $alone_hold 0] endpoint]]]
}
close $report

# Worst paths in full
set details $out/${name}_paths.rpt
report_checks -path_delay max -format full_clock -digits 3 > $details
report_checks -path_delay min -format full_clock -digits 3 >> $details
foreach pins [list $corridor_pins $ring_pins] {
  report_checks -path_delay max -through $pins -format full_clock -digits 3 >> $details
  report_checks -path_delay min -through $pins -format full_clock -digits 3 >> $details
}

# Summary
foreach slack [list $setup_worst $hold_worst] {
  if {$slack ne "" && $slack < 0} {
    fail "negative slack"
    break
  }
}
set result [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
set line [format "flat timing %s: setup %s ns, hold %s ns, ring hop setup %s hold %s, corridor setup %s hold %s,\
 hold inside partitions %s flat against %s alone, %s" $name [slack_text $setup_worst] [slack_text $hold_worst] \
  [slack_text $hop_setup_worst] [slack_text $hop_hold_worst] \
  [slack_text [worst_slack $corridor_setup]] [slack_text [worst_slack $corridor_hold]] \
  [slack_text $partition_flat_worst] [slack_text $alone_worst] $result]
set summary [open $out/$name.summary w]
puts $summary $line
close $summary
puts $line
exit [expr {$result eq "PASS" ? 0 : 1}]
