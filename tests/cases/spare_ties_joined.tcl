# the inputs of spare cluster 0's second tie-off net moved onto its first, whose tie cell then drives 16
proc net_span {text name} {
  set start [string first "\n- $name " $text]
  if {$start < 0} { set start [regexp -indices "\n\\s*- $name " $text range] ; set start [expr {$start ? [lindex $range 0] : -1}] }
  if {$start < 0} { error "the DEF holds no net $name" }
  list $start [string first ";" $text $start]
}
lassign [net_span $text spare_0_low_1] start end
set net [string range $text $start $end]
set loads [lsearch -all -inline -not [regexp -all -inline {\( spare_0_\w+ \w+ \)} $net] {( spare_0_tie_1 *}]
if {![llength $loads]} { error "spare_0_low_1 has no inputs" }
foreach load $loads { set net [string map [list "$load " "" " $load" ""] $net] }
set text [string replace $text $start $end $net]
lassign [net_span $text spare_0_low_0] start end
set net [string range $text $start $end]
regsub {(- spare_0_low_0 )} $net "\\1[join $loads { }] " net
set text [string replace $text $start $end $net]
