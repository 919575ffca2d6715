set design $::env(DESIGN)
set result $::env(VIEW_RESULT)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_verilog $::env(VIEW_NETLIST)
link_design $design

read_sdc $::env(VIEW_SDC)

# Each multicycle path of the file is run again with its head replaced, which notes its options with their
# objects.
set exceptions {}
proc note_multicycle_path {args} { lappend ::exceptions $args }
set file [open $::env(VIEW_SDC)]
set command ""
while {[gets $file line] >= 0} {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^\s*set_multicycle_path\M} $command]} {
    eval [regsub {^\s*set_multicycle_path} $command note_multicycle_path]
  }
  set command ""
}
close $file

proc option {arguments name} {
  set index [lsearch -exact $arguments $name]
  expr {$index < 0 ? {} : [lindex $arguments $index+1]}
}

# the path multiplier, the one word that is neither an option nor its value
proc multiplier {arguments} {
  set words {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$|^-comment$} $word]} {
      incr index
    } elseif {![string match -* $word]} {
      lappend words $word
    }
  }
  return [join $words]
}

# The endpoints of an exception are those of the paths that it matches, one path for each.
set file [open $result w]
puts $file "exceptions [llength $exceptions]"
foreach arguments $exceptions {
  set check [expr {"-hold" in $arguments ? "hold" : "setup"}]
  set multiplier [multiplier $arguments]
  set selection {}
  foreach name {-from -through -to} {
    set objects [option $arguments $name]
    if {[llength $objects]} { lappend selection $name $objects }
  }
  set paths [find_timing_paths -path_delay [expr {$check eq "hold" ? "min" : "max"}] {*}$selection \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set endpoints {}
  set captures 0
  set starts {}
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[dict exists $endpoints $endpoint]} continue
    dict set endpoints $endpoint 1
    if {[regexp {^u_buffer_[0-3]\.capture_[0-2]\[\d+\]\S*/D$} $endpoint]} { incr captures }
    set start [get_full_name [get_property $path startpoint]]
    if {$start ni $starts} { lappend starts $start }
  }
  # A macro's paths start at its data outputs.
  set macro_outputs [llength [lsearch -all -regexp $starts {^u_buffer_[0-3]\.u_bank_[0-2]\.u_macro/A_DOUT\[\d+\]$}]]
  puts $file [format "multicycle %s %s endpoints %d captures %d starts %d macro_outputs %d" $check $multiplier \
    [dict size $endpoints] $captures [llength $starts] $macro_outputs]
}
close $file
puts "views_exceptions: [llength $exceptions] multicycle paths in $::env(VIEW_SDC)"
