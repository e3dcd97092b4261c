# Reading, checking and saving a stage

proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flow_fail {message} {
  puts "FLOW FAILED: $message"
  exit 1
}

# Derates go in ahead of the constraints, so that any the SDC sets itself win.
proc set_flow_derates {macro_masters} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach master $macro_masters {
    set cells [get_lib_cells */$master]
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}

# Any warning while the SDC is read (a name that matches nothing, an empty
# list) stops the stage, because the timer would otherwise drop that line.
# The functional SDC holds the scan enable low. The flow frees it again, so
# that shift paths get hold repair and the enable gets a buffer tree. The
# sign-off modes apply their own case analysis.
proc read_constraints {file macro_masters scan_enable_port} {
  if {![file exists $file]} {
    flow_fail "constraints $file not found"
  }
  set_flow_derates $macro_masters

  # The timing graph is built first, so that the kit's own warnings on
  # linking the corners (STA-1122 on the FF XOR arcs) stay out of the check.
  sta::worst_slack_cmd max
  sta::redirect_string_begin
  set status [catch {read_sdc $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    flow_fail "reading $file: $message"
  }
  set warnings [regexp -all -line {^\[?(WARNING|ERROR)} $text]
  if {$warnings > 0} {
    flow_fail "$warnings warnings while reading $file"
  }
  unset_case_analysis [get_ports $scan_enable_port]
}

proc open_stage {database} {
  if {![file exists $database]} {
    flow_fail "$database not found"
  }
  read_db $database
}

# The netlist leaves out taps, fillers and decaps, which have no function and
# no simulation model.
proc save_stage {directory database design} {
  file mkdir $directory
  write_db $directory/$database
  write_def $directory/$design.def
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}
          || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $directory/$design.v
}

proc report_to {file script} {
  sta::redirect_file_begin $file
  set status [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  if {$status} {
    flow_fail "report $file: $message"
  }
}
