# One parser flop taken off its scan chain in a netlist: the next flop's SCD joins the net that fed the flop's
# SCD, and the flop's own SCD is tied low.
set statements [regexp -all -inline {\n\s*sg13g2_sdf\w+\s+(?:\\\S+ |\S+)\s*\([^;]*\);} $text]
set pin_nets {}
foreach statement $statements {
  regexp {sg13g2_sdf\w+\s+(\\\S+ |\S+)} $statement -> name
  set name [string trim $name]
  foreach pin {SCD Q} {
    if {[regexp "\\.$pin\\s*\\((\[^()\]*)\\)" $statement -> net]} {
      dict set pin_nets $name $pin [string trim $net]
      dict set pin_nets $name raw_$pin $net
    }
  }
  dict set pin_nets $name statement $statement
}
set by_scd {}
dict for {name pins} $pin_nets {
  if {[dict exists $pins SCD]} { dict set by_scd [dict get $pins SCD] $name }
}
set chosen ""
foreach name [lsort [dict keys $pin_nets]] {
  if {![string match {\\u_parser.*} $name] || ![dict exists $pin_nets $name Q]} continue
  if {[dict exists $by_scd [dict get $pin_nets $name Q]]} {
    set chosen $name
    set next [dict get $by_scd [dict get $pin_nets $name Q]]
    break
  }
}
if {$chosen eq ""} { error "no parser flop drives the next SCD of its chain directly" }
set feed [dict get $pin_nets $chosen raw_SCD]
set chosen_statement [dict get $pin_nets $chosen statement]
set next_statement [dict get $pin_nets $next statement]
regsub {\.SCD\s*\([^()]*\)} $chosen_statement ".SCD(1'b0)" chosen_new
regsub {\.SCD\s*\([^()]*\)} $next_statement [string map {\\ \\\\ & \\&} ".SCD($feed)"] next_new
set text [string map [list $chosen_statement $chosen_new $next_statement $next_new] $text]
