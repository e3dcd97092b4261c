# umq_filter ECO round on the finished layout

# Cells resized by hand, as instance and master pairs. With none listed, the
# round repairs setup and hold on the extracted parasitics.
set resized {}

foreach {name master} $resized {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "ECO: no instance $name"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
}

if {[llength $resized] == 0} {
  repair_timing -setup -hold -hold_margin $eco_hold_margin {*}$repair_options \
    {*}[hold_repair_options $hold_missed_only]
}
