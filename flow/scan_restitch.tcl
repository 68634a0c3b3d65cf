# ============================================================================
# scan_restitch.tcl : scan chains stitched again by clock leaf
# ============================================================================

proc restitch_fail {message} {
  puts "Error: scan restitch: $message"
  exit 1
}

proc restitch_scan_masters {} {
  return [lmap {plain scan} $::env(SCAN_FLOP_MAP) {set scan}]
}

proc restitch_is_spare {inst} {
  return [regexp {^spare_\d+_} [$inst getName]]
}

# A link cell has one signal input and one output: buffers, delay cells
# and inverters that repair put on a scan link.
proc restitch_link_cell {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ============================================================================
# Tracing
# ============================================================================

# Scan inputs and port reached from a net through link cells, each as
# {kind object cells}, where cells lists the link cells on the way.
proc restitch_reach {net cells depth} {
  set found {}
  if {$net eq "NULL" || $depth > 32} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm $cells]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" && [[$inst getMaster] getName] in $::restitch_masters} {
      lappend found [list scan $iterm $cells]
    } elseif {[restitch_link_cell $inst] && $inst ni $cells} {
      set output [output_iterm $inst]
      lappend found {*}[restitch_reach [$output getNet] [concat $cells [list $inst]] [expr {$depth + 1}]]
    }
  }
  return $found
}

# Repair may hang logic loads on the port buffer's output, or behind a
# buffer after it, since there they still see the old last Q. Those loads go
# back onto that Q before the buffer takes the new one, or they would follow
# the chain's new end; later repair buffers them again. Behind an inverter
# they would need the complement, so that stops the stage.
proc restitch_keep_logic {cell signal inverted} {
  if {[string match *inv* [[$cell getMaster] getName]]} {
    set inverted [expr {!$inverted}]
  }
  set moved 0
  foreach iterm [[[output_iterm $cell] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[restitch_link_cell $inst]} {
      set ports [lmap entry [restitch_reach [[output_iterm $inst] getNet] {} 0] \
                   {expr {[lindex $entry 0] eq "port" ? 1 : [continue]}}]
      if {[llength $ports]} {
        incr moved [restitch_keep_logic $inst $signal $inverted]
        continue
      }
    }
    if {$inverted} {
      restitch_fail "[$inst getName] takes the old last Q through an inverter on the way to scan_out"
    }
    $iterm disconnect
    $iterm connect $signal
    incr moved
  }
  return $moved
}

# Follows a chain from its scan input to its scan output. Returns the
# flops, the net at the first scan input, the cell that takes the last Q
# toward the port, and every link cell between the flops.
proc restitch_trace {index} {
  set block [ord::get_db_block]
  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  if {$in_bterm eq "NULL" || [$in_bterm getNet] eq "NULL"} {
    restitch_fail "scan_in\[$index\] has no net"
  }
  set net [$in_bterm getNet]
  set flops {}
  set links {}
  set in_net NULL
  set out_cell NULL
  while {1} {
    set found [restitch_reach $net {} 0]
    set scans [lmap entry $found {expr {[lindex $entry 0] eq "scan" ? $entry : [continue]}}]
    set ports [lmap entry $found {expr {[lindex $entry 0] eq "port" ? $entry : [continue]}}]
    if {[llength $scans] > 1} {
      restitch_fail "chain $index forks after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$index\]"}]"
    }
    if {[llength $scans] == 1} {
      lassign [lindex $scans 0] kind iterm cells
      set inst [$iterm getInst]
      if {$inst in $flops} {
        restitch_fail "chain $index loops at [$inst getName]"
      }
      if {[llength $flops] == 0} {
        set in_net [$iterm getNet]
      } else {
        lappend links {*}$cells
      }
      lappend flops $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    foreach entry $ports {
      lassign $entry kind bterm cells
      if {[$bterm getName] eq "scan_out\[$index\]" && [llength $cells] && [llength $flops]} {
        set out_cell [lindex $cells 0]
      }
    }
    break
  }
  if {$out_cell eq "NULL"} {
    restitch_fail "chain $index does not reach scan_out\[$index\] through a buffer"
  }
  return [list $flops $in_net $out_cell $links]
}

# Clock port of a flop, traced back through the tree and its gates
proc restitch_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[$cell findITerm GCLK] ne "NULL"} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      set net [[input_iterm $cell] getNet]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# First stages of synchronizers
# ----------------------------------------------------------------------------

