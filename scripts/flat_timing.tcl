set corner $::env(FLAT_CORNER)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set parasitics $::env(FLAT_PARASITICS)
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set delay [expr {$check eq "hold" ? "min" : "max"}]

proc cannot_run {message} {
  puts "cannot run: $message"
  exit 2
}

proc need_file {path} {
  if {![file isfile $path]} {
    cannot_run "no file $path"
  }
  return $path
}

# libraries of one corner, then both levels' netlists linked as one design
proc read_or_stop {command path} {
  if {[catch {$command [need_file $path]} message]} {
    cannot_run "$command $path failed: $message"
  }
}

foreach lib $::env(FLAT_LIBS) {
  read_or_stop read_liberty $lib
}
read_or_stop read_verilog $::env(FLAT_BANK_NETLIST)
read_or_stop read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design limoges_sched} message]} {
  cannot_run "link failed: $message"
}
foreach bank $banks {
  set instance [get_cells -quiet $bank]
  if {![llength $instance] || [get_property $instance ref_name] ne "sched_bank"} {
    cannot_run "$bank is not linked to the bank netlist"
  }
}

# parasitics of the top, and of the bank under each instance
switch $parasitics {
  spef {
    read_or_stop read_spef $::env(FLAT_TOP_SPEF)
    foreach bank $banks {
      if {[catch {read_spef -path $bank [need_file $::env(FLAT_BANK_SPEF)]} message]} {
        cannot_run "read_spef -path $bank failed: $message"
      }
    }
    set wires "extracted parasitics"
  }
  none {
    set wires "no parasitics (pin loads only, wires not modelled)"
  }
  default {
    cannot_run "unknown parasitics setting $parasitics"
  }
}

if {[catch {read_sdc [need_file $::env(FLAT_SDC)]} message]} {
  cannot_run "constraints failed: $message"
}
# a routed netlist carries its clock tree, a placed one does not
if {$parasitics eq "spef"} {
  set_propagated_clock [all_clocks]
  set clocks "propagated clocks"
} else {
  set clocks "ideal clocks"
}

# worst path through each bank's link pins, each way
set figures {}
set faults {}
foreach bank $banks {
  foreach {direction pattern} {down dn_* up up_*} {
    set pins [get_pins -quiet $bank/$pattern]
    if {![llength $pins]} {
      cannot_run "no pins $bank/$pattern"
    }
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    set name "$bank $direction"
    if {![llength $ends]} {
      lappend faults "$name has no timed path"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      lappend faults "$name has no slack ($slack)"
      continue
    }
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    puts [format "%s %s: %+.1f ps from %s to %s" $check $name $slack $from $to]
    lappend figures $name
    if {$slack < 0} {
      lappend faults "$name negative"
    }
  }
}

puts "timed with $wires and $clocks"
if {[llength $figures] != 2 * [llength $banks] || [llength $faults]} {
  puts "faults: [join $faults {, }]"
  exit 1
}
puts "faults: none"
exit 0
