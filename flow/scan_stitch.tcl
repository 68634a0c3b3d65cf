# ============================================================================
# scan_stitch.tcl : scan chains by location and the scan enable tree
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_masters {}
foreach {plain scan} $::env(SCAN_FLOP_MAP) {
  lappend scan_masters $scan
}
set buffer_master [$db findMaster $::env(SCAN_BUFFER_CELL)]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

proc new_buffer {name x y} {
  set inst  [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ============================================================================
# Flip-flops by clock domain
# ============================================================================
set flops {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach register [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    if {[info exists domain($inst)] && $domain($inst) ne $clock_name} {
      puts "Error: [$inst getName] is clocked by $domain($inst) and $clock_name"
      exit 1
    }
    if {![info exists domain($inst)]} {
      lappend flops $inst
    }
    set domain($inst) $clock_name
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![info exists domain($inst)]} {
    puts "Error: scan flip-flop [$inst getName] has no clock"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# First stages of synchronizers
# ----------------------------------------------------------------------------

# A flop whose data comes from another domain, or is tied constant as in a
# reset synchronizer, is a synchronizer's first stage. Ending a chain there
# would put a metastable node on a scan output.
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] ? "port" : "constant"}]
    }
    set inputs {}
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        lappend inputs $other
      }
    }
    if {[llength $inputs] == 0} {
      return constant
    }
    if {[[$driver getMaster] isSequential] || [llength $inputs] > 1} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return constant
}

proc first_stage {inst} {
  set source [source_of [$inst findITerm D]]
  if {$source eq "constant"} {
    return 1
  }
  if {$source eq "port"} {
    return 0
  }
  return [expr {[info exists ::domain($source)] && $::domain($source) ne $::domain($inst)}]
}

# ============================================================================
# Chains
# ============================================================================
set scan_in  [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]]
set scan_out [lsort -dictionary [lmap port [get_ports scan_out*] {get_full_name $port}]]
set chain_count $::env(SCAN_CHAINS)
if {[llength $scan_in] != $chain_count || [llength $scan_out] != $chain_count} {
  puts "Error: [llength $scan_in] scan inputs and [llength $scan_out] scan outputs for $chain_count chains"
  exit 1
}

set domains [dict create]
foreach inst $flops {
  dict lappend domains $domain($inst) $inst
}
if {[dict size $domains] > $chain_count} {
  puts "Error: [dict size $domains] clock domains for $chain_count chains"
  exit 1
}

# Chains go to the domains one at a time, each to the domain whose chains are
# longest, which gives the shortest longest chain without mixing domains.
dict for {name members} $domains {
  dict set chains_of $name 1
}
for {set i [dict size $domains]} {$i < $chain_count} {incr i} {
  set longest ""
  dict for {name members} $domains {
    set length [expr {double([llength $members]) / [dict get $chains_of $name]}]
    if {$longest eq "" || $length > $best} {
      set longest $name
      set best $length
    }
  }
  dict incr chains_of $longest
}

# Within a domain the flops are cut into bands by height, one band a chain.
# A chain runs east along the upper half of its band and back west along the
# lower half, so both of its ends lie near the scan pins on the west edge.
proc by_x {a b} {
  return [expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}]
}

proc by_y {a b} {
  return [expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}]
}

set chains {}
dict for {name members} $domains {
  set count  [dict get $chains_of $name]
  set sorted [lsort -command by_y $members]
  set total  [llength $sorted]
  for {set c 0} {$c < $count} {incr c} {
    set band  [lrange $sorted [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]]
    set half  [expr {[llength $band] / 2}]
    set lower [lsort -command by_x -decreasing [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -command by_x [lrange $band $half end]]
    set chain [concat $upper $lower]

    # End on the latest flop that is no synchronizer's first stage.
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0 && [first_stage [lindex $chain $last]]} {incr last -1} {}
    if {$last < 0} {
      puts "Error: chain of $name holds only synchronizer first stages"
      exit 1
    }
    set tail  [lindex $chain $last]
    set chain [concat [lreplace $chain $last $last] [list $tail]]

    set y [expr {[lindex [centre [lindex $band $half]] 1]}]
    lappend chains [list $y $name $chain]
  }
}

# The chain highest on the die takes the highest pair of scan ports.
proc port_y {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set ports [lsort -command {apply {{a b} {expr {[port_y $a] - [port_y $b]}}}} $scan_in]
set chains [lsort -real -index 0 $chains]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc q_net {inst index} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_chain_net_$index"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties every scan output low through its own driver. That driver and
# any tie cell left without loads are removed before the chain takes the port.
proc free_port_net {bterm} {
  set net [$bterm getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 1} {
    $bterm disconnect
    set net [new_net "[$bterm getName]_chain"]
    $bterm connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    set upstream {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend upstream [$input getNet]
      }
    }
    if {[output_iterm $driver] ne "NULL" && [[output_iterm $driver] getNet] eq "NULL"} {
      odb::dbInst_destroy $driver
      foreach upstream_net $upstream {
        set sinks 0
        foreach other [$upstream_net getITerms] {
          incr sinks [$other isInputSignal]
        }
        if {$sinks == 0 && [llength [$upstream_net getBTerms]] == 0} {
          foreach other [$upstream_net getITerms] {
            odb::dbInst_destroy [$other getInst]
          }
          odb::dbNet_destroy $upstream_net
        }
      }
    }
  }
  return $net
}

