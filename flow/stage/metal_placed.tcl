set ::env(FLOW_METAL_SOURCE) placed
source flow/stage/metal.tcl
