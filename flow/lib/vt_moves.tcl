# Cells moved to a higher threshold voltage where the timing allows

proc vt_flavor {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavor]} {
    return $flavor
  }
  return ""
}

proc vt_master_name {master_name flavor} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name _ASAP7_75t_$flavor name
  return $name
}

proc vt_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set flavor [vt_flavor [$master getName]]
    if {$flavor ne ""} {
      dict incr counts $flavor
    }
  }
  return $counts
}

# Leakage in mW from the Total line, and the part of it that is not macros
proc vt_leakage {corner} {
  sta::redirect_string_begin
  report_power -corner $corner -digits 5
  set text [sta::redirect_string_end]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total]
      || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macros]} {
    flow_fail "vt moves: no leakage in the power report at $corner"
  }
  return [list [expr {$total * 1e3}] [expr {($total - $macros) * 1e3}]]
}

proc vt_worst_slack {delay corner} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 \
                 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    flow_fail "vt moves: no $delay paths at $corner"
  }
  return $worst
}

# Worst setup slack over the pins of a cell. Pin slacks are the worst over
# the corners loaded, which is SS for setup.
proc vt_cell_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold slack at FF and pin of each endpoint under the margin
proc vt_hold_ends {hold_margin} {
  set ends {}
  foreach end [find_timing_paths -path_delay min -scenes ff -slack_max $hold_margin \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $end slack]
    if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
      dict set ends $name [list $slack $pin]
    }
  }
  return $ends
}

proc on_clock_tree {inst pins} {
  if {[regexp {(^|[./])(clk|clock|core_clk)} [$inst getName]]
      || [string match ICG* [[$inst getMaster] getName]] || [is_clock_gate $inst]} {
    return 1
  }
  set sequential [[$inst getMaster] isSequential]
  foreach pin $pins {
    if {[get_property $pin clocks] eq ""} {
      continue
    }
    if {!$sequential || [get_property $pin direction] eq "output"} {
      return 1
    }
  }
  foreach iterm [signal_iterms $inst OUTPUT] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [iterm_name $load] in {CLK GCLK}} {
        return 1
      }
    }
  }
  return 0
}

proc moved_cells_on_nets {cells moved} {
  set found {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      set net [get_property $pin net]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -of_objects $net] {
        set name [get_full_name [get_property $load instance]]
        if {[dict exists $moved $name]} {
          dict set found $name 1
        }
      }
    }
  }
  return [dict keys $found]
}

# Moved cells behind an endpoint that lost hold slack. First the endpoint's
# own cell, moved cells in its fan-in and flops on its clock net. If there
# are none, moved cells that load a net of those cells, which shifts their
# delay (a flop on the same clock net as a launching flop, say).
proc vt_hold_blame {pin moved} {
  set own [get_property $pin instance]
  set cells [get_fanin -to $pin -flat -only_cells]
  if {[get_full_name $own] ne ""} {
    lappend cells $own
  }
  set blamed {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $moved $name]} {
      dict set blamed $name 1
    }
  }
  if {[get_full_name $own] ne ""} {
    foreach clock_pin [get_pins -of_objects $own -filter "name == CLK"] {
      set net [get_property $clock_pin net]
      if {$net ne ""} {
        foreach load [get_pins -of_objects $net] {
          set name [get_full_name [get_property $load instance]]
          if {[dict exists $moved $name]} {
            dict set blamed $name 1
          }
        }
      }
    }
  }
  if {[dict size $blamed] > 0} {
    return [dict keys $blamed]
  }
  return [moved_cells_on_nets $cells $moved]
}

