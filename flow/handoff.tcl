# Hand-off timing model of one corner
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set handoff $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set_thread_count $::env(NUM_THREADS)

# Read the one corner of this session
# With several corners loaded, the fast model takes the slow corner's clock-to-output and
# hides hold misses at the top, so each corner is written by a session of its own.
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $build/lib/${sram}_[dict get $sram_corners $corner].lib
read_db $build/7_final.odb
read_spef $build/7_final_$corner.spef
puts "handoff: read $build/7_final.odb with 7_final_$corner.spef"

# Read the hand-off constraints without the input driver
# A driving cell would be counted into every input arc of the model, and the chip adds
# its own driver in front of the pin.
set file [open $handoff/sharpen_func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell\s}]
close $file
set model_sdc [file tempfile model_sdc_file .sdc]
puts $model_sdc [join $lines \n]
close $model_sdc
read_sdc $model_sdc_file
file delete $model_sdc_file

# Write the model without derates
# The timer sets every derate aside while it writes a model, so all its arcs come out
# nominal. The delay arcs stay nominal and take the cell delay derate of the instance at
# the top, which leaves check arcs alone, so the input checks are derated here.
set nominal [file tempfile nominal_file .lib]
close $nominal
write_timing_model -library_name sharpen_$corner $nominal_file
puts "handoff: wrote the nominal model"

# Read the input checks of the model
set file [open $nominal_file]
set model_lines [split [read $file] \n]
close $file
set checks [dict create]
set check_lines [dict create]
set pin ""
set clock ""
set check ""
set previous ""
set index 0
foreach line $model_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set clock ""
    set check ""
  }
  regexp {related_pin : "([^"]+)"} $line -> clock
  if {[regexp {timing_type : (\S+);} $line -> type]} {
    set check ""
    regexp {^(setup|hold)_rising$} $type -> check
  }
  regexp {^\s*(rise|fall)_constraint} $line -> transition
  if {[regexp {_constraint} $previous] && [regexp {values\("([^"]+)"\)} $line -> value]} {
    if {$check eq ""} {
      error "handoff: unexpected check $type at $pin"
    }
    dict set checks [list $pin $clock $check $transition] $value
    dict set check_lines [list $pin $clock $check $transition] $index
  }
  set previous $line
  incr index
}
puts "handoff: [dict size $checks] input checks in the model"

# Launch each input from its clock at the port edge
# The model counts from the clock port without uncertainty, and the exceptions on the
# scan and reset ports would hide the clock latency from the slack, so both are removed
# for these measurements.
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]
set input_clocks [dict create]
dict for {key value} $checks {
  dict set input_clocks [lindex $key 0] [lindex $key 1]
}
dict for {input clock} $input_clocks {
  unset_path_exceptions -from [get_ports $input]
  unset_input_delay [get_ports $input]
  set_input_delay 0.0 -clock $clock [get_ports $input]
}

# Find the worst slack of each input check
proc input_check_slacks {checks} {
  set slacks [dict create]
  dict for {key value} $checks {
    lassign $key input clock check transition
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set paths [find_timing_paths -${transition}_from [get_ports $input] -to [get_clocks $clock] \
      -path_delay $delay -group_path_count 1]
    if {[llength $paths] != 1} {
      error "handoff: no $check path from $input to $clock"
    }
    dict set slacks $key [get_property [lindex $paths 0] slack]
  }
  return $slacks
}
set derated_slacks [input_check_slacks $checks]
unset_timing_derate
set nominal_slacks [input_check_slacks $checks]
puts "handoff: timed the input checks with and without derates"

# Add the derate of each check to the model
# A check from the port is the data delay less the clock latency, so the slack without
# derates plus the nominal check must give the clock period for setup and zero for hold.
# Any other sum means the path is not the one the model was written from.
set derated_checks [dict create]
set largest 0.0
dict for {key value} $checks {
  lassign $key input clock check transition
  set nominal_slack [dict get $nominal_slacks $key]
  set expected [expr {$check eq "setup" ? [get_property [get_clocks $clock] period] : 0.0}]
  if {abs($nominal_slack + $value - $expected) > 0.0005} {
    error "handoff: $check of $input ($transition) does not match the model, slack $nominal_slack, check $value"
  }
  set derate [expr {$nominal_slack - [dict get $derated_slacks $key]}]
  set largest [expr {max($largest, $derate)}]
  dict set derated_checks $key [format %.5f [expr {$value + $derate}]]
}
puts "handoff: derates add up to [format %.3f $largest] ns to the input checks"

# Write the model with the derated checks
dict for {key value} $derated_checks {
  set index [dict get $check_lines $key]
  lset model_lines $index [regsub {values\("[^"]+"\)} [lindex $model_lines $index] "values(\"$value\")"]
}
set output [open $handoff/sharpen_$corner.lib w]
puts -nonewline $output [join $model_lines \n]
close $output
file delete $nominal_file
puts "handoff: wrote $handoff/sharpen_$corner.lib"
