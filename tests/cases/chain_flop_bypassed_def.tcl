# One parser flop taken off its scan chain in a DEF: the next flop's SCD joins the net that fed the flop's SCD,
# and the flop's own SCD is left open.
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
set entries [regexp -all -inline {\n\s*- [^;]*;} [string range $text $nets_start $nets_end]]
set scd_entry {}
set q_entry {}
foreach entry $entries {
  foreach {- inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $entry] {
    switch $pin {
      SCD { dict set scd_entry $inst $entry }
      Q { dict set q_entry $inst $entry }
    }
  }
}
set chosen ""
foreach inst [lsort [dict keys $scd_entry]] {
  if {![string match u_parser.* $inst] || ![dict exists $q_entry $inst]} continue
  if {[regexp {\(\s*(\S+)\s+SCD\s*\)} [dict get $q_entry $inst] -> next]} {
    set chosen $inst
    break
  }
}
if {$chosen eq ""} { error "no parser flop drives the next SCD of its chain directly" }
set feed [dict get $scd_entry $chosen]
set out [dict get $q_entry $chosen]
set text [string map [list $feed [string map [list "( $chosen SCD )" "( $next SCD )"] $feed] \
  $out [string map [list "( $next SCD )" ""] $out]] $text]
