# Port buffers

# The timing-driven placement can leave an input port on an inverter of its
# own, which buffer_ports then takes for a buffer, and the repairs can remove
# a port buffer once the port drives one cell. Sign-off wants a buffer
# between every signal port and the logic, so each input port without one
# gets it here, and every port buffer is kept from the repairs.
proc keep_port_buffers {master_name clock_ports} {
  set block [ord::get_db_block]
  set inserted 0
  set kept 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || $name in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
      set buffer NULL
      if {[llength $iterms] == 1} {
        set load [[lindex $iterms 0] getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
          set buffer $load
        }
      }
      if {$buffer eq "NULL"} {
        set buffer [insert_buffer -buffer_cell $master_name -net [$net getName] \
                      -buffer_name port_buffer -net_name port_buffer]
        set buffer [$block findInst [get_full_name $buffer]]
        incr inserted
      }
    } else {
      set buffer NULL
      foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
        flow_fail "output port $name has no buffer"
      }
    }
    $buffer setDoNotTouch 1
    incr kept
  }
  return [list $inserted $kept]
}
