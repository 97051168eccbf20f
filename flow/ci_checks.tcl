# Constraint and supply checks on the placed design
source $::env(FLOW_DIR)/setup.tcl
load_stage 4_1_global
set failures 0

# Check that every endpoint and port is constrained
# The resets have no input delay because the constraints bound them by set_max_delay.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
set setup_report [utl::redirectStringEnd]
set findings {}
foreach line [split $setup_report "\n"] {
  set line [string trim $line]
  if {$line eq "" || $line in {core_rst_n axi_rst_n} || [regexp {^Warning: There are \d+ input ports missing set_input_delay} $line]} {
    continue
  }
  lappend findings $line
}
if {[llength $findings] == 0} {
  puts "ci: check_setup is clean apart from the bounded resets"
} else {
  puts [join $findings "\n"]
  puts "ci: FAIL check_setup reports unconstrained or unclocked objects"
  incr failures
}

# Check the functional and shift constraints in turn
foreach sdc [list $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)] {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*WARNING STA.*$} $messages warning]} {
    puts "ci: FAIL $sdc: $warning"
    incr failures
  } else {
    puts "ci: $sdc reads without warnings"
  }
}

# Check the macros and cells are legal
if {[catch {check_placement -verbose} message]} {
  puts "ci: FAIL check_placement: $message"
  incr failures
} else {
  puts "ci: placement is legal"
}

# Check the grid and every supply pin
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "ci: FAIL $net grid: $message"
    incr failures
  }
}
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      if {$open_supplies < 10} {
        puts "ci: FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  incr failures
} else {
  puts "ci: every supply pin is on VDD or VSS"
}

if {$failures} {
  puts "ci: $failures checks failed"
  exit 1
}
puts "ci: constraints and supplies pass"
