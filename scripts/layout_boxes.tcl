# Boxes of a database for the layout picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_BOXES) w]

# write one line a box: kind, x0, y0, x1, y1 in um
proc put_box {out kind box} {
  global micron
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}

put_box $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    put_box $out macro [$inst getBBox]
  } elseif {[$master isCore] && ![string match TAPCELL* [$master getName]]} {
    put_box $out cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      put_box $out pin $box
    }
  }
}
close $out
