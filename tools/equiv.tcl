# eqcheck of a umq_filter netlist against the RTL, or against another
# netlist, with scan held off
# tclsh tools/equiv.tcl THREADS NETLIST STAGES OUT_DIR RTL_FILES..
# tclsh tools/equiv.tcl THREADS NETLIST - OUT_DIR --golden-netlist GOLDEN
# tclsh tools/equiv.tcl THREADS NETLIST - OUT_DIR --golden-netlist GOLDEN --points
# With --points the registers are paired by name and one sweep lists every
# point that differs or rests on a register without partner (report.json).

lassign $argv threads netlist stages out_dir
set netlist [file normalize $netlist]
set rtl_files [lrange $argv 4 end]
set golden_netlist ""
set points 0
if {[lindex $rtl_files 0] eq "--golden-netlist"} {
  set golden_netlist [file normalize [lindex $rtl_files 1]]
  set points [expr {[lindex $rtl_files 2] eq "--points"}]
  set rtl_files {}
}
# The design's top and its macros: umq_filter by default, or the derivative's
# from DESIGN_TOP and DESIGN_MACROS.
set top umq_filter
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256}
if {[info exists env(DESIGN_TOP)] && $env(DESIGN_TOP) ne ""} {
  set top $env(DESIGN_TOP)
}
if {[info exists env(DESIGN_MACROS)] && $env(DESIGN_MACROS) ne ""} {
  set macros $env(DESIGN_MACROS)
}
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder and reads everything from in/ below it.
file mkdir $out_dir/in
set work [file dirname [file normalize $out_dir/in]]
set inputs $work/in
file delete -force $inputs/stages $work/pass

# Slow-corner Liberty, as in synthesis
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macros {
  lappend libs $lib_dir/$macro.lib
}

# Netlist copies with scan_out turned into an inner wire
proc strip_scan_out {source target} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set header_end [string first ";" $text]
  set header [string range $text 0 $header_end]
  if {![regsub {,\s*scan_out\s*\)} $header ")" header]} {
    puts stderr "equiv: no scan_out port in $source"
    exit 1
  }
  set body [string range $text [expr {$header_end + 1}] end]
  if {![regsub {\n\s*output\s+(\[7:0\]\s+)?scan_out\s*;} $body "\n  wire \[7:0\] scan_out;" body]} {
    puts stderr "equiv: no scan_out declaration in $source"
    exit 1
  }
  set channel [open $target w]
  puts -nonewline $channel "$header$body"
  close $channel
}
strip_scan_out $netlist $inputs/net.v

# Reference from the RTL, without the scan outputs, or the golden netlist
# with them turned into a wire as in the candidate. A golden netlist holds no x.
set golden_x free
if {$golden_netlist ne ""} {
  strip_scan_out $golden_netlist $inputs/ref.v
  set channel [open $inputs/ref.v.boxes w]
  puts $channel "// no boxes beyond the macros' Liberty"
  close $channel
} else {
  set lib_words {}
  foreach lib $libs {
    lappend lib_words --lib $lib
  }
  exec gatesyn ref --top $top {*}$lib_words --remove-port scan_out --threads $threads \
    --findings $inputs/ref.findings -o $inputs/ref.v {*}$rtl_files >@stdout 2>@stderr
  set channel [open $inputs/ref.findings]
  set findings [string trim [read $channel]]
  close $channel
  if {$findings ne ""} {
    puts "reference findings:\n$findings"
  }

  # An x that the RTL leaves open (a constant x, a read past an array's end,
  # an undriven bit, a full or parallel case) may take any value in the netlist,
  # so the job then treats x in the reference as don't-care.
  if {[regexp -line {^(x|undriven|full_case|parallel_case)\M} $findings]} {
    set golden_x dont_care
    puts "reference holds x, so golden_x is dont_care"
  }
}

# Synthesis stages guide the search
set hints {}
if {[file isdirectory $stages]} {
  file copy $stages $inputs/stages
  set hints "\nhints: \['in/stages'\]"
}

# Job
set claim "mode: replace"
if {$points} {
  set claim "registers: paired\nsearch: points\nmax_reported_differences: 1000"
}
# Two clocks need control_rule off, which leaves glitches and crossings to
# the crossing check of sign-off.
set quoted_libs [join [lmap lib $libs { format "'%s'" $lib }] ", "]
set channel [open $work/job.yaml w]
puts $channel "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/net.v', 'in/ref.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[$quoted_libs\]
$claim
golden_x: $golden_x
coarse_cells: true
clock: \['core_clk', 'fab_clk'\]
constants: {scan_en: 0}
control_rule: off
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'$hints"
close $channel

# Only exit 0 is a proof; 2 is no answer and fails as well. A sweep for
# points ends with 1 or 2 where there are any, and counts when its report
# holds the diagnosis.
cd $work
file delete -force report.json
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
if {$points} {
  if {$status && !([lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"
                   && [lindex [dict get $options -errorcode] 2] in {1 2})} {
    puts stderr "equiv: the sweep for points stopped: $message"
    exit 1
  }
  if {![file exists report.json]} {
    puts stderr "equiv: the sweep for points wrote no report"
    exit 1
  }
  set channel [open report.json]
  set report [read $channel]
  close $channel
  if {![string match {*"diagnosis"*"unmatched"*} $report]} {
    puts stderr "equiv: the sweep for points left no diagnosis in report.json"
    exit 1
  }
  exit 0
}
set code 0
if {$status} {
  set code 1
  if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
    set code [lindex [dict get $options -errorcode] 2]
  }
  puts stderr "equiv: eqcheck exit $code"
  exit $code
}
set channel [open pass w]
puts $channel $netlist
close $channel
