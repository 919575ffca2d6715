# spare cluster 0 taken out of a DEF, with its tie-off nets and the supply pins of its cells
set removed [regexp -all -line {^\s*- spare_0_\w+ \S+ \+} $text]
if {!$removed} { error "the DEF holds no spare cluster 0" }
regsub -all -line {^\s*- spare_0_\w+ \S+ \+[^;]*;\n} $text {} text
set nets_removed [regsub -all {\n\s*- spare_0_low_\d+ [^;]*;} $text {} text]
if {!$nets_removed} { error "the DEF holds no net spare_0_low_N" }
regsub -all {\( spare_0_\w+ \w+ \)} $text {} text
regexp {\nCOMPONENTS (\d+) ;} $text -> components
regsub {\nCOMPONENTS \d+ ;} $text "\nCOMPONENTS [expr {$components - $removed}] ;" text
regexp {\nNETS (\d+) ;} $text -> nets
regsub {\nNETS \d+ ;} $text "\nNETS [expr {$nets - $nets_removed}] ;" text
