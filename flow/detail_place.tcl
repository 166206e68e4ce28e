# Port buffers, electrical repair and detailed placement
source flow/setup.tcl
open_stage 7_stitch

estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# Every endpoint timed, with the stitched chains in. Endpoints that the reset bound alone times are not
# counted by check_setup, and are left out here.
file mkdir $build/reports
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay \
  > $build/reports/check_setup.rpt
set report [open $build/reports/check_setup.rpt]
set untimed {}
foreach line [split [read $report] "\n"] {
  set pin [string trim $line]
  if {![string match "  *" $line]} {
    continue
  }
  set exempt 0
  foreach pattern $reset_endpoints {
    if {[string match $pattern $pin]} {
      set exempt 1
    }
  }
  if {!$exempt} {
    lappend untimed $pin
  }
}
close $report
require {[llength $untimed] == 0} "[llength $untimed] pins untimed, first [lindex $untimed 0]"

save_stage 8_dpl
