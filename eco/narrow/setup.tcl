# Narrower revision of umq_filter, settings by stage

# floorplan
set east_trim 0.05
set base_pins $build_dir/floorplan/base_pins.txt

# timing repair
# The netlist is frozen apart from buffers and sizes, so repair swaps no pins
# and rebuilds no logic.
set repair_options {-skip_pin_swap}

# The base's 10 ps left 0.5 ps of hold at FF after extraction, on scan_in[6]
# into its first flop, so the narrow layout repairs hold to 15 ps.
set hold_margin 15.0
