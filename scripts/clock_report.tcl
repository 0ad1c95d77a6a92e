source flow/makalu/setup.tcl
source flow/lib/openroad.tcl
source flow/makalu/reports.tcl

# INPUTS
# One mode and one corner a session, as sign-off times them: with several
# corners loaded, latencies of one corner leak into the other.
set database [setting CLOCK_REPORT_DB ""]
set parasitics [setting CLOCK_REPORT_SPEF ""]
set mode [setting CLOCK_REPORT_MODE func]
set corner [setting CLOCK_REPORT_CORNER slow]
set output [setting CLOCK_REPORT_OUTPUT $build_dir/clock_report/${mode}_$corner.txt]
set clocks {clk spi_sclk tck}

if {$database eq "" || ![file exists $database]} {
  error "no database '$database'"
}
if {$corner ni {slow typ fast}} {
  error "unknown corner '$corner'"
}
set sdc constraints/$mode.sdc
if {![file exists $sdc]} {
  error "no constraints for mode '$mode' ($sdc)"
}
# Placement estimates serve a database that has no extraction yet, and only
# when asked for by name.
if {$parasitics ne "estimate"} {
  set spef ${parasitics}_$corner.spef
  if {$parasitics eq "" || ![file exists $spef] || [file size $spef] == 0} {
    error "no parasitics '$spef'"
  }
}

# LOADING
set_thread_count $threads
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $database
read_constraints $sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "estimate"} {
  set_corner_rc $corner
  estimate_parasitics -placement
} else {
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]

set report [open $output.part w]
proc line {args} {
  puts $::report [join $args " "]
}
line MODE $mode CORNER $corner DATABASE [file tail $database] PARASITICS [expr {$parasitics eq "estimate" ? "estimate" : [file tail $spef]}]

# CLOCK PIN ARRIVALS
# The latency of a sink is the arrival of the source's rising edge at its
# clock pin, whichever way the pin then switches, so sinks behind an inverter
# count alike. Late arrivals are used throughout, derate included.
proc sink_latency {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  expr {min($rise, $fall)}
}

proc pin_name {pin} {
  get_full_name $pin
}

proc is_macro_pin {pin} {
  [[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock
}

proc spread {latencies} {
  if {![llength $latencies]} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  list $low $high [expr {$high - $low}]
}

# Register clock pins of each clock, clock gates aside
set latency [dict create]
set sinks [dict create]
foreach clock $clocks {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_*lgcp_* $cell]} {
      continue
    }
    set value [sink_latency $pin]
    if {$value eq "" || $value >= 1e10 || $value <= -1e10} {
      error "no clock arrival at [pin_name $pin] of $clock"
    }
    dict set latency [pin_name $pin] $value
    lappend pins [pin_name $pin]
  }
  if {![llength $pins]} {
    error "no register clocked by $clock in mode $mode"
  }
  dict set sinks $clock $pins
}

# PORT REGISTERS
# Registers that capture an input or launch an output on a path with a
# clocked budget. Crossings and other bounds set by set_max_delay carry no
# budget against the clock and are left out.
proc port_registers {clock} {
  set found {}
  set inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend inputs $port
    }
  }
  foreach {from_to ports} [list -from $inputs -to [all_outputs]] {
    set ends [find_timing_paths $from_to $ports -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      if {[$end is_path_delay] || [$end is_unconstrained]} {
        continue
      }
      if {$from_to eq "-from"} {
        if {[get_name [$end target_clk]] ne $clock} {
          continue
        }
        set pin [[$end target_clk_path] pin]
      } else {
        set start [get_property $end startpoint]
        if {[get_property $end startpoint_clock] eq "" || [get_name [get_property $end startpoint_clock]] ne $clock} {
          continue
        }
        set pin $start
      }
      lappend found [get_full_name [get_cells -of_objects $pin]]
    }
  }
  lsort -unique $found
}

