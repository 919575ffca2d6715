# scan enable tree again
# A display's banks face two channels here, so a gate moved to the centre of its loads can land 300 um from the
# scan enable leaf that global placement gave it, and one leaf drove 0.51 pF. The tree is built again for the
# gates' new places, and its root buffer is again the port's buffer.
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
  if {[string match scan_en_* [$net getName]]} { $net setDoNotTouch 0 }
}
source flow/stages/scan_tree.tcl

# long gate enables
# The cell that ends a gate's enable stays with the enable logic, and a nand3b_1 drove 0.24 pF to a moved gate
# with a 3.2 ns slew. A gate more than 100 um from its enable's driver gets a buffer beside the driver.
set enable_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set enable [$inst findITerm GATE]
  set driver [[$enable getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [inst_centre $inst] gate_x gate_y
  lassign [inst_centre [$driver getInst]] driver_x driver_y
  if {abs($gate_x - $driver_x) + abs($gate_y - $driver_y) <= 100.0} continue
  drive_loads gate_enable_[incr enable_buffers] sg13g2_buf_4 [list $enable] [list $driver_x $driver_y]
}
puts "cts: $enable_buffers gate enables buffered beside their drivers"
