# ============================================================================
# cts.tcl : clock spine, leaf trees, SRAM clocks and timing repair
# ============================================================================

source $::env(FLOW_DIR)/views.tcl

set result $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
set report_dir $::env(RESULTS_DIR)/reports
file mkdir $report_dir

read_db $result.placed.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
read_constraints $::env(SDC_FILE)
require_constrained_endpoints

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

proc is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

# A region whose box holds the point takes the new cell, so that
# legalization does not push clock cells out of a loop's fence.
proc join_region {inst} {
  lassign [centre $inst] x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        return
      }
    }
  }
}

proc new_clock_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  join_region $inst
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# ============================================================================
# Port buffers
# ============================================================================

# Every input that switches reaches the logic through a buffer of its own,
# placed at the pin and kept from the repairs, which would remove it on a
# late path. Clock ports get theirs from the tree, and an input that already
# drives one buffer alone (scan_en) keeps it, kept from the repairs too: a
# placement repair buffer on core_rst_n was otherwise rebuilt by the repair
# below with part of its loads on the port.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set_dont_touch [get_cells [[[lindex $loads 0] getInst] getName]]
    continue
  }
  lassign [centre [lindex [$bterm getBPins] 0]] x y
  set x [expr {min(max($x, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax]) / double($dbu)}]
  set y [expr {min(max($y, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax]) / double($dbu)}]
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] \
                -buffer_name port_buffer_$port_index -net_name port_net_$port_index -location [list $x $y]]
  set_dont_touch $buffer
  incr port_index
}
puts "input ports buffered: $port_index"

# ============================================================================
# Columns and channels
# ============================================================================

# The macro pairs split the core into logic columns and pair channels along
# x. Each becomes one segment of the spine with its own leaf tree.
set core [$block getCoreArea]
set spine_y [expr {([$core yMin] + [$core yMax]) / 2}]

set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
  }
}
set spans [lsort -unique -integer -index 0 $spans]

set segments {}
set x [$core xMin]
foreach span $spans {
  lassign $span x0 x1
  lappend segments [list column $x $x0]
  lappend segments [list channel $x0 $x1]
  set x $x1
}
lappend segments [list column $x [$core xMax]]

proc segment_of {inst} {
  set x [lindex [centre $inst] 0]
  for {set i 0} {$i < [llength $::segments]} {incr i} {
    if {$x < [lindex $::segments $i 2]} {
      return $i
    }
  }
  return [expr {[llength $::segments] - 1}]
}

# ============================================================================
# Reset trees
# ============================================================================
source $::env(FLOW_DIR)/reset_tree.tcl

# ============================================================================
# Sinks of core_clk
# ============================================================================
set clock_port [$block findBTerm core_clk]
set clock_net  [$clock_port getNet]

set registers_of [dict create]
set gates_of     [dict create]
set sram_pins    [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set segment [segment_of $inst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend sram_pins $segment $iterm
  } elseif {[is_clock_gate $inst]} {
    dict lappend gates_of $segment $iterm
  } else {
    dict lappend registers_of $segment $iterm
  }
}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}

# ============================================================================
# Spine
# ============================================================================

# core_clk enters on the west edge, where a root buffer takes the port. The
# spine runs east along the middle of the core with one buffer a segment.
# Each spine buffer feeds the next one and the roots of its segment: the leaf
# tap, the clock gates placed there and, in a channel, the SRAM pair.
set box [[lindex [$clock_port getBPins] 0] getBBox]
set root [new_clock_cell $::env(CTS_SPINE_CELL) clock_root_buffer [expr {[$core xMin] + 5 * $dbu}] [$box yMin]]
[input_iterm $root] connect $clock_net
set spine_net [new_clock_net clock_spine_root]
[output_iterm $root] connect $spine_net

set spine_nets {}
for {set i 0} {$i < [llength $segments]} {incr i} {
  lassign [lindex $segments $i] kind x0 x1
  set cell [new_clock_cell $::env(CTS_SPINE_CELL) clock_spine_buffer_$i [expr {($x0 + $x1) / 2}] $spine_y]
  [input_iterm $cell] connect $spine_net
  set spine_net [new_clock_net clock_spine_$i]
  [output_iterm $cell] connect $spine_net
  lappend spine_nets $spine_net
}

