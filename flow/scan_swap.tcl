# ============================================================================
# scan_swap.tcl : every flip-flop to its scan flip-flop
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

array set scan_master_of $::env(SCAN_FLOP_MAP)
set scan_masters {}
foreach {plain scan} $::env(SCAN_FLOP_MAP) {
  lappend scan_masters $scan
}

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan flip-flops have two more pins than the plain ones, so the master
# cannot be swapped in place. Each flop is rebuilt under its own name, which
# keeps register names for the equivalence check. Scan data takes the flop's
# own data until the chains are stitched, so that no input floats and every
# pin is timed meanwhile.
set swapped 0
foreach register [all_registers -edge_triggered -cells] {
  set inst   [sta::sta_to_db_inst $register]
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [lsearch -exact $scan_masters $name] >= 0} {
    continue
  }
  if {![info exists scan_master_of($name)]} {
    puts "Error: flip-flop [$inst getName] ($name) has no scan equivalent in SCAN_FLOP_MAP"
    exit 1
  }

  set scan_master [$db findMaster $scan_master_of($name)]
  set inst_name   [$inst getName]
  set group       [$inst getGroup]
  set scan_inst   [odb::dbInst_create $block $scan_master "${inst_name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  [$scan_inst findITerm SCD] connect [[$scan_inst findITerm D] getNet]
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set plain_left 0
foreach inst [$block getInsts] {
  if {[info exists scan_master_of([[$inst getMaster] getName])]} {
    incr plain_left
  }
}
puts "scan swap: $swapped flip-flops replaced, $plain_left plain flip-flops left"
if {$plain_left > 0} {
  exit 1
}
