set level $::env(HANDOFF_LEVEL)

read_lef -tech $::env(HANDOFF_TECH_LEF)
read_lef -library $::env(HANDOFF_LEF)

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc box_words {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# every macro of the file, then the level's size, pins and obstructions
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts "macro: [$master getName] [$master getType]"
  }
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  exit
}
puts "size: [microns [$master getWidth]] [microns [$master getHeight]]"
lassign [$master getOrigin] x y
puts "origin: [microns $x] [microns $y]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts "pin: [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName] [box_words $box]"
    }
  }
}
foreach box [$master getObstructions] {
  puts "obstruction: [[$box getTechLayer] getName] [box_words $box]"
}
puts "read back"
