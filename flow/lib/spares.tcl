# Spare cells for metal-only changes

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Standard cells but taps, fill and decaps
proc logic_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]
        || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
        || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    lappend found $inst
  }
  return $found
}

# Row space
# Rows are kept by their lower edge, each a list of segments {x0 x1 orient},
# and the space taken in each by a list of intervals, all in database units.
# The core never has rows under a macro or its keep-out, nor in the narrow
# channels between macros, so a free site is always a legal one.
proc read_rows {} {
  set ::spare_rows {}
  set ::spare_taken {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    dict set ::spare_taken [$box yMin] {}
  }
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set ::spare_site [$site getWidth]
  set ::spare_row_height [$site getHeight]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    take_space [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc take_space {x0 y0 x1 y1} {
  dict for {y segments} $::spare_rows {
    if {$y < $y1 && $y + $::spare_row_height > $y0} {
      dict lappend ::spare_taken $y [list $x0 $x1]
    }
  }
}

# The free site nearest to a point for a cell of the given width, as
# {x y orient distance}, or an empty list within the search distance.
proc nearest_free_site {width x y limit} {
  set best {}
  set best_distance $limit
  set order {}
  dict for {row_y segments} $::spare_rows {
    set dy [expr {abs($row_y + $::spare_row_height / 2 - $y)}]
    if {$dy < $limit} {
      lappend order [list $dy $row_y]
    }
  }
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry dy row_y
    if {$dy >= $best_distance} {
      break
    }
    set taken [lsort -integer -index 0 [dict get $::spare_taken $row_y]]
    foreach segment [dict get $::spare_rows $row_y] {
      lassign $segment start end orient
      set free_start $start
      foreach interval [concat $taken [list [list $end $end]]] {
        lassign $interval taken_start taken_end
        set gap_end [expr {min($taken_start, $end)}]
        if {$gap_end - $free_start >= $width} {
          set left [expr {min(max($x - $width / 2, $free_start), $gap_end - $width)}]
          set left [expr {$start + int(ceil(double($left - $start) / $::spare_site)) * $::spare_site}]
          if {$left + $width > $gap_end} {
            set left [expr {$left - $::spare_site}]
          }
          if {$left >= $free_start} {
            set distance [expr {abs($left + $width / 2 - $x) + $dy}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $left $row_y $orient $distance]
            }
          }
        }
        set free_start [expr {max($free_start, $taken_end)}]
        if {$free_start >= $end} {
          break
        }
      }
    }
  }
  return $best
}

# Lattice
# Points lie 2 pitch apart along each row of the lattice and rows lie a pitch
# apart, every other one shifted by a pitch. The diamonds of Manhattan radius
# pitch around them tile the plane, and a cell belongs to the point whose
# diamond holds it, found by rounding in coordinates turned by 45 degrees.
proc lattice_key {x y origin_x origin_y pitch} {
  set u [expr {($x - $origin_x) + ($y - $origin_y)}]
  set v [expr {($x - $origin_x) - ($y - $origin_y)}]
  return [list [expr {round($u / (2.0 * $pitch))}] [expr {round($v / (2.0 * $pitch))}]]
}

