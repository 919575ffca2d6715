# every timing arc of in_ready taken out of the slow Liberty view
set view mutarex_ssp_slow.lib
set start [string first {pin("in_ready") } $text]
if {$start < 0} { error "the view has no in_ready pin" }
set end [string first "\n    \}\n" $text $start]
set pin [string range $text $start $end]
while {[set arc [string first "timing() \{" $pin]] >= 0} {
  set depth 0
  for {set index [expr {$arc + 9}]} {$index < [string length $pin]} {incr index} {
    switch -- [string index $pin $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} break }
    }
  }
  set pin [string replace $pin $arc $index]
}
set text [string replace $text $start $end $pin]
