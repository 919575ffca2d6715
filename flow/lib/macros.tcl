# The chunk buffer macros as {instance display bank}, found by master and named u_buffer_D/u_bank_B/u_macro with
# whatever separator synthesis wrote.
proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    if {![regexp {u_buffer_(\d+)\W+u_bank_(\d+)\W+u_macro$} [$inst getName] -> display bank]} {
      error "macro [$inst getName] is not named u_buffer_D/u_bank_B/u_macro"
    }
    lappend found [list $inst $display $bank]
  }
  if {[llength $found] != 12} {
    error "expected 12 $::sram_master macros, found [llength $found]"
  }
  return $found
}
