# core reset at the hub
# The synchronized core reset reaches a gate enable in every unit. Left to the placer, its synchronizer and
# test-mode bypass stood at the north end of the west strip, and the buffered reset to display 1's gates ran
# 2.2 mm for 1.25 mm of distance. From the middle of the centre channel, next to the BIST controller, no
# gate is more than about 1.2 mm away.
set stage_2 [$block findInst u_core_reset_sync.u_sync.u_stage_2]
set cells [unit_cells {u_core_reset_sync.*}]
foreach iterm [[[$stage_2 findITerm Q] getNet] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $stage_2} { lappend cells [$iterm getInst] }
}
foreach inst $cells {
  if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
}
set mbist_box [lindex [[$block findRegion mbist] getBoundaries] 0]
set reset_top [expr {[microns [$mbist_box yMin]] - 2 * [microns [[[lindex [$block getRows] 0] getSite] getHeight]]}]
# The box leaves room for the first buffers of the reset tree, which join the region once placed in it.
set height 30.0
create_region core_reset $cells [list [list $centre_left [expr {$reset_top - $height}] $centre_right $reset_top]]

