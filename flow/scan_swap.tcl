source flow/settings.tcl
open_stage 1_floorplan

set db [ord::get_db]
set scan_enable [[[block] findBTerm scan_en] getNet]

# the layout tool inserts no scan here, so each flop is rebuilt under its own name as its scan twin
set flops {}
foreach inst [[block] getInsts] {
  if {[dict exists $scan_flops [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
set kept {}
foreach inst $flops {
  set name [$inst getName]
  if {[regexp $sync_first_stage $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flops [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create [block] $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept"
foreach name $kept {
  puts "  kept $name"
}
report_design_area
save_stage 2_scan
