# Floorplan procedures common to the blocks

proc snap_down {value grid {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid {origin 0.0}} {
  return [expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid}]
}

proc to_microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# A macro sits in its wrapper as u_macro, so the netlist name is the wrapper
# instance followed by a separator (u_log0/u_macro or u_log0.u_macro).
proc find_macro {master_name instance} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[regexp "^\\\\?${instance}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_fail "expected one $master_name under $instance, found [llength $found]"
  }
  return [lindex $found 0]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [to_microns [$core xMin]] [to_microns [$core yMin]] \
            [to_microns [$core xMax]] [to_microns [$core yMax]]]
}

# Macros go on the site grid in x and on a grid of 8 rows in y (2.16 um), which
# is also a multiple of the M4 pitch, so their left-edge pins land on tracks.
# A north macro's top then ends within 2.16 um of the core edge, too close for
# a row beside its keep-out.
proc place_macro_at {inst x side orientation site_width} {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set master [$inst getMaster]
  set width [to_microns [$master getWidth]]
  set height [to_microns [$master getHeight]]
  set y_grid 2.16
  set x [snap_up [expr {$core_x0 + $x}] $site_width $core_x0]
  if {$x + $width > $core_x1} {
    set x [snap_down [expr {$core_x1 - $width}] $site_width $core_x0]
  }
  switch $side {
    north {set y [snap_down [expr {$core_y1 - $height}] $y_grid $core_y0]}
    south {set y $core_y0}
    default {flow_fail "unknown macro side $side"}
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc track_grid {layer_name direction} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$direction eq "x"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set offset [to_microns [lindex $positions 0]]
  set pitch [expr {[to_microns [lindex $positions 1]] - $offset}]
  return [list $offset $pitch]
}

# Places ports in the given order, evenly spaced on tracks from start to end
# along one die edge (west and east count y, south counts x).
proc place_edge_pins {ports edge layer start end} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set direction [expr {$edge eq "south" ? "x" : "y"}]
  lassign [track_grid $layer $direction] offset track_pitch
  set span [expr {abs($end - $start)}]
  set steps [expr {$count > 1 ? $count - 1 : 1}]
  set pitch [expr {max(1, floor($span / $steps / $track_pitch)) * $track_pitch}]
  set sign [expr {$end >= $start ? 1 : -1}]
  set first [expr {$offset + round(($start - $offset) / $track_pitch) * $track_pitch}]
  set length 0.24
  set width [to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set index 0
  foreach port $ports {
    set along [expr {$first + $sign * $index * $pitch}]
    switch $edge {
      west {
        set location [list [expr {[to_microns [$die xMin]] + $length / 2}] $along]
        set size [list $length $width]
      }
      east {
        set location [list [expr {[to_microns [$die xMax]] - $length / 2}] $along]
        set size [list $length $width]
      }
      south {
        set location [list $along [expr {[to_microns [$die yMin]] + $length / 2}]]
        set size [list $width $length]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
  return $pitch
}

# Ports matching each pattern in turn, bus bits in index order.
proc port_names {patterns} {
  set bterms [[ord::get_db_block] getBTerms]
  set names {}
  foreach pattern $patterns {
    set scalars {}
    set bits {}
    foreach bterm $bterms {
      set name [$bterm getName]
      if {![string match $pattern $name] || [lsearch -exact $names $name] >= 0} {
        continue
      }
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        lappend bits [list $base $index $name]
      } else {
        lappend scalars $name
      }
    }
    lappend names {*}[lsort $scalars]
    foreach bit [lsort -index 0 [lsort -integer -index 1 $bits]] {
      lappend names [lindex $bit 2]
    }
  }
  return $names
}
