# setup slack by path class at CORE_PERIOD_NS, func mode, slow corner
# DATABASE, SDC, CLOCKS (ideal or propagated), OUT and TITLE are required; SPEF is optional, else the placement
# estimate

foreach name {DATABASE SDC CLOCKS OUT TITLE CORE_PERIOD_NS CELL_LIB_SLOW SRAM_LIB_SLOW RC_SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "path_classes: $name is not set" }
}
foreach name {DATABASE SDC CELL_LIB_SLOW SRAM_LIB_SLOW RC_SETTINGS} {
  if {![file readable $::env($name)]} { error "path_classes: $name names no readable file: $::env($name)" }
}
if {$::env(CLOCKS) ni {ideal propagated}} { error "path_classes: CLOCKS is ideal or propagated, not $::env(CLOCKS)" }

read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_db $::env(DATABASE)
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} { error "path_classes: SPEF names no readable file: $::env(SPEF)" }
  read_spef $::env(SPEF)
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  source $::env(RC_SETTINGS)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# classes in the order tried, each {name start end} with glob patterns on the full start and end names
# an endpoint that no class takes counts as other, so the table covers every endpoint
set sram_out {u_buffer_*.u_bank_*.u_macro/A_DOUT*}
set macro_in {u_buffer_*.u_bank_*.u_macro/A_*}
set classes [list \
  [list "SRAM A_DOUT to capture register" $sram_out {u_buffer_*.capture_*}] \
  [list "BIST" {u_mbist*} *] \
  [list "BIST" * {u_mbist*}] \
  [list "BIST" {u_buffer_*.u_collar_*} *] \
  [list "BIST" * {u_buffer_*.u_collar_*}] \
  [list "register port crossing" {u_reg_port.*} *] \
  [list "register port crossing" {reg_*} *] \
  [list "register port crossing" * {u_reg_port.*}] \
  [list "in_valid to gate enables" {in_valid} {*/GATE}] \
  [list "in_valid to flops" {in_valid} *] \
  [list "other inputs" {in_*} *] \
  [list "other inputs" {out*_credit} *] \
  [list "reset and other gate enables" {u_core_reset_sync.*} *] \
  [list "reset and other gate enables" {core_rst_n} *] \
  [list "reset and other gate enables" * {*/GATE}] \
  [list "drain through the room counters to the stall flop" {u_packetizer_*.drain_*} {u_parser.u_rate_model.*}] \
  [list "capture to transfer" {u_buffer_*.capture_*} {u_packetizer_*.transfer*}] \
  [list "capture to output register" {u_buffer_*.capture_*} {u_packetizer_*}] \
  [list "request to macro pins" {u_packetizer_*} $macro_in] \
  [list "request to macro pins" {u_buffer_*.read_*} $macro_in] \
  [list "parser to writer and the write bus to the macros" {u_parser.*} {u_buffer_*.u_writer.*}] \
  [list "parser to writer and the write bus to the macros" {u_buffer_*.u_writer.*} $macro_in] \
  [list "parser to writer and the write bus to the macros" {u_parser.*} $macro_in] \
  [list "parser to packetizers" {u_parser.*} {u_packetizer_*}] \
  [list "writer to packetizer" {u_buffer_*} {u_packetizer_*}] \
  [list "within a packetizer" {u_packetizer_*} {u_packetizer_*}] \
  [list "outputs" * {out*}] \
  [list "outputs" * {in_ready}] \
]
set order {}
foreach class $classes { if {[lindex $class 0] ni $order} { lappend order [lindex $class 0] } }
lappend order other

proc class_of {start end} {
  foreach class $::classes {
    lassign $class name from to
    if {[string match $from $start] && [string match $to $end]} { return $name }
  }
  return other
}

# one path for each setup endpoint
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $paths]} { error "path_classes: no setup paths in the timing graph" }
foreach name $order { dict set worst $name {} ; dict set failing $name 0 ; dict set endpoints $name 0 }
set ranked {}
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack eq "" || $slack eq "INF"} continue
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set name [class_of $start $end]
  dict incr endpoints $name
  if {$slack < 0} { dict incr failing $name }
  set old [dict get $worst $name]
  if {$old eq "" || $slack < $old} { dict set worst $name $slack }
  lappend ranked [list $slack $name $path]
}

set report [open $::env(OUT) w]
puts $report "$::env(TITLE)"
puts $report "period $::env(CORE_PERIOD_NS) ns, func, slow corner, clocks $::env(CLOCKS), parasitics $parasitics"
set ranked [lsort -real -index 0 $ranked]
set total_negative 0.0
foreach entry $ranked { if {[lindex $entry 0] < 0} { set total_negative [expr {$total_negative + [lindex $entry 0]}] } }
puts $report [format "worst setup slack %.3f ns, total negative slack %.3f ns, endpoints %d" \
  [lindex $ranked 0 0] $total_negative [llength $ranked]]
puts $report ""
puts $report [format "%-52s %10s %8s %10s" "path class" "worst ns" "failing" "endpoints"]
foreach name $order {
  if {![dict get $endpoints $name]} {
    puts $report [format "%-52s %10s %8d %10d" $name "-" 0 0]
  } else {
    puts $report [format "%-52s %10.3f %8d %10d" $name [dict get $worst $name] [dict get $failing $name] [dict get $endpoints $name]]
  }
}
puts $report ""
puts $report "worst ten paths"
set index 0
foreach entry [lrange $ranked 0 9] {
  lassign $entry slack name path
  incr index
  puts $report [format "%2d %8.3f  %-48s %s -> %s" $index $slack $name \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
foreach entry [lrange $ranked 0 9] {
  set path [lindex $entry 2]
  set file [open $::env(OUT) a]
  puts $file "\n== [lindex $entry 1]: [get_full_name [get_property $path endpoint]]"
  close $file
  with_output_to_variable text { report_checks -path_delay max -fields {cap fanout} -digits 3 \
    -from [get_property $path startpoint] -to [get_property $path endpoint] }
  set file [open $::env(OUT) a]
  puts $file $text
  close $file
}
puts "path_classes: [llength $ranked] endpoints in [llength $order] classes, written to $::env(OUT)"
