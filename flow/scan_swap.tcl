source [file join [file dirname [info script]] common.tcl]

read_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]
set enable [$block findNet $scan_enable]
if {$enable eq "NULL"} {
  error "no net $scan_enable"
}

# Each flop takes the scan flop of its size, edge and Vt. The scan flop has two pins more than
# its twin, so it comes in as a new instance under the old name.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} {
    continue
  }
  set name [$inst getName]
  if {1 in [lmap pattern $scan_skip {string match $pattern $name}]} {
    lappend skipped $name
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set scan [odb::dbInst_create $block $twin ${name}__scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "scan flops: $swapped, kept plain: [llength $skipped]"

# synchronizers and flops without a scan twin
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  puts "registers off the chains:\n  [join $plain "\n  "]"
}

write_stage scan