# As in the placement stitch: a flop whose data comes from another domain,
# or is tied constant, is a synchronizer's first stage and ends no chain.
proc restitch_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] ? "port" : "constant"}]
    }
    set cell [$driver getInst]
    set inputs [lmap other [$cell getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
    if {[llength $inputs] == 0} {
      return constant
    }
    if {[[$cell getMaster] isSequential] || [llength $inputs] > 1} {
      return $cell
    }
    set net [[lindex $inputs 0] getNet]
  }
  return constant
}

proc restitch_first_stage {inst} {
  set source [restitch_source [$inst findITerm D]]
  if {$source eq "constant"} {
    return 1
  }
  if {$source eq "port"} {
    return 0
  }
  return [expr {[dict exists $::restitch_domain $source] &&
                [dict get $::restitch_domain $source] ne [dict get $::restitch_domain $inst]}]
}

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

# Every spare flop keeps its data, scan and reset pins on a tie cell of its
# own island and its Q open, so that a metal-only change can still use it.
proc restitch_spare_faults {} {
  set faults {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![restitch_is_spare $inst] || [[$inst getMaster] getName] ni $::restitch_masters} {
      continue
    }
    incr count
    regexp {^spare_(\d+)_} [$inst getName] -> island
    foreach pin {D SCD SCE RESET_B} {
      set net [[$inst findITerm $pin] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [restitch_driver $net]}]
      if {$driver eq "NULL" || ![string match "spare_${island}_*" [[$driver getInst] getName]] ||
          [[[$driver getInst] getMaster] getName] ne $::env(SPARE_TIE_CELL)} {
        lappend faults "[$inst getName]/$pin is not on a tie net of island $island"
      }
    }
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL" && ([llength [$q getITerms]] > 1 || [llength [$q getBTerms]])} {
      lappend faults "[$inst getName]/Q drives [$q getName]"
    }
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
      lappend faults "[$inst getName]/CLK is open"
    }
  }
  return [list $count $faults]
}

proc restitch_leaf_changes {flops} {
  set changes 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops $i-1] findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

# ============================================================================
# Order by leaf
# ============================================================================

# Groups of a band's flops by leaf, each as {x y flops}, with the leaf's
# centre over the flops that it holds in the whole domain.
proc restitch_groups {flops} {
  set members [dict create]
  foreach inst $flops {
    dict lappend members [[$inst findITerm CLK] getNet] $inst
  }
  set groups {}
  dict for {leaf insts} $members {
    lassign [dict get $::restitch_leaf_centre $leaf] x y
    lappend groups [list $x $y $insts]
  }
  return $groups
}

# The placement stitch's sweep with leaves for flops: the band's lower
# groups by y run west, the upper ones east, and the chain goes out along
# the upper half and back along the lower one. Within a leaf the flops
# follow the direction of travel.
proc restitch_sweep {band} {
  set groups [lsort -real -index 1 [restitch_groups $band]]
  set half  [expr {[llength $band] / 2.0}]
  set lower {}
  set upper {}
  set taken 0
  foreach group $groups {
    set size [llength [lindex $group 2]]
    if {$taken + $size / 2.0 <= $half} {
      lappend lower $group
    } else {
      lappend upper $group
    }
    incr taken $size
  }
  set chain {}
  foreach group [lsort -real -index 0 $upper] {
    lappend chain [restitch_by_x [lindex $group 2] -increasing]
  }
  foreach group [lsort -real -index 0 -decreasing $lower] {
    lappend chain [restitch_by_x [lindex $group 2] -decreasing]
  }
  return $chain
}

proc restitch_by_x {insts order} {
  set keyed [lmap inst $insts {list [lindex [centre $inst] 0] $inst}]
  return [lmap entry [lsort -integer $order -index 0 $keyed] {lindex $entry 1}]
}

# The chain ends on the last flop of its last leaf that is no first stage.
# Only when that leaf holds first stages alone does a flop of another leaf
# move to the end, as the placement stitch does.
proc restitch_end {groups} {
  set last [lindex $groups end]
  for {set k [expr {[llength $last] - 1}]} {$k >= 0 && [restitch_first_stage [lindex $last $k]]} {incr k -1} {}
  if {$k >= 0} {
    set tail [lindex $last $k]
    lset groups end [concat [lreplace $last $k $k] [list $tail]]
    return [concat {*}$groups]
  }
  set chain [concat {*}$groups]
  for {set k [expr {[llength $chain] - 1}]} {$k >= 0 && [restitch_first_stage [lindex $chain $k]]} {incr k -1} {}
  if {$k < 0} {
    restitch_fail "a chain holds only synchronizer first stages"
  }
  set tail [lindex $chain $k]
  return [concat [lreplace $chain $k $k] [list $tail]]
}

