source [file join [file dirname [info script]] common.tcl]

read_stage global
set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Falling-edge flops go first, so that no rising-edge flop feeds one within a chain.
set rising {}
set falling {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend rising $inst
  } elseif {[string match SDFL* $master]} {
    lappend falling $inst
  }
}

# the net at the head of a flop's clock, through clock gates and buffers, and the first clock gate
# on the way
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gate ""
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$cell getName]
      }
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  list [expr {$net eq "NULL" ? "" : [$net getName]}] $gate
}

# serpentine through stripes of 20 rows
set stripe [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine_key {x y} {
  set band [expr {$y / $::stripe}]
  list $band [expr {$band % 2 ? -$x : $x}]
}

proc serpentine {entries} {
  lsort -integer -index 0 [lsort -integer -index 1 $entries]
}

# Flops are grouped by clock, smallest group first, so that a chain changes clock trees at most
# once in shift mode and every chain ends in the main clock's group, beside the banks that it
# feeds. Within a clock, the flops behind one clock gate stay together, because the tree builder
# balances gated branches only coarsely and links between them needed hold padding. The gates'
# groups follow each other in a serpentine by their centres, and so do the flops of each.
set groups {}
foreach inst $rising {
  lassign [clock_source $inst] root gate
  lassign [center $inst] x y
  dict lappend groups $root [list $gate $x $y $inst]
}
set order $falling
foreach root [lsort -command {apply {{a b} {
  expr {[llength [dict get $::groups $a]] - [llength [dict get $::groups $b]]}
}}} [dict keys $groups]] {
  set branches {}
  foreach entry [dict get $groups $root] {
    dict lappend branches [lindex $entry 0] [lrange $entry 1 3]
  }
  set centres {}
  dict for {gate members} $branches {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set count [llength $members]
    lappend centres [concat [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] [list $gate]]
  }
  puts "clock group $root: [llength [dict get $groups $root]] flops behind [dict size $branches] gates or none"
  foreach centre [serpentine $centres] {
    set entries {}
    foreach member [dict get $branches [lindex $centre 2]] {
      lassign $member x y inst
      lappend entries [concat [serpentine_key $x $y] [list $inst]]
    }
    foreach entry [serpentine $entries] {
      lappend order [lindex $entry 2]
    }
  }
}

proc port_net {name index} {
  set net [[ord::get_db_block] findNet "$name\[$index\]"]
  if {$net eq "NULL"} {
    error "no net $name\[$index\]"
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]__$pin]
    $iterm connect $net
  }
  return $net
}

# the hardened level's output that drives a net, through the buffers that repair put in after
# synthesis, or "" when a cell of this level drives it
proc block_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock]} {
      return $driver
    }
    if {![string match BUF* [[$cell getMaster] getName]]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# cells left driving nothing once the scan outputs are rewired
proc prune {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    prune $driver
  }
}

# Where the RTL links a chain through hardened levels from the scan input port to the scan
# output port, this level's flops follow the last of them, so that every pin of a hardened level
# keeps its RTL connection. Otherwise the chain starts at the scan input port. Either way it ends
# on the scan output port through a buffer of its own.
set count [llength $order]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set out [port_net $scan_out $chain]
  set block_pin [block_source $out]
  if {$block_pin ne ""} {
    $block_pin disconnect
    set net [odb::dbNet_create $block scan_link_out_$chain]
    $block_pin connect $net
  } else {
    set net [port_net $scan_in $chain]
  }
  for {set position $first} {$position <= $last} {incr position} {
    set inst [lindex $order $position]
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  set tail [lindex $order $last]
  if {[string match *sync_stage1* [$tail getName]]} {
    error "chain $chain ends on the synchronizer stage [$tail getName]"
  }
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      prune $driver
    }
  }
  set port_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  [$port_buffer findITerm A] connect $net
  [$port_buffer findITerm Y] connect $out
  $port_buffer setLocation [[$tail getBBox] xMin] [[$tail getBBox] yMin]
  $port_buffer setPlacementStatus PLACED
  lappend lengths [expr {$last - $first + 1}]
}
puts "scan chains: $lengths flops"

set file [open $results/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  puts $file "chain $chain: $scan_in\[$chain\] -> [expr {$last - $first + 1}] flops -> $scan_out\[$chain\]"
}
close $file

write_stage stitched
