source flow/$::env(BLOCK)/setup.tcl

load_stage floorplan
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Every flop becomes its scan twin under the same name, with its test enable on scan_en. The scan data pins stay
# open until the chains are stitched after the first global placement.
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} { lappend flops $inst }
}

foreach flop $flops {
  set name [$flop getName]
  set twin [[ord::get_db] findMaster [dict get $scan_twins [[$flop getMaster] getName]]]
  set connections {}
  foreach iterm [$flop getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}
puts "scan: [llength $flops] flops replaced by scan flops"

save_stage scan
