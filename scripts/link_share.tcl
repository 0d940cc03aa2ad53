set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set share $::env(LINK_SHARE)
set parasitics $::env(LINK_PARASITICS)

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

proc read_or_stop {command path} {
  if {[catch {$command [need_file $path]} message]} {
    cannot_run "$command $path failed: $message"
  }
}

# both levels linked as one design
foreach lib $::env(LINK_LIBS) {
  read_or_stop read_liberty $lib
}
read_or_stop read_verilog $::env(LINK_BANK_NETLIST)
read_or_stop read_verilog $::env(LINK_TOP_NETLIST)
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
    read_or_stop read_spef $::env(LINK_TOP_SPEF)
    foreach bank $banks {
      if {[catch {read_spef -path $bank [need_file $::env(LINK_BANK_SPEF)]} message]} {
        cannot_run "read_spef -path $bank failed: $message"
      }
    }
    set wires "extracted parasitics"
  }
  none {
    set wires "no parasitics"
  }
  default {
    cannot_run "unknown parasitics setting $parasitics"
  }
}

if {[catch {read_sdc [need_file $::env(LINK_SDC)]} message]} {
  cannot_run "constraints failed: $message"
}
# The reference is a propagated arrival, so clocks are propagated even without parasitics.
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet clk]
if {![llength $clock]} {
  cannot_run "no clock clk"
}
set period [get_property $clock period]

# reference of each bank
# Each register counts midway between its early and late arrival of the rising clk edge, as the
# bank's port budget is set against.
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
  set name [get_full_name $pin]
  set bank [lindex [split $name /] 0]
  if {$bank ni $banks || [get_property [$pin instance] is_macro]} {
    continue
  }
  with_output_to_variable arrivals [list report_arrival -digits 6 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $arrivals -> early late]} {
    cannot_run "no rising clk arrival in the report of $name"
  }
  dict lappend sinks $bank [expr {($early + $late) / 2.0}]
}
set reference {}
foreach bank $banks {
  if {![dict exists $sinks $bank]} {
    cannot_run "no register of $bank is clocked by clk"
  }
  set times [dict get $sinks $bank]
  dict set reference $bank [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "reference %s: %.1f ps over %d registers" $bank [dict get $reference $bank] [llength $times]]
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# worst path through a link pin with one transition, and its arrival at the bank's pins on the link net
proc worst_path {pin transition inside} {
  set ends [find_timing_paths -${transition}_through $pin -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set path [lindex $ends 0]
  set slack [get_property $path slack]
  set crossing {}
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] in $inside} {
      set crossing [get_property $point arrival]
    }
  }
  if {![finite $crossing] || ![finite $slack]} {
    return {}
  }
  list $slack $crossing [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# worst top part at each link pin
# A hierarchical pin has no arrival of its own, so the whole link net is counted to the top: down
# ends at the bank's first cell pins, up starts at the bank's driver. Up is taken from the worst
# path of each transition, because the slack property of a pin was seen up to 22 ps away from the
# slack of its worst path.
set figures {}
set faults {}
foreach bank $banks {
  set mean [dict get $reference $bank]
  foreach {direction pattern} {down dn_* up up_*} {
    set pins [get_pins -quiet $bank/$pattern]
    if {![llength $pins]} {
      cannot_run "no pins $bank/$pattern"
    }
    set name "$bank $direction"
    set worst {}
    set untimed {}
    foreach pin $pins {
      # an open pin comes back as NULL
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} {
        lappend untimed [get_full_name $pin]
        continue
      }
      set inside {}
      foreach other [sta::net_connected_pins_sorted $net] {
        if {[$other is_leaf] && [string first $bank/ [get_full_name $other]] == 0} {
          lappend inside $other
        }
      }
      set best {}
      foreach transition {rise fall} {
        if {$direction eq "down"} {
          foreach load $inside {
            set arrival [get_property $load arrival_max_$transition]
            if {[$load is_load] && [finite $arrival] && [finite [get_property $load slack_max_$transition]]} {
              set part [expr {$arrival - $mean}]
              if {$best eq "" || $part > [lindex $best 0]} {
                set best [list $part $transition {}]
              }
            }
          }
        } else {
          set path [worst_path $pin $transition [lmap other $inside {get_full_name $other}]]
          if {[llength $path]} {
            lassign $path slack crossing
            set part [expr {$period - ($crossing - $mean) - $slack}]
            if {$best eq "" || $part > [lindex $best 0]} {
              set best [list $part $transition $path]
            }
          }
        }
      }
      if {$best eq ""} {
        lappend untimed [get_full_name $pin]
      } elseif {$worst eq "" || [lindex $best 0] > [lindex $worst 0]} {
        set worst [list {*}$best $pin [lmap other $inside {get_full_name $other}]]
      }
    }
    if {[llength $untimed]} {
      lappend faults "$name has no timed path through [join $untimed { }]"
    }
    if {$worst eq ""} {
      continue
    }
    lassign $worst part transition path pin inside
    set label [get_full_name $pin]

    # the path behind the latest arrival, whose own figure cannot exceed the pin's
    if {$direction eq "down"} {
      set path [worst_path $pin $transition $inside]
      if {![llength $path]} {
        lappend faults "$name has no path through $label"
        continue
      }
      set traced [expr {[lindex $path 1] - $mean}]
      if {$traced > $part + 0.05} {
        lappend faults [format "%s path through %s gives %.1f ps, above the pin's %.1f ps" $name $label $traced $part]
      }
    }
    lassign $path slack crossing from to
    puts [format "%s: top %.1f ps of %s ps, margin %+.1f ps, at %s %s, path %s to %s slack %+.1f ps, %d pins" \
      $name $part $share [expr {$share - $part}] $label $transition $from $to $slack [llength $pins]]
    lappend figures $name
    if {$part > $share} {
      lappend faults [format "%s over by %.1f ps" $name [expr {$part - $share}]]
    }
  }
}

puts "timed with $wires and propagated clocks"
if {[llength $figures] != 2 * [llength $banks] || [llength $faults]} {
  puts "faults: [join $faults {, }]"
  exit 1
}
puts "faults: none"
exit 0