# ============================================================================
# Restitch
# ============================================================================
proc restitch_scan_chains {} {
  set block [ord::get_db_block]
  set ::restitch_masters [restitch_scan_masters]
  set chain_count $::env(SCAN_CHAINS)

  # --------------------------------------------------------------------------
  # Placement stitch
  # --------------------------------------------------------------------------
  set table_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).scan_chains.txt
  if {[catch {open $table_file} channel]} {
    restitch_fail "no chain list $table_file"
  }
  set rows [dict create]
  foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
    if {[llength $line] != 5 || ![string is integer -strict [lindex $line 0]]} {
      restitch_fail "unreadable line in $table_file: $line"
    }
    dict set rows [lindex $line 0] [lrange [split [regsub -all {\s+} [string trim $line] " "] " "] 1 end]
  }
  close $channel
  if {[dict size $rows] != $chain_count} {
    restitch_fail "$table_file lists [dict size $rows] chains, $chain_count wanted"
  }

  set ::restitch_domain [dict create]
  set old_chain [dict create]
  set in_net    [dict create]
  set out_cell  [dict create]
  set links     {}
  set ports_of  [dict create]
  set flops_of  [dict create]
  for {set index 0} {$index < $chain_count} {incr index} {
    lassign [restitch_trace $index] flops net cell cells
    foreach inst $flops {
      if {[restitch_is_spare $inst]} {
        restitch_fail "chain $index runs through spare flop [$inst getName]"
      }
    }
    lassign [dict get $rows $index] clock length first last
    set traced [list [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    if {$traced ne [list $length $first $last]} {
      restitch_fail "chain $index traces as $traced, listed as $length $first $last"
    }
    foreach inst $flops {
      set port [restitch_clock_port $inst]
      if {$port ne $clock} {
        restitch_fail "[$inst getName] of chain $index is clocked from '$port', the chain from $clock"
      }
      dict set ::restitch_domain $inst $clock
    }
    dict set old_chain $index $flops
    dict set in_net    $index $net
    dict set out_cell  $index $cell
    lappend links {*}$cells
    dict lappend ports_of $clock $index
    dict lappend flops_of $clock {*}$flops
  }

  lassign [restitch_spare_faults] spare_count faults
  if {[llength $faults]} {
    restitch_fail "before the stitch, [join [lrange $faults 0 4] {; }]"
  }

  # --------------------------------------------------------------------------
  # New chains
  # --------------------------------------------------------------------------

  # Each domain keeps its count of chains and its scan ports. Its leaves,
  # taken by the height of their centres, are cut into bands of balanced
  # length, and the band lowest on the die takes the lowest port pair.
  set ::restitch_leaf_centre [dict create]
  set new_chain [dict create]
  dict for {clock flops} $flops_of {
    set sums [dict create]
    foreach inst $flops {
      lassign [centre $inst] x y
      set leaf [[$inst findITerm CLK] getNet]
      if {$leaf eq "NULL"} {
        restitch_fail "[$inst getName] has no clock net"
      }
      if {[dict exists $sums $leaf]} {
        lassign [dict get $sums $leaf] sum_x sum_y count
        dict set sums $leaf [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
      } else {
        dict set sums $leaf [list $x $y 1]
      }
    }
    set leaves {}
    dict for {leaf sum} $sums {
      lassign $sum sum_x sum_y count
      set centre [list [expr {double($sum_x) / $count}] [expr {double($sum_y) / $count}]]
      dict set ::restitch_leaf_centre $leaf $centre
      lappend leaves [list {*}$centre $leaf]
    }
    set members [dict create]
    foreach inst $flops {
      dict lappend members [[$inst findITerm CLK] getNet] $inst
    }
    set sorted {}
    foreach leaf [lsort -real -index 1 [lsort -real -index 0 $leaves]] {
      lappend sorted {*}[dict get $members [lindex $leaf 2]]
    }

    set ports [lsort -command {apply {{a b} {
      set box_a [[[ord::get_db_block] findBTerm "scan_in\[$a\]"] getBBox]
      set box_b [[[ord::get_db_block] findBTerm "scan_in\[$b\]"] getBBox]
      expr {[$box_a yMin] - [$box_b yMin]}
    }}} [dict get $ports_of $clock]]
    set count [llength $ports]
    set total [llength $sorted]
    for {set c 0} {$c < $count} {incr c} {
      set band [lrange $sorted [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]]
      dict set new_chain [lindex $ports $c] [restitch_end [restitch_sweep $band]]
    }
  }

  # --------------------------------------------------------------------------
  # Stitching
  # --------------------------------------------------------------------------

  # Every scan input of the chains is freed first. The first flop takes the
  # net that fed the old first flop, so the scan input's port buffer and
  # whatever repair put behind it stay. The cell that took the old last Q
  # toward scan_out (the stitch's port buffer) takes the new last Q, and is
  # kept from the repairs from now on, as the input port buffers are.
  dict for {index flops} $old_chain {
    foreach inst $flops {
      [$inst findITerm SCD] disconnect
    }
  }
  set new_index 0
  dict for {index flops} $new_chain {
    set previous [dict get $in_net $index]
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_restitch_net_[incr new_index]"]
        [$inst findITerm Q] connect $previous
      }
    }
    set input [input_iterm [dict get $out_cell $index]]
    set moved [restitch_keep_logic [dict get $out_cell $index] [$input getNet] 0]
    if {$moved} {
      puts "restitch: chain $index, $moved logic loads taken off the port buffer [[dict get $out_cell $index] getName]"
    }
    $input disconnect
    $input connect $previous
    set_dont_touch [get_cells [[dict get $out_cell $index] getName]]
  }

  # Link cells of the old chains that now drive nothing are removed, and
  # their nets with them.
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst $links {
      set output [[output_iterm $inst] getNet]
      set loads [expr {$output eq "NULL" ? 0 : [llength [$output getBTerms]] +
                       [llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]}]
      if {$loads > 0} {
        lappend kept $inst
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    }
    set links [lsort -unique $kept]
  }

  # --------------------------------------------------------------------------
  # Checks
  # --------------------------------------------------------------------------
  set chained [dict create]
  dict for {index flops} $new_chain {
    set traced [lindex [restitch_trace $index] 0]
    if {$traced ne $flops} {
      restitch_fail "chain $index traces as [llength $traced] flops after the stitch, [llength $flops] stitched"
    }
    foreach inst $traced {
      if {[restitch_is_spare $inst]} {
        restitch_fail "chain $index runs through spare flop [$inst getName]"
      }
      dict set chained $inst $index
    }
    set clocks [lsort -unique [lmap inst $traced {dict get $::restitch_domain $inst}]]
    if {[llength $clocks] != 1} {
      restitch_fail "chain $index mixes [join $clocks {, }]"
    }
    if {[restitch_first_stage [lindex $traced end]]} {
      restitch_fail "chain $index ends on the first stage [[lindex $traced end] getName]"
    }
  }
  if {[dict size $chained] != [dict size $::restitch_domain]} {
    restitch_fail "[dict size $chained] flops on the new chains, [dict size $::restitch_domain] on the placement's"
  }
  dict for {clock indices} $ports_of {
    set lengths [lmap index $indices {llength [dict get $new_chain $index]}]
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
      restitch_fail "chains of $clock are [join $lengths {, }] long"
    }
  }
  lassign [restitch_spare_faults] spare_count faults
  if {[llength $faults]} {
    restitch_fail "[llength $faults] spare pins off their tie nets, [join [lrange $faults 0 4] {; }]"
  }

  # --------------------------------------------------------------------------
  # Chain list and summary
  # --------------------------------------------------------------------------
  set list_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).cts_chains.txt
  set channel [open $list_file w]
  puts $channel [format "%-6s %-12s %6s  %-40s %s" chain clock length first last]
  puts [format "%-6s %-12s %6s %7s %16s %16s" chain clock length leaves "changes before" "changes after"]
  set before_total 0
  set after_total 0
  dict for {index flops} [lsort -stride 2 -integer -index 0 $new_chain] {
    set clock [dict get $::restitch_domain [lindex $flops 0]]
    puts $channel [format "%-6s %-12s %6d  %-40s %s" $index $clock [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    set leaves [llength [lsort -unique [lmap inst $flops {[$inst findITerm CLK] getNet}]]]
    set before [restitch_leaf_changes [dict get $old_chain $index]]
    set after  [restitch_leaf_changes $flops]
    incr before_total $before
    incr after_total $after
    puts [format "%-6s %-12s %6d %7d %16d %16d" $index $clock [llength $flops] $leaves $before $after]
  }
  close $channel
  puts "scan restitch: [dict size $chained] flops on $chain_count chains, leaf changes $before_total before and\
        $after_total after, $removed old link cells removed, $spare_count spare flops on no chain and tied"
  puts "scan restitch: chain list $list_file"
}