set report [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME).scan_chains.txt w]
puts $report [format "%-6s %-12s %6s  %-40s %s" chain clock length first last]
set net_index 0
for {set i 0} {$i < $chain_count} {incr i} {
  lassign [lindex $chains $i] y clock_name chain
  set in_name  [lindex $ports $i]
  regexp {\[(\d+)\]} $in_name -> index
  set out_name "scan_out\[$index\]"

  set in_bterm [$block findBTerm $in_name]
  set previous [$in_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [new_net $in_name]
    $in_bterm connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst [incr net_index]]
  }

  set tail [lindex $chain end]
  lassign [centre $tail] x y
  set out_net [free_port_net [$block findBTerm $out_name]]
  set buffer  [new_buffer "scan_out_buffer_$index" $x $y]
  [input_iterm $buffer] connect $previous
  [output_iterm $buffer] connect $out_net

  puts $report [format "%-6s %-12s %6d  %-40s %s" $index $clock_name [llength $chain] \
    [[lindex $chain 0] getName] [$tail getName]]
}
close $report

# ----------------------------------------------------------------------------
# Scan ports at the chain ends
# ----------------------------------------------------------------------------

# Each scan port moves level with its chain's end, onto the nearest Metal3
# track slot that keeps IO_MIN_DISTANCE from every other west pin. Each bus
# keeps its bit order from south to north, so a chain whose ends fall out of
# order takes its bus's next target instead of its own.
set dbu        [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set track      [expr {$row_height / 9.0}]
set step       [expr {ceil($::env(IO_MIN_DISTANCE) / $track - 1e-9) * $track}]
set core       [$block getCoreArea]
set lowest     [expr {ceil(double([$core yMin]) / $dbu / $track) * $track}]
set highest    [expr {floor(double([$core yMax]) / $dbu / $track) * $track}]

set chain_ports {}
set targets [dict create]
for {set i 0} {$i < $chain_count} {incr i} {
  lassign [lindex $chains $i] y clock_name chain
  regexp {\[(\d+)\]} [lindex $ports $i] -> index
  dict lappend targets scan_in  [list $index [expr {double([lindex [centre [lindex $chain 0]] 1]) / $dbu}]]
  dict lappend targets scan_out [list $index [expr {double([lindex [centre [lindex $chain end]] 1]) / $dbu}]]
}
set wanted {}
dict for {bus entries} $targets {
  set indices [lsort -integer [lmap entry $entries {lindex $entry 0}]]
  set heights [lsort -real [lmap entry $entries {lindex $entry 1}]]
  foreach index $indices height $heights {
    lappend wanted [list "$bus\[$index\]" $height]
  }
}

set taken  {}
set placed [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match scan_in* $name] || [string match scan_out* $name]} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] == [[$block getDieArea] xMin]} {
    lappend taken [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}

proc slot_free {y taken step} {
  foreach other $taken {
    if {abs($y - $other) < $step - 1e-6} {
      return 0
    }
  }
  return 1
}

foreach entry [lsort -real -index 1 $wanted] {
  lassign $entry name height
  set base [expr {round($height / $track) * $track}]
  set slot ""
  for {set k 0} {$slot eq "" && $k < 400} {incr k} {
    foreach y [list [expr {$base + $k * $track}] [expr {$base - $k * $track}]] {
      if {$y >= $lowest && $y <= $highest && [slot_free $y $taken $step]} {
        set slot $y
        break
      }
    }
  }
  if {$slot eq ""} {
    puts "Error: no free west slot near [format %.2f $height] um for $name"
    exit 1
  }
  lappend taken $slot
  set shape [[$block findBTerm $name] getBBox]
  set depth [expr {double([$shape xMax] - [$shape xMin]) / $dbu}]
  set width [expr {double([$shape yMax] - [$shape yMin]) / $dbu}]
  place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list [expr {$depth / 2.0}] $slot] \
    -pin_size [list $depth $width]
  dict set placed $name $slot
  puts [format "scan port %-12s at y %7.2f um, chain end at %7.2f um" $name $slot $height]
}

foreach bus {scan_in scan_out} {
  for {set i 1} {$i < $chain_count} {incr i} {
    if {[dict get $placed "$bus\[$i\]"] <= [dict get $placed "$bus\[[expr {$i - 1}]\]"]} {
      puts "Error: $bus\[$i\] lies south of $bus\[[expr {$i - 1}]\]"
      exit 1
    }
  }
}

# ============================================================================
# Scan enable tree
# ============================================================================

# Sinks are cut in halves across their wider spread until each group holds
# SCAN_ENABLE_FANOUT or fewer. Each group gets a buffer at its centre, and the
# buffers are grouped the same way until the port drives few enough.
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $sinks]
  set cut [expr {max($size, min([llength $sinks] - 1, $size * round([llength $sinks] / (2.0 * $size))))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                 [split_sinks [lrange $sorted $cut end] $size]]
}

set fanout [expr {int($::env(SCAN_ENABLE_FANOUT))}]
set root   [[$block findBTerm scan_en] getNet]
set sinks  {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [centre [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
  }
}

set level 0
set buffers 0
while {[llength $sinks] > $fanout} {
  incr level
  set next {}
  set group 0
  foreach cluster [split_sinks $sinks $fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster]))}]
    set buffer [new_buffer "scan_enable_buffer_${level}_$group" $x $y]
    set net    [new_net "scan_enable_${level}_$group"]
    [output_iterm $buffer] connect $net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list [input_iterm $buffer] $x $y]
    incr group
    incr buffers
  }
  set sinks $next
}
foreach sink $sinks {
  set iterm [lindex $sink 0]
  if {[$iterm getNet] ne $root} {
    $iterm connect $root
  }
}

global_connect

puts "scan: $chain_count chains of [join [lmap chain $chains {llength [lindex $chain 2]}] {, }] flops, scan enable tree of $buffers buffers in $level levels"
