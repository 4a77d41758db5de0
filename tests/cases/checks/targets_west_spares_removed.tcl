# Target check, bad input: the spare groups in the west third of the core are removed

set block [ord::get_db_block]
set core [$block getCoreArea]
set limit [expr {[$core xMin] + [$core dx] / 3}]
set removed {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> group] && [[$inst getBBox] xMax] < $limit} {
    lappend removed $group
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
puts "targets: bad input, [llength [lsort -unique $removed]] spare groups removed from the west third"
