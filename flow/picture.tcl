# ============================================================================
# picture.tcl : layout picture of a saved stage
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width 2400
set scale [expr {double($width) / ([$die xMax] - [$die xMin])}]

# Power straps would hide the cells at this scale. The picture spans the die
# exactly, so that a cell's place maps to a pixel.
save_image -width $width -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                                     [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)

# ----------------------------------------------------------------------------
# Spare cell islands
# ----------------------------------------------------------------------------

# Each island is framed in white, 6 um outside its cells.
set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> island]} {
    set box [$inst getBBox]
    set frame [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $islands $island]} {
      lassign [dict get $islands $island] x0 y0 x1 y1
      set frame [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set islands $island $frame
  }
}
if {[dict size $islands]} {
  set height [expr {round(([$die yMax] - [$die yMin]) * $scale)}]
  set pad    [expr {6 * $dbu}]
  set draw   {}
  dict for {island frame} $islands {
    lassign $frame x0 y0 x1 y1
    lappend draw [format "rectangle %d,%d %d,%d" \
      [expr {round(($x0 - $pad - [$die xMin]) * $scale)}] [expr {$height - round(($y1 + $pad - [$die yMin]) * $scale)}] \
      [expr {round(($x1 + $pad - [$die xMin]) * $scale)}] [expr {$height - round(($y0 - $pad - [$die yMin]) * $scale)}]]
  }
  exec convert $::env(PICTURE_PNG) -fill none -stroke white -strokewidth 3 -draw [join $draw " "] $::env(PICTURE_PNG)
  puts "picture: [dict size $islands] spare islands framed"
}