# ----------------------------------------------------------------------------
# Roots of each segment
# ----------------------------------------------------------------------------

# A root is the pin where a tree of this segment begins: the input of its
# leaf tap, the clock pin of a gate, or the input of the buffer that drives
# an SRAM pair's clock pins.
set roots {}
set tree_nets {}
for {set i 0} {$i < [llength $segments]} {incr i} {
  lassign [lindex $segments $i] kind x0 x1
  set feed [lindex $spine_nets $i]

  if {[dict exists $registers_of $i]} {
    set tap [new_clock_cell $::env(CTS_TAP_CELL) clock_tap_buffer_$i [expr {($x0 + $x1) / 2}] $spine_y]
    [input_iterm $tap] connect $feed
    set net [new_clock_net clock_leaf_$i]
    [output_iterm $tap] connect $net
    foreach iterm [dict get $registers_of $i] {
      $iterm connect $net
    }
    lappend roots [list registers $i [input_iterm $tap]]
    lappend tree_nets [$net getName]
  }

  # Gates beyond the room left on the segment share feed buffers, up to
  # CTS_CLUSTER_SIZE gates each, grouped by x.
  if {[dict exists $gates_of $i]} {
    set gate_pins [dict get $gates_of $i]
    set room [expr {$::env(CTS_CLUSTER_SIZE) - ([llength [$feed getITerms]] - 1) - [dict exists $sram_pins $i]}]
    set feeds [lrepeat [llength $gate_pins] $feed]
    if {[llength $gate_pins] > $room} {
      set gate_pins [lsort -integer -index 1 [lmap iterm $gate_pins {list $iterm {*}[centre [$iterm getInst]]}]]
      set groups [expr {int(ceil(double([llength $gate_pins]) / $::env(CTS_CLUSTER_SIZE)))}]
      set feeds {}
      set count [llength $gate_pins]
      for {set g 0} {$g < $groups} {incr g} {
        set members [lrange $gate_pins [expr {$g * $count / $groups}] [expr {($g + 1) * $count / $groups - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
        set cell [new_clock_cell $::env(CTS_TAP_CELL) clock_gate_feed_buffer_${i}_$g $x $y]
        [input_iterm $cell] connect $feed
        set net [new_clock_net clock_gate_feed_${i}_$g]
        [output_iterm $cell] connect $net
        lappend feeds {*}[lrepeat [llength $members] $net]
      }
      set gate_pins [lmap member $gate_pins {lindex $member 0}]
      puts "spine segment $i: [llength $gate_pins] clock gates behind $groups feed buffers"
    }
    foreach iterm $gate_pins gate_feed $feeds {
      $iterm connect $gate_feed
      lappend roots [list gate $i $iterm]
      lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }

  if {[dict exists $sram_pins $i]} {
    set pins [dict get $sram_pins $i]
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] ok pin_x pin_y
      incr sum_x $pin_x
      incr sum_y $pin_y
    }
    set driver [new_clock_cell $::env(CTS_TAP_CELL) clock_sram_buffer_$i \
                  [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
    [input_iterm $driver] connect $feed
    set net [new_clock_net clock_sram_$i]
    [output_iterm $driver] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    lappend roots [list sram $i [input_iterm $driver]]
  }

  set loads [expr {[llength [$feed getITerms]] - 1}]
  if {$loads > $::env(CTS_CLUSTER_SIZE)} {
    puts "Error: spine segment $i feeds $loads roots, more than CTS_CLUSTER_SIZE"
    exit 1
  }
}
detailed_placement

# ============================================================================
# Leaf trees
# ============================================================================

# Each leaf tap and each clock gate gets a tree of its own, limited to the
# fanout that the kit's Liberty allows on every net. readout_clk is built
# from its port, and stays at the FIFO's write side where its registers are.
lappend tree_nets [[[$block findBTerm readout_clk] getNet] getName]
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
                     -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
                     -clk_nets $tree_nets

# The tree builder knows no fences. A clock buffer whose loads all lie in
# one region joins it, so that legalization keeps it beside its registers.
proc adopt_clock_cells {} {
  set adopted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set groups {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend groups [[$iterm getInst] getGroup]
      }
    }
    set groups [lsort -unique $groups]
    if {$driver ne "NULL" && [$driver getGroup] eq "NULL" && [is_buffer $driver] &&
        [llength $groups] == 1 && $groups ne "NULL"} {
      $groups addInst $driver
      incr adopted
    }
  }
  return $adopted
}
puts "clock cells joined to loop regions: [adopt_clock_cells]"

# The tree builder limits the fanout of its leaves, not that of the net at
# the tap, which can take more branches than the kit's Liberty allows. Such
# a net is split by x into groups of a buffer each.
proc limit_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $iterm $x $y]
      }
    }
    set count [llength $loads]
    if {$count <= $limit} {
      continue
    }
    set groups [expr {int(ceil(double($count) / $limit))}]
    set loads  [lsort -integer -index 1 $loads]
    for {set g 0} {$g < $groups} {incr g} {
      set members [lrange $loads [expr {$g * $count / $groups}] [expr {($g + 1) * $count / $groups - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 2}]] / [llength $members]}]
      set name "[$net getName]_split_$g"
      set cell [new_clock_cell $::env(CTS_TAP_CELL) ${name}_buffer $x $y]
      set branch [new_clock_net $name]
      foreach load $members {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [input_iterm $cell] connect $net
      [output_iterm $cell] connect $branch
    }
    incr split
  }
  return $split
}
puts "clock nets split to the fanout limit: [limit_clock_fanout $::env(CTS_CLUSTER_SIZE)]"
detailed_placement

