# umq_filter_tall floorplan: north and south macro rows with a logic band
# between them, columns west to east as the data flows

# core size
# Width over height is aspect_ratio, and both round down to whole sites and
# rows, since one more row would take the die over the base's area.
set core_height [expr {sqrt($placed_area / $target_utilization / $aspect_ratio)}]
set core_width [expr {$core_height * $aspect_ratio}]
set core_width [snap_down $core_width $site_width]
set core_height [snap_down $core_height $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "core $core_width x $core_height um for $placed_area um2 at $target_utilization"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros
# Every macro faces the band with its read data. The fakeram pins lie on the
# west edge with read data lowest, so north macros stand as drawn (R0) or
# mirrored (MY), and south macros are mirrored about the x axis as well (MX,
# R180). Macros go on the site grid in x and on a grid of 8 rows in y, and a
# macro beside or over another keeps a keep-out's distance, because abutting
# macros break M4 spacing between their edge shapes.
# Mirrored about the x axis, a macro's west-edge pins sit off the M4 tracks
# on that grid, 0.024 um from them, so those macros take the grid moved up by
# half its step (4 rows, 1.08 um), where pins and rows meet the tracks again.
set y_grid 2.16
lassign [core_box] core_x0 core_y0 core_x1 core_y1

proc stand {master wrapper x y orientation} {
  global instance_prefix core_x0 core_y0 site_width y_grid
  set inst [find_macro $master $instance_prefix$wrapper]
  set origin [expr {$orientation in {MX R180} ? $core_y0 + $y_grid / 2 : $core_y0}]
  set x [snap_up [expr {$core_x0 + $x}] $site_width $core_x0]
  set y [snap_up [expr {$core_y0 + $y}] $y_grid $origin]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return $inst
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [to_microns [$cell getWidth]] [to_microns [$cell getHeight]]]
}

# A north macro stands as high as the grid allows under the core's top.
proc north_y {height} {
  global core_height y_grid
  return [snap_down [expr {$core_height - $height}] $y_grid]
}

lassign [macro_size fakeram_256x128] key_width key_height
lassign [macro_size fakeram_256x64] chain_width chain_height
lassign [macro_size fakeram7_256x32] link_width link_height
lassign [macro_size fakeram7_64x256] sum_width sum_height
lassign [macro_size fakeram_256x128] log_width log_height

# Tables: each key macro faces its chain macro across the channel, with the
# link macro beyond the chain macro, so the chain's read data are nearest the
# band. Table 0 stands north, table 1 south.
set key_x [expr {$west_column + $macro_keepout}]
set chain_x [expr {$key_x + $key_width + $channel}]
set link_north [north_y $link_height]
set chain_north [snap_down [expr {$link_north - $macro_keepout - $chain_height}] $y_grid]
stand fakeram_256x128 u_key0 $key_x [north_y $key_height] MY
stand fakeram_256x64 u_chain0 $chain_x $chain_north R0
stand fakeram7_256x32 u_link0 $chain_x $link_north R0
stand fakeram_256x128 u_key1 $key_x 0 R180
set link [stand fakeram7_256x32 u_link1 $chain_x 0 MX]
set chain_south [expr {[to_microns [[$link getBBox] yMax]] - $core_y0 + $macro_keepout}]
stand fakeram_256x64 u_chain1 $chain_x $chain_south MX

# Summary macros at the north and south edges, one keep-out east of the
# chain macros, with the lane logic in the rows between each and the band.
set sum_x [expr {$chain_x + $chain_width + $macro_keepout}]
stand fakeram7_64x256 u_sum0 $sum_x [north_y $sum_height] MY
stand fakeram7_64x256 u_sum1 $sum_x 0 R180

# Log macros flush with the east edge, facing the summary column.
foreach {wrapper master column orientation} $log_macros {
  set north [expr {$orientation in {R0 MY}}]
  set log_x [snap_down [expr {$core_width - $log_width}] $site_width]
  stand $master [string range $wrapper [string length $instance_prefix] end] $log_x \
    [expr {$north ? [north_y $log_height] : 0}] $orientation
}

# band
# The band runs between the keep-outs of the tall macros of the two rows.
set log_south [find_macro fakeram_256x128 ${instance_prefix}u_log1]
set log_north [find_macro fakeram_256x128 ${instance_prefix}u_log0]
set band_y0 [expr {[to_microns [[$log_south getBBox] yMax]] + $macro_keepout}]
set band_y1 [expr {[to_microns [[$log_north getBBox] yMin]] - $macro_keepout}]
puts [format "band y %.2f to %.2f um, %.2f um high" $band_y0 $band_y1 [expr {$band_y1 - $band_y0}]]

# rows and taps
# Row pieces under 14 um (the key to chain channels, the gap between the
# summary and log macros) would get no tap, so they are dropped and stay free
# of cells.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout \
  -row_min_width $min_row_width

# pins
# Headers and probes take the west edge from north to south, centred on the
# band where the request registers and the stash meet the data flow.
set west [port_names {hdr_valid hdr_ready hdr_data* probe_valid probe_ready probe_data*}]
set band_middle [expr {($band_y0 + $band_y1) / 2}]
set west_span [expr {([llength $west] - 1) * $west_pin_pitch}]
place_edge_pins $west west $pin_layer_west_east [expr {$band_middle + $west_span / 2}] \
  [expr {$band_middle - $west_span / 2}]

# Results stand between the log macros' keep-outs, 1 um in from each, in bit
# order from the south and centred in that space.
set results [port_names {result_valid result_ready result_data*}]
lassign [track_grid $pin_layer_west_east y] offset track
set space [expr {$band_y1 - $band_y0 - 2.0}]
set result_pitch [expr {floor($space / ([llength $results] - 1) / $track) * $track}]
set result_span [expr {([llength $results] - 1) * $result_pitch}]
set results_y0 [expr {$band_y0 + 1.0 + ($space - $result_span) / 2}]
set pitch [place_edge_pins $results east $pin_layer_west_east $results_y0 \
             [expr {$results_y0 + $result_span + $track / 2}]]
puts [format "result pins at a pitch of %.3f um from y %.3f um" $pitch $results_y0]

# South pins keep to the west part of the edge, next to the register slave,
# with core_clk at the corner.
set scan {}
foreach chain [lsort -integer [concat {*}[dict values $scan_chains]]] {
  lappend scan "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"
}
set south [concat \
  [port_names {core_clk fab_clk fab_rst_n hsel htrans* hwrite hsize* hready haddr* hwdata*}] \
  [port_names {hrdata* hreadyout hresp core_rst_n}] [port_names $scan_enable_port] $scan]
set south_x0 [expr {$core_x0 + 0.5}]
place_edge_pins $south south $pin_layer_south $south_x0 \
  [expr {$south_x0 + ([llength $south] - 1) * $south_pin_pitch}]

set placed [concat $west $results $south]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    flow_fail "port [$bterm getName] has no side in the floorplan"
  }
}
