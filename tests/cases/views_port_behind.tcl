# in_eol's setup arc 1 ns longer in the derivative's slow Liberty view, which keeps in_valid (0.34 ns of slack
# against in_eol's 1.97 ns) the worst input of the input stream
set view mutarex_ssp_wide_slow.lib
set start [string first {pin("in_eol") } $text]
if {$start < 0} { error "the view has no in_eol pin" }
set end [string first "\n    \}\n" $text $start]
set pin [string range $text $start $end]
set setup [string first "timing_type : setup_rising;" $pin]
if {$setup < 0} { error "in_eol has no setup arc" }
set last [expr {$setup + [string first "\n      \}\n" [string range $pin $setup end]]}]
regsub -all {\-?\d+\.\d+} [string range $pin $setup $last] {[format %.5f [expr {& + 1.0}]]} tables
set pin [string replace $pin $setup $last [subst -novariables -nobackslashes $tables]]
set text [string replace $text $start $end $pin]
