# in_valid moved from the west edge to the east edge, at the same height and on the same layer
set view mutarex_ssp.lef
regexp {SIZE (\S+) BY} $text -> width
if {![regexp -indices {PIN in_valid\n(?:[^\n]*\n)*?\s+RECT\s+(\S+) \S+ (\S+) } $text -> left right]} {
  error "the abstract has no in_valid rectangle"
}
set pin_width [expr {[string range $text {*}$right] - [string range $text {*}$left]}]
set text [string replace $text {*}$right $width]
set text [string replace $text {*}$left [format %.3f [expr {$width - $pin_width}]]]
