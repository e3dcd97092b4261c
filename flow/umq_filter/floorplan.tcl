# umq_filter floorplan: columns follow the data flow from west to east

# core size
set core_height [expr {sqrt($placed_area / $target_utilization / $aspect_ratio)}]
set core_width [expr {$core_height * $aspect_ratio}]
set core_width [snap_down $core_width $site_width]
set core_height [snap_down $core_height $row_height]
# A revision with east_trim set takes that share of the width off the east
# edge, rounded up to whole sites, and keeps the rest of the outline.
if {[info exists east_trim]} {
  set core_width [expr {$core_width - [snap_up [expr {$core_width * $east_trim}] $site_width]}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "core $core_width x $core_height um for $placed_area um2 at $target_utilization"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros
# Column edges are the plan's, for a core 236 um wide, and scale with the core.
# A column starts at least a keep-out east of the one west of it, because
# macros that abut break M4 spacing between their edge shapes. The fakeram
# pins all lie on the left edge, so MY turns them east.
set scale [expr {$core_width / 236.0}]
set channel 12.0
set east 0.0
foreach {table column} {0 34 1 84} {
  set x [expr {max($column * $scale, $east)}]
  set key [find_macro fakeram_256x128 u_key$table]
  set chain [find_macro fakeram_256x64 u_chain$table]
  set link [find_macro fakeram7_256x32 u_link$table]
  set key_width [to_microns [[$key getMaster] getWidth]]
  place_macro_at $key $x north MY $site_width
  place_macro_at $chain [expr {$x + $key_width + $channel}] north R0 $site_width
  place_macro_at $link $x south MY $site_width
  set east [expr {[to_microns [[$chain getBBox] xMax]] - $core_margin + $macro_keepout}]
}

set x [expr {max(134 * $scale, $east)}]
place_macro_at [find_macro fakeram7_64x256 u_sum0] $x north MY $site_width
place_macro_at [find_macro fakeram7_64x256 u_sum1] $x south MY $site_width

# The log macros stand north in the last column, the last flush with the east
# edge.
foreach {name master column orientation} $log_macros {
  set log [find_macro $master $name]
  set x [expr {$column eq "east" ? $core_width : $column * $scale}]
  place_macro_at $log $x north $orientation $site_width
}

# rows and taps
# Row pieces under 14 um (the key to chain channels, the gaps between columns)
# would get no tap, so they are dropped and stay free of cells.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout \
  -row_min_width $min_row_width

# pins
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set west [port_names {hdr_valid hdr_ready hdr_data* probe_valid probe_ready probe_data*}]
place_edge_pins $west west $pin_layer_west_east [expr {$core_y1 - 1.0}] [expr {$core_y0 + 1.0}]

# Results stay below the log macros, in bit order from the south.
set results [port_names {result_valid result_ready result_data*}]
set results_top [expr {[to_microns [[$log getBBox] yMin]] - $macro_keepout}]
set result_pitch [place_edge_pins $results east $pin_layer_west_east \
                    [expr {$core_y0 + 1.0}] $results_top]
puts "result pins at a pitch of $result_pitch um"

# South pins keep to the west 60% of the edge, so that the narrower revision
# can keep them where they are.
set scan {}
foreach chain [lsort -integer [concat {*}[dict values $scan_chains]]] {
  lappend scan "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"
}
set south [concat \
  [port_names {core_clk fab_clk fab_rst_n hsel htrans* hwrite hsize* hready haddr* hwdata*}] \
  [port_names {hrdata* hreadyout hresp core_rst_n}] [port_names $scan_enable_port] $scan]
place_edge_pins $south south $pin_layer_south [expr {$core_x0 + 0.5}] \
  [expr {0.6 * $die_width - 1.0}]

set placed [concat $west $results $south]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    flow_fail "port [$bterm getName] has no side in the floorplan"
  }
}
