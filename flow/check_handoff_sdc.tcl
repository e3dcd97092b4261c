# Constraints of one mode read back against the hand-off netlist

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/[flow_setting FLOW_DESIGN umq_filter]/setup.tcl
set handoff_dir [flow_setting FLOW_HANDOFF build/handoff/$design]
set mode [flow_setting FLOW_VIEW_MODE func]
set written [flow_setting FLOW_CHECK_SDC $handoff_dir/$design.$mode.sdc]
set source [file rootname [file rootname $constraints]].$mode.sdc
set netlist $handoff_dir/$design.v

proc verdict {result figure} {
  puts "handoff sdc $::mode: $result, $figure"
  exit [expr {$result ne "PASS"}]
}

foreach file [list $written $source $netlist] {
  if {![file readable $file] || [file size $file] == 0} {
    verdict FAIL "$file is missing or empty"
  }
}
read_kit $platform_dir $flavors $macro_masters {ss SS}
if {[catch {read_verilog $netlist; link_design $design} message]} {
  verdict FAIL "$netlist does not link: $message"
}

# The graph is built first, so that the kit's own warnings stay out of the
# count below.
sta::worst_slack_cmd max
sta::redirect_string_begin
set status [catch {read_sdc $written} message]
set text [sta::redirect_string_end]
if {$status} {
  verdict FAIL "$written cannot be read: $message"
}
set faults {}
foreach line [split $text \n] {
  if {[regexp {^\[?(WARNING|ERROR|Warning|Error)} $line]} {
    lappend faults [string trim $line]
  }
}

# clocks and case analysis against the mode's own constraints
set input [open $source]
set text [read $input]
close $input
# A period that names a variable of the grade table is that grade's value,
# for the grade that UMQ_GRADE names.
source [string map {.func.sdc .grades.tcl} $constraints]
set grade [umq_grade_name]
set expected {}
foreach {line name period} [regexp -all -inline -line \
    {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)} $text] {
  if {[string index $period 0] eq "\$"} {
    set period [umq_grade_value $grade [string range $period 1 end]]
  }
  dict set expected $name $period
}
if {[dict size $expected] == 0} {
  verdict FAIL "no create_clock in $source"
}
set found {}
foreach clock [all_clocks] {
  dict set found [get_name $clock] [get_property $clock period]
}
foreach name [lsort [dict keys $expected]] {
  if {![dict exists $found $name]} {
    lappend faults "no clock $name"
  } elseif {abs([dict get $found $name] - [dict get $expected $name]) > 0.001} {
    lappend faults "$name has a period of [dict get $found $name] ps, $source gives [dict get $expected $name]"
  }
}
if {[dict size $found] != [dict size $expected]} {
  lappend faults "[dict size $found] clocks, $source creates [dict size $expected]"
}
set port $scan_enable_port
if {![regexp -line "^\\s*set_case_analysis\\s+(\[01\])\\s+\\\[get_ports\\s+\\{?$port\\}?\\\]" \
        $text -> value]} {
  verdict FAIL "$source holds no case analysis on $port"
}
set held [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
if {$held ne $value} {
  lappend faults "$port is held at '$held', $source holds it at $value"
}

# check_setup
# An input that drives nothing (htrans[0]) shows up as an unconstrained
# endpoint and is passed over, as in the flow, and so is a pin of a spare cell
# whose inputs are all tied off. So is every endpoint at or
# behind a register clocked through a clock gate whose SE or ENA is held at 1
# (scan_en in shift), because the timer passes no clock edge through such a
# gate.
proc pin_named {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# The output that drives a net from a cell other than a buffer or inverter
proc source_pin {net} {
  for {set depth 0} {$depth < 32 && $net ne ""} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set library_cell [get_lib_cells -of_objects $cell]
    if {![$library_cell is_buffer] && ![$library_cell is_inverter]} {
      return $driver
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

proc behind_held_gate {cell} {
  set clock [pin_named $cell CLK]
  if {$clock eq ""} {
    return 0
  }
  set gate_output [source_pin [get_nets -quiet -of_objects $clock]]
  if {$gate_output eq "" || [get_property $gate_output lib_pin_name] ne "GCLK"} {
    return 0
  }
  set gate [get_cells -of_objects $gate_output]
  foreach name {SE ENA} {
    set pin [pin_named $gate $name]
    if {$pin ne "" && [sta::pin_sim_logic_value $pin] eq "1"} {
      return 1
    }
  }
  return 0
}

# The port that drives a net through buffers and inverters alone
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne ""} {incr depth} {
    set port [get_ports -quiet -of_objects $net]
    if {[llength $port] == 1} {
      return [get_full_name $port]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set library_cell [get_lib_cells -of_objects $cell]
    if {![$library_cell is_buffer] && ![$library_cell is_inverter]} {
      return ""
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

# Reference pins of the written input delays, by port
set reference_pins {}
set input [open $written]
foreach {line reference_pin delayed_port} [regexp -all -inline -line \
    {^set_input_delay .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} [read $input]] {
  dict set reference_pins $delayed_port $reference_pin
}
close $input

# An endpoint is explained by such a gate when its own register or the
# register that drives it is clocked through one. So is one that only a port
# drives, when the port's delay counts from a register behind such a gate:
# the port then has no clock arrival in the timer.
proc explained {name} {
  if {[unread_input $name]} {
    return unread
  }
  if {[tied_spare_pin $name]} {
    return spare
  }
  if {[string first / $name] < 0} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      return ""
    }
    set net [get_nets -quiet [[$bterm getNet] getName]]
  } else {
    set pin [get_pins $name]
    if {[behind_held_gate [get_cells -of_objects $pin]]} {
      return gated
    }
    set net [get_nets -quiet -of_objects $pin]
  }
  set source [source_pin $net]
  if {$source ne "" && [behind_held_gate [get_cells -of_objects $source]]} {
    return gated
  }
  set port [source_port $net]
  if {$port ne "" && [dict exists $::reference_pins $port]} {
    set reference [get_pins -quiet [dict get $::reference_pins $port]]
    if {$reference ne "" && [behind_held_gate [get_cells -of_objects $reference]]} {
      return gated
    }
  }
  return ""
}

# An input without an input delay is passed over only where the mode's own
# constraints bound it from the port by set_max_delay alone (core_rst_n).
set bounded {}
foreach {line name} [regexp -all -inline -line \
    {^\s*set_max_delay\s.*-from\s+\[get_ports\s+\{?([^\s\}\]]+)\}?\]} $text] {
  dict set bounded $name 1
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -multiple_clock -loops \
  -generated_clocks
set text [sta::redirect_string_end]
set passed {unread 0 gated 0 bounded 0 spare 0}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Warning: There (is|are) \d+ (unconstrained endpoints?|input ports? missing set_input_delay|unclocked register/latch pins?)\.$} $name]} {
    continue
  }
  if {[string match "  *" $line]} {
    if {[dict exists $bounded $name]} {
      dict incr passed bounded
      continue
    }
    set reason [explained $name]
    if {$reason ne ""} {
      dict incr passed $reason
      continue
    }
  }
  lappend faults "check_setup: $name"
}

set figure "[dict size $found] clocks ([join [lmap {name period} $found {format "%s %g ps" $name $period}] {, }]),\
  $port at $held, passed over: [dict get $passed bounded] inputs bounded by set_max_delay alone,\
  [dict get $passed unread] unread inputs, [dict get $passed gated] endpoints at registers behind\
  clock gates held open, [dict get $passed spare] pins of tied-off spare cells"
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "    $fault"
  }
  verdict FAIL "[llength $faults] fault(s), $figure"
}
verdict PASS $figure