proc lattice_point {key origin_x origin_y pitch} {
  lassign $key i j
  return [list [expr {$origin_x + ($i + $j) * $pitch}] [expr {$origin_y + ($i - $j) * $pitch}]]
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Splits points into equal shares by x and gives each share's centroid.
proc share_centroids {points shares {axis 0}} {
  set sorted [lsort -real -index $axis $points]
  set count [llength $sorted]
  set found {}
  for {set share 0} {$share < $shares} {incr share} {
    set first [expr {$share * $count / $shares}]
    set last [expr {($share + 1) * $count / $shares - 1}]
    lappend found [centroid [lrange $sorted $first $last]]
  }
  return $found
}

# Cluster
# The cells go widest first, each to the free site nearest the target, and
# the tie cells last. Every input of a spare ties to one of the cluster's
# tie cells: the sequential cells to one tie-low cell, the gates to the
# other, and the pins named high to the tie-high cell. Outputs stay open.
proc insert_cluster {number domain target mix tie_low tie_high high_pins prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tag [format %02d $number]
  set cells {}
  dict for {master_name count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      set stem [string tolower [lindex [split $master_name _] 0]]
      lappend cells [list ${prefix}${tag}_${stem}_$index $master_name]
    }
  }
  set widths {}
  foreach cell $cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      flow_fail "no cell $master_name for the spares"
    }
    lappend widths [list [$master getWidth] $name $master]
  }
  set ties [list ${prefix}${tag}_tielo_0 $tie_low ${prefix}${tag}_tielo_1 $tie_low \
              ${prefix}${tag}_tiehi_0 $tie_high]
  set placed_ties {}
  foreach {name master_name} $ties {
    lappend placed_ties [list [[$db findMaster $master_name] getWidth] $name [$db findMaster $master_name]]
  }

  lassign $target target_x target_y
  set x [to_dbu $target_x]
  set y [to_dbu $target_y]
  set insts {}
  foreach entry [concat [lsort -integer -decreasing -index 0 $widths] $placed_ties] {
    lassign $entry width name master
    set site [nearest_free_site $width $x $y [to_dbu 40.0]]
    if {$site eq ""} {
      flow_fail "no free site within 40 um of [format {%.1f %.1f} $target_x $target_y] for $name"
    }
    lassign $site left bottom orient
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      flow_fail "instance name $name is taken"
    }
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus LOCKED
    take_space $left $bottom [expr {$left + $width}] [expr {$bottom + $::spare_row_height}]
    dict set insts $name $inst
  }

  set sequential_net [new_net $block ${prefix}${tag}_lo_0]
  set gate_net [new_net $block ${prefix}${tag}_lo_1]
  set high_net [new_net $block ${prefix}${tag}_hi_0]
  foreach {tie net} [list tielo_0 $sequential_net tielo_1 $gate_net tiehi_0 $high_net] {
    [lindex [signal_iterms [dict get $insts ${prefix}${tag}_$tie] OUTPUT] 0] connect $net
  }
  foreach cell $cells {
    set inst [dict get $insts [lindex $cell 0]]
    set sequential [[$inst getMaster] isSequential]
    foreach iterm [signal_iterms $inst INPUT] {
      if {[iterm_name $iterm] in $high_pins} {
        $iterm connect $high_net
      } elseif {$sequential} {
        $iterm connect $sequential_net
      } else {
        $iterm connect $gate_net
      }
    }
  }

  # Connections first, since the database refuses them on a cell that is
  # already marked.
  dict for {name inst} $insts {
    $inst setDoNotTouch 1
  }
  foreach net [list $sequential_net $gate_net $high_net] {
    $net setDoNotTouch 1
  }

  set members {}
  dict for {name inst} $insts {
    lassign [$inst getLocation] left bottom
    lappend members [list $name [[$inst getMaster] getName] [to_microns $left] [to_microns $bottom] \
                       {*}[lmap value [inst_center $inst] {to_microns $value}]]
  }
  return [list $tag $domain $target_x $target_y $members]
}

# The largest Manhattan distance from a point to a cluster's cells, taken at
# the far corner of the box round their centres, which is never less.
proc cluster_reach {cluster x y} {
  set xs {}
  set ys {}
  foreach member [lindex $cluster 4] {
    lappend xs [lindex $member 4]
    lappend ys [lindex $member 5]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  return [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
}

proc uncovered_points {points clusters reach} {
  set left {}
  foreach point $points {
    lassign $point x y
    set covered 0
    foreach cluster $clusters {
      if {[cluster_reach $cluster $x $y] <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $point
    }
  }
  return $left
}

# The point that brings the most of the given points within reach, among
# the centres of the bins of side step that hold any of them.
proc best_target {points reach step} {
  set bins {}
  foreach point $points {
    lassign $point x y
    dict incr bins [list [expr {int(floor($x / $step))}] [expr {int(floor($y / $step))}]]
  }
  set best_count 0
  set best {}
  dict for {key count} $bins {
    lassign $key bin_x bin_y
    set total 0
    dict for {other other_count} $bins {
      lassign $other other_x other_y
      if {(abs($other_x - $bin_x) + abs($other_y - $bin_y)) * $step <= $reach} {
        incr total $other_count
      }
    }
    if {$total > $best_count} {
      set best_count $total
      set best [list [expr {($bin_x + 0.5) * $step}] [expr {($bin_y + 0.5) * $step}]]
    }
  }
  return $best
}

proc write_spare_record {file source clusters} {
  set output [open $file w]
  puts $output "# Generated by flow/stage/spares.tcl from $source"
  puts $output "# cluster NUMBER DOMAIN TARGET_X TARGET_Y"
  puts $output "# cell NUMBER INSTANCE MASTER X Y (lower-left corner, um)"
  foreach cluster $clusters {
    lassign $cluster tag domain target_x target_y members
    puts $output [format "cluster %s %s %.3f %.3f" $tag $domain $target_x $target_y]
    foreach member [lsort -index 0 $members] {
      lassign $member name master x y
      puts $output [format "cell %s %s %s %.3f %.3f" $tag $name $master $x $y]
    }
  }
  close $output
}
