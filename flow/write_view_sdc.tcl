# SDC of one mode at one corner for the hand-off, with the port budgets as plain numbers
#
# The mode's constraints count each port delay from the clock's arrival at a register near the
# mean of the level's tree (a -reference_pin), which the sign-off install's sdc.tcl picks. They are
# read here on the final layout as sign-off reads them and written out, and every delay with a
# reference pin is restated against the clock's own edge by that pin's arrival at this corner. The
# timer takes the pin's late arrival for setup and its early arrival for hold, at inputs and
# outputs alike, so the file gives the same checks and loads without the sign-off install.
#
# Environment: VIEW_LIBS, VIEW_DB, VIEW_SPEF, VIEW_MODE_SDC, VIEW_MODE_OUT, VIEW_NOTE.

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
# The timer passes no rising edge through the kit's clock gate while case analysis holds its enable, as
# at the top's test clock multiplexer in functional mode, so the sign-off helper finds no register
# clocked upright for pclk and scan_clk there and stops. Each time the mode's files source the helper,
# its reference-pin procedure is wrapped: where it stops for that reason, the register nearest the
# clock's mean arrival is taken whatever the edge the timer sees at it, and its arrival is read from the
# edge that reaches it (reference_arrival below).
namespace eval view {}
proc view::wrap_reference {args} {
  if {[info commands ::at_mean_arrival] eq "" || [string match "*view::*" [info body ::at_mean_arrival]]} {
    return
  }
  if {[info commands ::view::helper_at_mean_arrival] ne ""} {
    rename ::view::helper_at_mean_arrival ""
  }
  rename ::at_mean_arrival ::view::helper_at_mean_arrival
  proc ::at_mean_arrival {clock} {
    if {![catch {::view::helper_at_mean_arrival $clock} words]} {
      return $words
    }
    if {![string match "*every register inverted*" $words]} {
      error $words
    }
    lassign [::clock_arrival::measure $clock] name pins means
    set best ""
    dict for {pin corners} $pins {
      set off 0.0
      dict for {corner time} $corners {
        set off [expr {max($off, abs($time - [dict get $means $corner]))}]
      }
      set label [sta::get_full_name $pin]
      if {$best eq "" || $off < [lindex $best 0] || ($off == [lindex $best 0] && $label < [lindex $best 1])} {
        set best [list $off $label]
      }
    }
    return [list -clock $name -reference_pin [get_pins [lindex $best 1]]]
  }
}
trace add execution source leave view::wrap_reference

set ::clock_tree_built 1
source $::env(VIEW_MODE_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
# The arrivals asked for while the SDC was read keep the nets' reduced models, so the
# parasitics are read again before the reference pins are timed.
read_spef $::env(VIEW_SPEF)

set written $::env(VIEW_MODE_OUT).written
write_sdc -no_timestamp -digits 4 $written

# Early and late arrival of the clock's edge at a reference pin, from the timer's report, counted
# from the edge. A delay on the falling edge (tdo) takes the pin's arrival of that edge.
proc reference_arrival {pin clock edge} {
  sta::redirect_string_begin
  report_arrival -digits 4 [get_pins $pin]
  set report [sta::redirect_string_end]
  set number {(-?[0-9.]+)}
  if {$edge eq "rise"} {
    set pattern "\\($clock \\^\\) r $number:$number"
  } else {
    set pattern "\\($clock v\\) r \\S+ f $number:$number"
  }
  set taken $edge
  if {![regexp $pattern $report -> early late]} {
    # a pin that the timer sees clocked only by the other edge (the clock gate above)
    set taken [expr {$edge eq "rise" ? "fall" : "rise"}]
    set other [expr {$edge eq "rise" ? "\\($clock v\\) r \\S+ f" : "\\($clock \\^\\) r"}]
    if {![regexp "$other $number:$number" $report -> early late]} {
      utl::error FLW 140 "no arrival of the $edge edge of $clock at the reference pin $pin:\n$report"
    }
  }
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set edge_time [sta::time_sta_ui [lindex $waveform [expr {$taken eq "rise" ? 0 : 1}]]]
  return [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
}

set source [open $written]
set lines [split [read $source] "\n"]
close $source
file delete $written

# statements of the written file, continued lines joined
set statements {}
set statement ""
foreach line $lines {
  if {[string match "# generated-by*" $line] || [string match "# libraries*" $line]} {
    continue
  }
  append statement $line
  if {[string index $line end] eq "\\"} {
    append statement "\n"
    continue
  }
  lappend statements $statement
  set statement ""
}

# port delays with a reference pin
set restated {}
set resolved 0
foreach statement $statements {
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $statement \
          -> command direction value before pin after]} {
    lappend restated $statement
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $before -> clock]} {
    utl::error FLW 141 "delay with a reference pin but no clock: $statement"
  }
  set edge [expr {[string match "*-clock_fall*" "$before $after"] ? "fall" : "rise"}]
  lassign [reference_arrival $pin $clock $edge] early late
  set sides {}
  foreach side {-max -min} {
    if {[regexp " ${side}( |\$)" " $before $after "]} {
      lappend sides $side
    }
  }
  if {[llength $sides] == 0} {
    set sides {-max -min}
  }
  set rest [string trim [regsub -all {(^| )-(min|max)( |$)} "$before $after" " "]]
  foreach side $sides {
    switch -- "$direction$side" {
      input-max  { set delay [expr {$value + $late}] }
      input-min  { set delay [expr {$value + $early}] }
      output-max { set delay [expr {$value - $late}] }
      output-min { set delay [expr {$value - $early}] }
    }
    lappend restated [format "%s %.4f %s %s" $command $delay $side $rest]
    incr resolved
  }
  if {$direction eq "output" && "-max" in $sides} {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]*)\}} $after] {
      set output_latency($port) $late
    }
  }
}

# latency of the ports of a maximum delay, which must share one
proc output_latency {text} {
  set found {}
  set plain 0
  foreach {match port} [regexp -all -inline {get_ports \{([^\}]*)\}} $text] {
    if {[info exists ::output_latency($port)]} {
      lappend found $::output_latency($port)
    } else {
      incr plain
    }
  }
  set found [lsort -unique -real $found]
  if {[llength $found] > 1 || ([llength $found] == 1 && $plain > 0)} {
    utl::error FLW 142 "a maximum delay spans ports of different clock latencies: $text"
  }
  return [expr {[llength $found] ? [lindex $found 0] : 0.0}]
}

# A maximum delay with -ignore_clock_latency leaves out the reference pin's arrival at an output
# that it ends at, though not at an input that it starts from. The restated output delays hold that
# arrival, so the bound takes it off again. A bound from a pin without a delay (a reset pin in test
# mode) reaches internal registers as well as such outputs, so it cannot be shifted and stays looser
# than in sign-off by the output's latency.
set out [open $::env(VIEW_MODE_OUT) w]
puts $out "# $::env(VIEW_NOTE)"
set bounds 0
foreach statement $restated {
  if {[string match "set_max_delay*-ignore_clock_latency*" $statement]
      && [regexp {^(.*) (-?[0-9.]+)$} $statement -> body value]} {
    set to [string first "-to " $body]
    set shift [expr {$to < 0 ? 0.0 : [output_latency [string range $body $to end]]}]
    if {$shift != 0.0} {
      set statement [format "%s %.4f" $body [expr {$value - $shift}]]
      incr bounds
    }
  }
  puts $out $statement
}
close $out
puts "view sdc: $resolved port delays restated from their reference pins, $bounds maximum delays at ports"
