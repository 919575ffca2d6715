source flow/$::env(BLOCK)/setup.tcl

set step $::env(STAGE)
load_stage [expr {$step eq "place_global" ? "pdn" : "place_global"}]
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

if {$step eq "place_global"} {
  # Each macro output drives its capture register with no cell between, because the read path has no time to
  # spare. The kit's Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, which no load meets, and repair would
  # otherwise buffer all 768 of these nets.
  set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "direction == output"]
  set_dont_touch [get_nets -of_objects $sram_outputs]

  buffer_ports

  # port buffers at their pins
  # Left to the placer, a register-port input's buffer moved 800 um towards its loads. The timing view then gave
  # the chip 0.18 pF at the pin, lumped, where the block's own timing saw the wire's resistance shield it, and the
  # two disagreed by up to 35 ps. Each buffer is held at its pin through global placement and legalized later.
  set core [$block getCoreArea]
  set anchored {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set ends {}
    foreach iterm [$net getITerms] {
      if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend ends $iterm }
    }
    if {[llength $ends] != 1} continue
    set inst [[lindex $ends 0] getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend anchored $inst
  }
  puts "place: [llength $anchored] port buffers held at their pins"

  source flow/stages/regions.tcl
  global_placement -timing_driven -routability_driven -density $placement_density
  foreach inst $anchored {
    $inst setPlacementStatus PLACED
  }
  source flow/stages/stitch.tcl
  source flow/stages/scan_tree.tcl
  source flow/stages/capture.tcl

  source flow/stages/ports.tcl
  source [flow_file spares.tcl]

  global_connect
  check_spares place_global
  save_stage place_global
} else {
  source flow/stages/macro_ties.tcl
  estimate_parasitics -placement
  repair_design
  repair_timing -setup
  settle_regions
  detailed_placement
  check_placement -verbose

  # The regions have done their work once the cells are legal. Kept, they would push the clock tree and repair
  # buffers of later stages out to their edges, far from the loads.
  foreach region [$block getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
  }
  report_design_area
  report_worst_slack -max
  global_connect
  check_spares place
  save_stage place
}
