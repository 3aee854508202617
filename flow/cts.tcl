source flow/common.tcl
source flow/$::env(LEVEL)/settings.tcl
load_stage {SS FF}
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off before the
# tree is built. Afterwards each SRAM gets a buffer of its own beside its
# clock pin, driven by the nearest ungated branch one level above the
# leaves, so that it is clocked with the registers.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}

# TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -max_skew $clock_max_skew

# A branch counts if only buffers stand between it and the clock port.
proc ungated {inst root} {
  while {[regexp {^BUF} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    if {[$net getName] eq $root} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# A branch one level above the leaves drives a buffer that drives registers.
proc drives_leaves {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set leaf [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$leaf getMaster] getName]]} {
      continue
    }
    foreach sink [[[$leaf findITerm Y] getNet] getITerms] {
      if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

set db [ord::get_db]
set index 0
foreach entry $srams {
  lassign $entry inst root
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set best 1e18
  foreach buffer [$block getInsts] {
    if {[[$buffer getMaster] getName] ni $clock_buffers || ![drives_leaves $buffer]} {
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $best && [ungated $buffer $root]} {
      set best $distance
      set nearest $buffer
    }
  }
  if {$nearest eq ""} {
    error "no ungated branch of $root for [$inst getName]"
  }
  set branch [[$nearest findITerm Y] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s/clk on its own buffer, fed by %s %.1f um away" [$inst getName] [$branch getName] [ord::dbu_to_microns $best]]
  incr index
}
global_connect
detailed_placement

# CONSTRAINTS WITH THE TREE
# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Shift paths run from QN to SI, which functional mode does not time. In
# the flow's session the test enable is left free, because a clock gate
# whose test enable is held at 1 passes no edge in the timer, and the
# registers behind it would get no hold repair.
read_constraints $::env(SDC_SHIFT)
unset_case_analysis [get_ports test_mode_i]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
read_constraints $::env(SDC_FUNC)

detailed_placement
check_placement
estimate_parasitics -placement
source flow/stage_report.tcl
stage_report cts

save_stage cts
