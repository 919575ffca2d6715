# spare cluster 0 taken out of a DEF, with its low net and the supply pins of its cells
set removed [regexp -all -line {^\s*- spare_0_\w+ \S+ \+} $text]
if {!$removed} { error "the DEF holds no spare cluster 0" }
regsub -all -line {^\s*- spare_0_\w+ \S+ \+[^;]*;\n} $text {} text
if {![regsub {\n\s*- spare_0_low [^;]*;} $text {} text]} { error "the DEF holds no net spare_0_low" }
regsub -all {\( spare_0_\w+ \w+ \)} $text {} text
regexp {\nCOMPONENTS (\d+) ;} $text -> components
regsub {\nCOMPONENTS \d+ ;} $text "\nCOMPONENTS [expr {$components - $removed}] ;" text
regexp {\nNETS (\d+) ;} $text -> nets
regsub {\nNETS \d+ ;} $text "\nNETS [expr {$nets - 1}] ;" text