# CLOCK TABLE
foreach clock $clocks {
  set all {}
  set flops {}
  set macros 0
  foreach name [dict get $sinks $clock] {
    set value [dict get $latency $name]
    lappend all $value
    if {[is_macro_pin [get_pins $name]]} {
      incr macros
    } else {
      lappend flops $value
    }
  }
  lassign [spread $all] low high skew
  lassign [spread $flops] flop_low flop_high flop_skew
  set clock_pin_of [dict create]
  foreach name [dict get $sinks $clock] {
    dict set clock_pin_of [get_full_name [get_cells -of_objects [get_pins $name]]] $name
  }
  set port_latencies {}
  foreach cell [port_registers $clock] {
    if {![dict exists $clock_pin_of $cell]} {
      error "port register $cell is not a sink of $clock"
    }
    lappend port_latencies [dict get $latency [dict get $clock_pin_of $cell]]
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  if {[llength $port_latencies]} {
    lassign [spread $port_latencies] port_low port_high port_skew
    set offset [tcl::mathfunc::max {*}[lmap value $port_latencies {expr {abs($value - $mean)}}]]
    set port_text [format "port_registers %d port_min_ns %.3f port_max_ns %.3f port_skew_ns %.3f port_offset_ns %.3f" \
      [llength $port_latencies] $port_low $port_high $port_skew $offset]
  } else {
    set port_text "port_registers 0"
  }
  line [format "CLOCK %s sinks %d macros %d insertion_min_ns %.3f insertion_max_ns %.3f mean_ns %.3f skew_ns %.3f flop_skew_ns %.3f %s" \
    $clock [llength $all] $macros $low $high $mean $skew $flop_skew $port_text]
  set lowest [lindex [lsort -real -index 1 [lmap name [dict get $sinks $clock] {list $name [dict get $latency $name]}]] 0]
  set highest [lindex [lsort -real -index 1 [lmap name [dict get $sinks $clock] {list $name [dict get $latency $name]}]] end]
  line [format "SINKS %s earliest %s %.3f latest %s %.3f" $clock {*}$lowest {*}$highest]
}

# BRANCHES
# Sinks grouped by the clock gate above them, free registers and SRAM clock
# pins, to show which branch sets the spread.
proc clock_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc sinks_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue [$pin getNet]
          }
        }
      } else {
        lappend found [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $found
}

proc branch_line {clock label names} {
  set values {}
  foreach name $names {
    if {[dict exists $::latency $name]} {
      lappend values [dict get $::latency $name]
    }
  }
  if {![llength $values]} {
    return
  }
  lassign [spread $values] low high skew
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  line [format "BRANCH %s %s sinks %d min_ns %.3f mean_ns %.3f max_ns %.3f" $clock $label [llength $values] $low $mean $high]
}

foreach clock $clocks {
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set gate_pin [sta::find_pin [$inst getName]/CLK]
    if {[lsearch -exact [lmap one [get_property $gate_pin clocks] {get_name $one}] $clock] < 0} {
      continue
    }
    set below [sinks_below [[$inst findITerm GCLK] getNet]]
    lappend gated {*}$below
    branch_line $clock "gate [string map {\\ ""} [$inst getName]] at [format %.3f [sink_latency $gate_pin]]" $below
  }
  set free {}
  set macro_pins {}
  foreach name [dict get $sinks $clock] {
    if {[is_macro_pin [get_pins $name]]} {
      branch_line $clock "macro $name" [list $name]
      lappend macro_pins $name
    } elseif {[lsearch -exact $gated $name] < 0} {
      lappend free $name
    }
  }
  branch_line $clock free $free
}

# PATH LINES
# A path in one line: slack, ends, and the clock latency at each register.
proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

proc register_latency {pin} {
  if {[$pin is_top_level_port]} {
    return "-"
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $::register_clock_pin $cell]} {
    return [format %.3f [dict get $::latency [dict get $::register_clock_pin $cell]]]
  }
  return "-"
}

proc path_line {label end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  line $label slack [ns [$end slack]] \
    from [get_full_name $start] [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] [register_latency $start] \
    to [get_full_name $finish] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] [register_latency $finish] \
    arrival [ns [$end data_arrival_time]] required [ns [$end data_required_time]]
}

set register_clock_pin [dict create]
foreach clock $clocks {
  foreach name [dict get $sinks $clock] {
    dict set register_clock_pin [get_full_name [get_cells -of_objects [get_pins $name]]] $name
  }
}

# SCAN LOCKUP LATCHES
# The latch holds the last clk flop's data while clk is low. Its own hold
# check against clk is the tight one; the spi_sclk flop after it has half a
# shift period. The side into spi_sclk is cut outside shift.
set latches [get_cells scan_lockup_* -filter "ref_name == sg13g2_dllrq_1"]
if {![llength $latches]} {
  error "no scan lockup latch in [file tail $database]"
}
foreach latch $latches {
  set name [get_full_name $latch]
  set into [find_timing_paths -to [get_pins $name/D] -path_delay min -group_path_count 1]
  if {![llength $into]} {
    error "no hold check at $name/D in mode $mode"
  }
  path_line "LOCKUP $name into" [lindex $into 0]
  set out [find_timing_paths -from [get_pins $name/GATE_N] -path_delay min -group_path_count 1]
  if {[llength $out]} {
    path_line "LOCKUP $name out" [lindex $out 0]
  } elseif {$mode eq "shift"} {
    error "no hold path from $name in shift"
  } else {
    line LOCKUP $name out none
  }
}

# WHERE CLK AND SPI_SCLK MEET
# Outside shift the two are asynchronous and their hold checks are cut.
foreach {from to} {clk spi_sclk spi_sclk clk} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
    -group_path_count 3 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends]} {
    foreach end $ends {
      path_line "MEET $from $to" $end
    }
  } elseif {$mode eq "shift"} {
    error "no hold path from $from to $to in shift"
  } else {
    line MEET $from $to none
  }
}

# WORST PATHS
# Setup at the slow corner and hold at the fast one, three paths each, and
# the worst in full beside the report.
set side [expr {$corner eq "fast" ? "min" : "max"}]
set word [expr {$side eq "min" ? "HOLD" : "SETUP"}]
set ends [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack]
if {![llength $ends]} {
  error "no [string tolower $word] path in mode $mode"
}
foreach end [lrange $ends 0 2] {
  path_line $word $end
}
report_checks -path_delay $side -format full -digits 3 > [file rootname $output].rpt
if {[file size [file rootname $output].rpt] == 0} {
  error "empty path report in mode $mode"
}

close $report
file rename -force $output.part $output
