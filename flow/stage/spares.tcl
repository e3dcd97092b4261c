set stage_corners {ss SS}
source flow/stage/common.tcl
source flow/lib/spares.tcl
set stage_dir $build_dir/spares
file mkdir $stage_dir

open_stage $build_dir/place/2_place.odb
require_legal_macros $site_width $row_height
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# logic and fabric registers
set points {}
foreach inst [logic_cells] {
  lappend points [lmap value [inst_center $inst] {to_microns $value}]
}
set fabric {}
foreach iterm [[[[ord::get_db_block] findBTerm fab_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[is_register $inst] || [is_clock_gate $inst]} {
    lappend fabric [lmap value [inst_center $inst] {to_microns $value}]
  }
}
if {[llength $fabric] == 0} {
  flow_fail "no register on the fab_clk net"
}
puts "spares: [llength $points] cells, [llength $fabric] fabric registers"

# space
# The clock trunk row and the root buffer at the core_clk pin are kept clear.
read_rows
set root_x [lindex [bterm_center [[ord::get_db_block] findBTerm core_clk]] 0]
take_space [to_dbu $core_x0] [to_dbu [expr {$clock_trunk_y - $spine_clearance}]] \
  [to_dbu $core_x1] [to_dbu [expr {$clock_trunk_y + $row_height + $spine_clearance}]]
take_space [to_dbu [expr {$root_x - 4.0}]] [to_dbu $core_y0] \
  [to_dbu [expr {$root_x + 4.0}]] [to_dbu [expr {$core_y0 + 4.0}]]

# targets
# The fabric's clusters go to equal shares of its registers, cut along the
# longer side of their spread. Each lattice
# point then gets a cluster at the cell of its diamond nearest to it, since
# the point may lie on a macro, or one for each spare_dense_cells of its
# cells at the centroids of equal shares of them. A point with under a twentieth of
# that many cells gets none of its own. Cells left out of reach then get a
# cluster at a time, each where it reaches the most of them.
set targets {}
set spread {}
foreach axis {0 1} {
  set values [lsort -real [lmap point $fabric {lindex $point $axis}]]
  lappend spread [expr {[lindex $values end] - [lindex $values 0]}]
}
set axis [expr {[lindex $spread 1] > [lindex $spread 0] ? 1 : 0}]
foreach target [share_centroids $fabric $spare_fabric_clusters $axis] {
  lappend targets [list fab $target]
}
set origin_x [expr {($core_x0 + $core_x1) / 2}]
set origin_y [expr {($core_y0 + $core_y1) / 2}]
set diamonds {}
foreach point $points {
  dict lappend diamonds [lattice_key {*}$point $origin_x $origin_y $spare_pitch] $point
}
set populated {}
dict for {key members} $diamonds {
  lappend populated [list [llength $members] $key]
}
foreach entry [lsort -integer -decreasing -index 0 $populated] {
  lassign $entry count key
  if {$count < $spare_dense_cells / 20} {
    continue
  }
  set shares [expr {1 + $count / $spare_dense_cells}]
  if {$shares == 1} {
    lassign [lattice_point $key $origin_x $origin_y $spare_pitch] point_x point_y
    set nearest {}
    set nearest_distance inf
    foreach point [dict get $diamonds $key] {
      set distance [expr {abs([lindex $point 0] - $point_x) + abs([lindex $point 1] - $point_y)}]
      if {$distance < $nearest_distance} {
        set nearest $point
        set nearest_distance $distance
      }
    }
    lappend targets [list core $nearest]
  } else {
    foreach target [share_centroids [dict get $diamonds $key] $shares] {
      lappend targets [list core $target]
    }
  }
}

# clusters
set clusters {}
foreach target $targets {
  lassign $target domain point
  lappend clusters [insert_cluster [llength $clusters] $domain $point $spare_mix \
                      $spare_tie_low $spare_tie_high $spare_high_pins $spare_prefix]
}
# The clock tree puts core_clk's root buffer into the space kept for it at the
# pin, after this stage, so that space must be in reach too.
set root_point [list $root_x [expr {$core_y0 + 2.0}]]
# With spare_row_cover set, points along the rows, spare_row_step apart in x
# and every tenth row, must be in reach as well, for the cells that the tree
# and the hold repair put where placement left the rows empty.
set row_points {}
if {$spare_row_cover} {
  set row_number 0
  foreach row [[ord::get_db_block] getRows] {
    if {[incr row_number] % 10 != 0} {
      continue
    }
    set box [$row getBBox]
    set y [expr {([to_microns [$box yMin]] + [to_microns [$box yMax]]) / 2}]
    for {set x [to_microns [$box xMin]]} {$x <= [to_microns [$box xMax]]} \
        {set x [expr {$x + $spare_row_step}]} {
      lappend row_points [list $x $y]
    }
  }
  puts "spares: [llength $row_points] row points to reach"
}
set left [uncovered_points [concat $points [list $root_point] $row_points] $clusters $spare_reach]
while {[llength $left] > 0} {
  if {[llength $clusters] >= 100} {
    flow_fail "[llength $left] cells still out of reach after 100 clusters"
  }
  set target [best_target $left [expr {$spare_reach - 3.0}] 3.0]
  lappend clusters [insert_cluster [llength $clusters] core $target $spare_mix \
                      $spare_tie_low $spare_tie_high $spare_high_pins $spare_prefix]
  set left [uncovered_points $left [lrange $clusters end end] $spare_reach]
}

set fabric_left [uncovered_points $fabric [lsearch -all -inline -index 1 $clusters fab] $spare_reach]
if {[llength $fabric_left] > 0} {
  flow_fail "[llength $fabric_left] fabric registers out of reach of the fabric's clusters"
}

check_placement -verbose
require_legal_macros $site_width $row_height

set count 0
set area 0.0
foreach cluster $clusters {
  foreach member [lindex $cluster 4] {
    set master [[ord::get_db] findMaster [lindex $member 1]]
    set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    incr count
  }
}
set worst 0.0
foreach point $points {
  set nearest inf
  foreach cluster $clusters {
    set nearest [expr {min($nearest, [cluster_reach $cluster {*}$point])}]
  }
  set worst [expr {max($worst, $nearest)}]
}
puts [format "spares: %d clusters (%d fabric), %d cells with ties, %.1f um2, worst reach %.1f um" \
        [llength $clusters] [llength [lsearch -all -index 1 $clusters fab]] $count $area $worst]

write_spare_record $stage_dir/spares.txt $build_dir/place/2_place.odb $clusters
write_summary $stage_dir/summary.txt [dict merge [area_summary] \
  [dict create spare_clusters [llength $clusters] spare_cells $count \
     spare_area_um2 [format %.1f $area] spare_worst_reach_um [format %.1f $worst]]]
save_stage $stage_dir 2_spares.odb $design
exit