# ============================================================================
# Balance
# ============================================================================

# The spine reaches its east end later than its west end. Each root is
# delayed by a chain of small buffers until the mean arrival at its
# registers matches the latest segment, and the SRAM pairs until their clock
# pins lead their read capture registers by CTS_SRAM_LEAD.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

proc arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# Clock pins of the registers behind a root, down through the tree's
# buffers and inverters.
proc tree_sinks {iterm} {
  set sinks {}
  set frontier [list [$iterm getInst]]
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      set out [expr {[is_clock_gate $inst] ? [$inst findITerm GCLK] : [output_iterm $inst]}]
      foreach load [[$out getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
          lappend next $cell
        } else {
          lappend sinks $load
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Read capture registers of a channel: flops whose data comes from an SRAM
# output pin of that segment, through buffers at most.
proc capture_clock_pins {segment} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [segment_of $inst] != $segment} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set frontier [list [$iterm getNet]]
      while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
          foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
              continue
            }
            set cell [$load getInst]
            if {[is_buffer $cell]} {
              lappend next [[output_iterm $cell] getNet]
            } elseif {[[$cell getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
              lappend pins [$cell findITerm CLK]
            }
          }
        }
        set frontier $next
      }
    }
  }
  return [lsort -unique $pins]
}

proc root_latency {root} {
  lassign $root kind segment iterm
  if {$kind eq "sram"} {
    set target_pins [capture_clock_pins $segment]
    return [list [expr {[mean_arrival [tree_sinks $iterm]] + $::env(CTS_SRAM_LEAD)}] \
                 [mean_arrival $target_pins]]
  }
  return [list [mean_arrival [tree_sinks $iterm]] {}]
}

# A chain of delay buffers goes in front of the root, placed at the root.
set chain_index 0
proc delay_root {iterm count} {
  lassign [centre [$iterm getInst]] x y
  for {set k 0} {$k < $count} {incr k} {
    set feed [$iterm getNet]
    set cell [new_clock_cell $::env(CTS_DELAY_CELL) clock_delay_buffer_[incr ::chain_index] $x $y]
    set net  [new_clock_net clock_delay_$::chain_index]
    $iterm disconnect
    [input_iterm $cell] connect $feed
    [output_iterm $cell] connect $net
    $iterm connect $net
  }
}

