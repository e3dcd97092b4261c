# umq_filter clock trees

# Clock wires are estimated on M5, in the middle of the clock layers, in
# place of the kit's 51 ohm/um average, which overstates the insertion delay.
set_wire_rc -clock -layer M5

# Clock cells are taken in LVT, which cuts the insertion delay at SS by about
# a fifth against RVT.
set tree_buffers [string map {_75t_R _75t_L} $clock_buffers]
set block [ord::get_db_block]
set macro_clocks [detach_macro_clocks clk]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# columns
# Each tap serves one column of the floorplan: west logic, table 0, table 1,
# summary and log, split at the west edges of the macros.
set edges [list $core_x0]
foreach {master name} $clock_column_macros {
  lappend edges [to_microns [[[find_macro $master $name] getBBox] xMin]]
}
lappend edges $core_x1
set tap_x {}
for {set column 0} {$column < [llength $edges] - 1} {incr column} {
  lappend tap_x [expr {([lindex $edges $column] + [lindex $edges [expr {$column + 1}]]) / 2}]
}

# clock gates to the middle of their registers
puts "clock gates moved: [center_clock_gates]"

# root buffer at the clock pin, feed to the middle of the trunk
# The trunk is driven from its middle, so that every tap sees the same cells
# and nearly the same wire, and a balance made at SS holds at FF.
set spine_buffer BUFx24_ASAP7_75t_L
set clock_net [[$block findBTerm core_clk] getNet]
set sinks [$clock_net getITerms]
lassign [bterm_center [$block findBTerm core_clk]] pin_x pin_y
set root [add_clock_buffer core_clk_root $spine_buffer $pin_x $core_y0]
[clock_input $root] connect $clock_net
set feed [new_net $block core_clk_feed]
[clock_output $root] connect $feed

# The registers are densest just south of the tall macros, so the trunk runs
# there.
set trunk_y $clock_trunk_y
set middle [expr {([lindex $tap_x 0] + [lindex $tap_x end]) / 2}]
set driver [add_clock_buffer core_clk_trunk_driver $spine_buffer $middle $trunk_y]
[clock_input $driver] connect $feed
set trunk [new_net $block core_clk_trunk]
[clock_output $driver] connect $trunk

# taps on the trunk
set taps {}
foreach x $tap_x {
  set column [llength $taps]
  # The buffer and its net must differ in name, since a netlist reader
  # refuses a cell and a wire of one name.
  set tap [add_clock_buffer core_clk_tap${column}_buffer BUFx16f_ASAP7_75t_L $x $trunk_y]
  [clock_input $tap] connect $trunk
  [clock_output $tap] connect [new_net $block core_clk_tap$column]
  lappend taps $tap
}

# registers, clock gates and macros to the tap of their column
foreach iterm $sinks {
  lassign [inst_center [$iterm getInst]] x y
  set tap [lindex $taps [column_index [to_microns $x] $edges]]
  $iterm disconnect
  $iterm connect [[clock_output $tap] getNet]
}
foreach entry $macro_clocks {
  lassign $entry iterm domain
  if {$domain ne "core_clk"} {
    flow_fail "[[$iterm getInst] getName] is clocked by $domain"
  }
  lassign [iterm_center $iterm] x y
  $iterm connect [[clock_output [lindex $taps [column_index $x $edges]]] getNet]
}
detailed_placement

# trunk rule and layers
# ASAP7 allows only 0.032, 0.16 um and wider on M6 and M7, and the router
# tapers any other width, so the trunk rule doubles the spacing alone. A
# trunk of 0.16 um gave no less delay or skew.
create_ndr -name clock_trunk -spacing *2
foreach net [list $feed $trunk] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  hold_net_layers $net M6-M7
}

# gated branches and fab_clk
# Trees behind the clock gates are built first, so that the leaf trees below
# the taps see the delay behind each gate and hang the gate higher. fab_clk
# gets a plain tree of its own over its registers in the south-west.
set gated {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst] && [[clock_output $inst] getNet] ne "NULL"} {
    lappend gated [[clock_output $inst] getNet]
  }
}
lappend gated [[$block findBTerm fab_clk] getNet]
clock_tree_synthesis -clk_nets [lmap net $gated {$net getName}] -buf_list $tree_buffers \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40

# leaf trees below the taps
clock_tree_synthesis -clk_nets [lmap tap $taps {[[clock_output $tap] getNet] getName}] \
  -buf_list $tree_buffers -max_skew 30 \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40

# SRAM clock nets
# The SRAM clock pins sit up to 80 um of wire from the nearest row, at the top
# of the channels between the tall macros, and load 25 fF each. On a plain
# wire the slew at u_log1 came to 62 ps at TT, so these nets take the 0.16 um
# width on M6 and M7, and their drivers are made strong.
create_ndr -name clock_wide -width {M6:M7 0.16} -spacing {M6:M7 0.064}
foreach entry $macro_clocks {
  set net [[lindex $entry 0] getNet]
  [[net_driver $net] getInst] swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  assign_ndr -ndr clock_wide -net [$net getName]
  hold_net_layers $net M6-M7
}
detailed_placement

# balance
# The taps share no tree, so the builder cannot balance one against another,
# and the early branches are padded toward the latest register instead. A
# branch more than 40 ps ahead of it gets a buffer of about 20 ps, which
# leaves the rest of the 80 ps skew target to routing. The long clock wires
# come out up to 50 ps faster on global routes than on the placement, so the
# padding is timed on global routes.
set registers {}
set macro_sinks {}
foreach sink [clock_sinks core_clk clk] {
  if {[[[$sink getInst] getMaster] isBlock]} {
    lappend macro_sinks $sink
  } else {
    lappend registers $sink
  }
}
global_route
set padded [pad_early_branches $registers $taps 40.0 20.0 BUFx4_ASAP7_75t_L 8 global_routing]
puts "clock padding: $padded buffers"

# The builder hangs each SRAM a level or two below its tap, while the
# registers of the two table columns sit three to five levels down, so those
# SRAMs arrived up to 79 ps before the latest register. Their branches are
# padded to within 50 ps of it and no closer, because an SRAM's inputs need
# 50 ps of hold at FF and the early clock pays for part of it.
set padded [pad_macro_branches $macro_sinks $registers 50.0 20.0 BUFx4_ASAP7_75t_L 4 global_routing]
puts "macro clock padding: $padded buffers"
detailed_placement

# Timing repair may resize or remove buffers placed by hand, which would undo
# the balance.
set_dont_touch [get_cells {core_clk_root core_clk_trunk_driver core_clk_tap*}]