# Moves cells of the given flavors to a higher flavor where the timing
# allows, SL to R or L and L to R, flops included. A move is kept if
# afterwards the setup slack through every pin of the cell is at least
# setup_margin (ps), and the hold slack at FF of every endpoint is no less
# than the lower of its slack before and hold_margin. Clock tree cells,
# spares, dont-touch cells, macros and physical cells are left alone. Port
# buffers are timed like any other cell and may move.
proc move_to_higher_vt {setup_margin hold_margin {flavors {SL L}} {spare_prefix spare_}
                        {max_rounds 16} {max_failures 5}} {
  set started [clock milliseconds]
  set db [ord::get_db]
  set block [ord::get_db_block]
  set order {SL L R}
  # A fixed seed keeps the choice of cells the same from run to run.
  expr {srand(7)}

  # before
  set counts_before [vt_counts]
  lassign [vt_leakage ss] leakage_before cell_leakage_before
  set setup_before [vt_worst_slack max ss]
  set hold_before [vt_worst_slack min ff]
  set hold_ends_before {}
  dict for {name end} [vt_hold_ends $hold_margin] {
    dict set hold_ends_before $name [lindex $end 0]
  }

  # candidates, by their names in the timer
  set sta_cells {}
  foreach cell [get_cells *] {
    dict set sta_cells [string map {\\ {}} [get_full_name $cell]] $cell
  }
  set skipped [dict create clock 0 spare 0 dont_touch 0 master 0]
  set records {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set flavor [vt_flavor [$master getName]]
    if {$flavor ni $flavors || [$master isBlock] || [$master getType] ne "CORE"
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[string match $spare_prefix* [$inst getName]]} {
      dict incr skipped spare
      continue
    }
    if {[$inst isDoNotTouch]} {
      dict incr skipped dont_touch
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $sta_cells $name]} {
      flow_fail "vt moves: $name is not in the timer"
    }
    set pins [get_pins -of_objects [dict get $sta_cells $name]]
    if {[on_clock_tree $inst $pins]} {
      dict incr skipped clock
      continue
    }
    set targets {}
    foreach higher [lrange $order [expr {[lsearch $order $flavor] + 1}] end] {
      set target [$db findMaster [vt_master_name [$master getName] $higher]]
      if {$target ne "NULL" && [$target getWidth] == [$master getWidth]
          && [$target getHeight] == [$master getHeight]} {
        dict set targets $higher $target
      }
    }
    if {[dict size $targets] == 0} {
      dict incr skipped master
      continue
    }
    dict set records $name [dict create inst $inst pins $pins original $master \
                              flavor $flavor targets $targets]
  }
  set found [dict create R 0 L 0 SL 0]
  dict for {name record} $records {
    dict incr found [dict get $record flavor]
  }
  puts "vt moves: [dict size $records] candidates\
        ([join [lmap flavor $flavors {format "%s %d" $flavor [dict get $found $flavor]}] {, }]),\
        left alone [dict get $skipped clock] clock tree, [dict get $skipped spare] spare,\
        [dict get $skipped dont_touch] dont-touch, [dict get $skipped master] without a higher flavor"

  # Moves go from the lowest flavor up, each to the highest flavor first,
  # so that SL cells have the first claim on the slack. In the first round
  # every cell with slack over the margin moves, the timing is updated, and
  # moves on paths now under a margin are put back. A cell put back is taken
  # in a later round with a chance of 0.7 times its slack over the margin
  # divided by the slack it lost when it last moved, so that a crowded path
  # takes only part of its cells at a time.
  set moved {}
  set undone [dict create setup 0 hold 0]
  foreach source $order {
    if {$source ni $flavors} {
      continue
    }
    foreach target [lreverse [lrange $order [expr {[lsearch $order $source] + 1}] end]] {
      set pool {}
      dict for {name record} $records {
        if {[dict get $record flavor] eq $source && ![dict exists $moved $name]
            && [dict exists $record targets $target]} {
          lappend pool $name
        }
      }
      set drops {}
      set failures {}
      for {set round 1} {$round <= $max_rounds && [llength $pool] > 0} {incr round} {
        set eligible {}
        foreach name $pool {
          set slack [vt_cell_slack [dict get $records $name pins]]
          if {$slack > $setup_margin} {
            lappend eligible [list $name $slack]
          }
        }
        set batch {}
        foreach item $eligible {
          lassign $item name slack
          if {[dict exists $drops $name]} {
            set share [expr {0.7 * ($slack - $setup_margin) / max([dict get $drops $name], 0.1)}]
            if {rand() >= $share} {
              continue
            }
          }
          set record [dict get $records $name]
          [dict get $record inst] swapMaster [dict get $record targets $target]
          dict set moved $name $target
          dict set batch $name $slack
        }
        if {[dict size $batch] == 0} {
          break
        }
        dict for {name slack} $batch {
          dict set drops $name [expr {$slack - [vt_cell_slack [dict get $records $name pins]]}]
        }

        # Put back until the rule holds for every cell moved so far. Cells of
        # this round go back first, because the cells moved before them met
        # the rule until this round.
        set put_back [dict create setup 0 hold 0]
        for {set pass 0} {1} {incr pass} {
          set failing {}
          set earlier {}
          dict for {name flavor} $moved {
            if {[vt_cell_slack [dict get $records $name pins]] < $setup_margin} {
              if {[dict exists $batch $name]} {
                dict set failing $name setup
              } else {
                dict set earlier $name setup
              }
            }
          }
          dict for {end_name end} [vt_hold_ends $hold_margin] {
            lassign $end slack pin
            set floor $hold_margin
            if {[dict exists $hold_ends_before $end_name]} {
              set floor [expr {min($floor, [dict get $hold_ends_before $end_name])}]
            }
            if {$slack >= $floor - 0.01} {
              continue
            }
            set blamed [vt_hold_blame $pin $moved]
            if {[llength $blamed] == 0} {
              flow_fail "vt moves: hold at $end_name fell to [format %.2f $slack] ps\
                         with no moved cell behind it"
            }
            foreach name $blamed {
              if {[dict exists $batch $name] && ![dict exists $failing $name]} {
                dict set failing $name hold
              } elseif {![dict exists $earlier $name]} {
                dict set earlier $name hold
              }
            }
          }
          if {[dict size $failing] == 0} {
            set failing $earlier
          }
          if {[dict size $failing] == 0} {
            break
          }
          if {$pass == 8} {
            flow_fail "vt moves: [dict size $failing] moves still fail after $pass passes"
          }
          dict for {name reason} $failing {
            set record [dict get $records $name]
            [dict get $record inst] swapMaster [dict get $record original]
            dict unset moved $name
            dict incr put_back $reason
            dict incr undone $reason
            dict incr failures $name
            if {![dict exists $batch $name] && [dict get $record flavor] eq $source
                && [dict exists $record targets $target]} {
              lappend pool $name
            }
          }
        }

        set still {}
        foreach name $pool {
          if {![dict exists $moved $name] && (![dict exists $failures $name]
                                              || [dict get $failures $name] < $max_failures)} {
            lappend still $name
          }
        }
        set pool $still
        puts "vt moves: $source to $target, round $round, [dict size $batch] moved of\
              [llength $eligible] eligible, [dict get $put_back setup] put back for setup and\
              [dict get $put_back hold] for hold"
      }
    }
  }

  # after
  set counts_after [vt_counts]
  lassign [vt_leakage ss] leakage_after cell_leakage_after
  set setup_after [vt_worst_slack max ss]
  set hold_after [vt_worst_slack min ff]
  set changes {}
  dict for {name flavor} $moved {
    dict incr changes "[dict get $records $name flavor] to $flavor"
  }
  set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

  foreach {label counts} [list before $counts_before after $counts_after] {
    puts "vt moves: cells by flavor $label,\
          [join [lmap {flavor count} $counts {format "%s %d" $flavor $count}] {, }]"
  }
  puts "vt moves: kept [dict size $moved] moves\
        ([join [lmap {change count} $changes {format "%s %d" $change $count}] {, }]),\
        put back [dict get $undone setup] for setup and [dict get $undone hold] for hold"
  puts [format "vt moves: worst setup at ss %.1f ps before, %.1f ps after" $setup_before $setup_after]
  puts [format "vt moves: worst hold at ff %.1f ps before, %.1f ps after" $hold_before $hold_after]
  puts [format "vt moves: leakage at ss %.4f mW before, %.4f mW after (cells %.4f and %.4f mW)" \
          $leakage_before $leakage_after $cell_leakage_before $cell_leakage_after]
  puts [format "vt moves: %.1f s" $seconds]
  return [dict create before $counts_before after $counts_after moves $changes \
            kept [dict size $moved] undone $undone skipped $skipped \
            setup_before_ps [format %.1f $setup_before] setup_after_ps [format %.1f $setup_after] \
            hold_before_ps [format %.1f $hold_before] hold_after_ps [format %.1f $hold_after] \
            leakage_before_mw [format %.4f $leakage_before] \
            leakage_after_mw [format %.4f $leakage_after]]
}