# The register roots are balanced first, in two passes: the first inserts
# the whole cells that a delay estimate of the chain cell allows, the second
# tops up with the delay that it measured. The SRAM pairs follow, once the
# arrival at their capture registers is settled.
proc balance {kinds pass rounding} {
  estimate_parasitics -placement
  set latest 0.0
  foreach root $::roots {
    lassign [root_latency $root] late target
    if {[lindex $root 0] ne "sram" && $late > $latest} {
      set latest $late
    }
  }
  foreach root $::roots {
    lassign $root kind segment iterm
    if {$kind ni $kinds} {
      continue
    }
    lassign [root_latency $root] late target
    set short [expr {$kind eq "sram" ? $target - $late : $latest - $late}]
    set count [expr {max(0, int([tcl::mathfunc::$rounding [expr {$short / $::unit_delay}]]))}]
    delay_root $iterm $count
    puts [format "balance %-6s %-9s segment %2d  %-48s short %6.3f ns  +%d cells" \
      $pass $kind $segment [[$iterm getInst] getName] $short $count]
  }
  detailed_placement
}

proc measure_delay_cell {} {
  estimate_parasitics -placement
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_delay_buffer_* [$inst getName]]} {
      lappend delays [expr {[arrival [output_iterm $inst]] - [arrival [input_iterm $inst]]}]
    }
  }
  if {[llength $delays]} {
    set ::unit_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  puts [format "delay cell: %d placed, %.3f ns each on average" [llength $delays] $::unit_delay]
}

set unit_delay $::env(CTS_DELAY_ESTIMATE)
balance {registers gate} first floor
measure_delay_cell
balance {registers gate} second round
balance {sram} first floor
balance {sram} second round

# The spine, taps and delay chains are hand-built, so the repairs below
# must neither resize nor remove them.
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# ============================================================================
# Constraints follow the tree
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which
# exists only now.
read_constraints $::env(SDC_FILE)
require_constrained_endpoints
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

# Hold is repaired with a margin, since the SRAMs' hold at their input pins
# is tight against the library's figures.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)

# Scan shift paths are timed only with scan_en free, so their hold is
# repaired with the shift mode's constraints, and the functional ones are
# read again for the rest of the flow.
read_constraints $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
read_constraints $::env(SDC_FILE)

adopt_clock_cells
detailed_placement
check_placement -verbose
require_legal_macros
global_connect
require_connected_supplies

# ============================================================================
# Result
# ============================================================================
write_db  $result.cts.odb
write_def $result.cts.def

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_clock_skew -corner slow  > $report_dir/cts_skew.rpt
report_clock_skew -corner fast >> $report_dir/cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count $::env(PLACE_REPORT_PATHS) \
  -fields {slew cap fanout} -digits 3 > $report_dir/cts_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count $::env(PLACE_REPORT_PATHS) \
  -digits 3 > $report_dir/cts_hold_fast.rpt

set summary [open $report_dir/cts_summary.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_corner $corner]
  puts $summary [format "%-5s setup worst %7.3f ns  tns %9.3f ns  hold worst %7.3f ns  tns %9.3f ns" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

# Register clock arrival, slow corner, late derate included
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  puts $summary [format "%-12s registers %5d  arrival %6.3f to %6.3f ns, mean %6.3f, spread %6.3f ns" \
    [get_name $clock] [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# Widest clock net
set widest 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
  }
}
puts $summary "most loads on a clock net: $widest"

# SRAM clock lead over the read capture registers, slow corner
foreach root $roots {
  lassign $root kind segment iterm
  if {$kind eq "sram"} {
    lassign [root_latency $root] late target
    puts $summary [format "sram segment %2d clock pins lead capture registers by %6.3f ns" \
      $segment [expr {$target - ($late - $::env(CTS_SRAM_LEAD))}]]
  }
}
close $summary

set channel [open $report_dir/cts_summary.rpt]
puts [read $channel]
close $channel
