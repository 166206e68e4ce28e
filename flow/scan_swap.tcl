# Scan flip-flops in place of the plain ones, before the power grid
source flow/setup.tcl
open_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set plain_master [$db findMaster $plain_flop]
set scan_master [$db findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan twin has the same pins and adds SCD and SCE. SCE joins scan_en at once; SCD waits for the
# stitch after global placement.
set plain_pins [lsort [lmap term [$plain_master getMTerms] {$term getName}]]
set scan_pins [lsort [lmap term [$scan_master getMTerms] {$term getName}]]
set added_pins {}
foreach pin $scan_pins {
  if {$pin ni $plain_pins} {
    lappend added_pins $pin
  }
}
require {[lsort $added_pins] eq {SCD SCE}} "$scan_flop adds $added_pins to $plain_flop, not SCD and SCE"

set swapped 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $plain_master} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

set remaining [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $plain_flop]]
require {$remaining == 0} "$remaining flip-flops of $plain_flop are left"
puts "scan swap: $swapped flip-flops are now $scan_flop"

save_stage 2_scan
