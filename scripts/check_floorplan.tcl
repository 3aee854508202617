source flow/common.tcl
source flow/$::env(LEVEL)/settings.tcl
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set failures {}
proc fail {text} {
  lappend ::failures $text
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.1f%% (cells %.1f um2, macros %.1f um2, core %.3f x %.3f um)" \
  [expr {100 * $placed}] $cell_area $macro_area [um [$core dx]] [um [$core dy]]]
set expected [expr {$utilization - $placed_growth}]
# An outline held at the die-area limit is placed denser than the target.
# It must then be the largest that the limit allows, within one row, and the
# placed utilization may only lie above the window.
set held [expr {[info exists die_area_limit] && $core_area > $die_area_limit - [um [$core dx]] * $row_height}]
if {[info exists die_area_limit] && $core_area > $die_area_limit} {
  fail [format "core %.1f um2 is over the die-area limit of %.1f um2" $core_area $die_area_limit]
}
if {$held && $placed > $expected - $utilization_tolerance} {
  puts [format "placed utilization %.1f%% with the outline held at the die-area limit (%.1f of %.1f um2), target %.1f%% final" \
    [expr {100 * $placed}] $core_area $die_area_limit [expr {100 * $utilization}]]
} elseif {abs($placed - $expected) > $utilization_tolerance} {
  fail [format "placed utilization %.1f%% is outside %.1f%% to %.1f%% (%.1f%% final)" [expr {100 * $placed}] \
    [expr {100 * ($expected - $utilization_tolerance)}] [expr {100 * ($expected + $utilization_tolerance)}] \
    [expr {100 * $utilization}]]
}
if {[expr {round([um [$core dx]] / $site_width * 1000) % 1000}] || [expr {round([um [$core dy]] / $row_height * 1000) % 1000}]} {
  fail "core is off the placement grid"
}

# SRAMS
# Four banks in two columns below the north region, the west column
# mirrored so that the pins of all four face the central channel.
set middle_x [expr {[um [$core xMin]] + [um [$core dx]] / 2.0}]
set srams [lmap inst $macros {expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}}]
if {[llength $srams] != 4} {
  fail "[llength $srams] $sram_master instances, not 4"
}
set group_low 1e9
set group_high -1e9
foreach inst $srams {
  set box [$inst getBBox]
  set name [$inst getName]
  set centre_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set west [expr {$centre_x < $middle_x}]
  set wanted [expr {$west ? "MY" : "R0"}]
  if {[$inst getOrient] ne $wanted} {
    fail "$name is [$inst getOrient], not $wanted"
  }
  set pin_x {}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$pin getBBox]
      lappend pin_x [expr {([um [$pin_box xMin]] + [um [$pin_box xMax]]) / 2.0}]
    }
  }
  set inner [expr {$west ? [um [$box xMax]] : [um [$box xMin]]}]
  foreach x $pin_x {
    if {abs($x - $inner) > 0.5} {
      fail "$name has a pin at x = $x, away from its channel side"
      break
    }
  }
  set group_low [expr {min($group_low, [um [$box yMin]])}]
  set group_high [expr {max($group_high, [um [$box yMax]])}]
}
set north [expr {[um [$core yMax]] - $group_high}]
if {$north < $north_region - 0.001 || $north > $north_region + $sram_grid} {
  fail [format "SRAM group top at y = %.2f leaves %.2f um above it, not %.2f" $group_high $north $north_region]
}

# KEEP-OUTS
# No row and no cell within the halo of an SRAM.
foreach inst $srams {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $sram_halo]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      fail "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
}

# PINS
proc edge_of {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getDieArea]
  set sides [list \
    west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
  set best ""
  set distance 1e12
  foreach {side gap} $sides {
    if {$gap < $distance} {
      set best $side
      set distance $gap
    }
  }
  return $best
}
set expected {}
foreach {patterns side} [list $north_ports north $south_west_ports south $south_east_ports south \
                              $west_ports west $east_ports east [list $clock_port] south] {
  foreach pattern $patterns {
    dict set expected $pattern $side
  }
}
set ring {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne $supply_pin_layer} {
          fail "supply pin $name has a shape on [[$shape getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
    continue
  }
  set side ""
  dict for {pattern wanted} $expected {
    if {[string match $pattern $name]} {
      set side $wanted
    }
  }
  if {$side eq ""} {
    fail "port $name has no side in the settings"
  } elseif {[edge_of $bterm] ne $side} {
    fail "port $name is on the [edge_of $bterm] edge, not $side"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[[$shape getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
        fail "port $name is on $layer, above $top_signal_layer"
      }
    }
  }
  if {[regexp {^ring_(in|out)_(.*)_[io](.*)$} $name -> direction field bit]} {
    dict set ring $field$bit $direction [um [[$bterm getBBox] yCenter]]
  }
}

set clock_box [[$block findBTerm $clock_port] getBBox]
if {abs([um [$clock_box xCenter]] - $middle_x) > $clock_pin_tolerance} {
  fail [format "%s at x = %.2f, not mid-edge %.2f" $clock_port [um [$clock_box xCenter]] $middle_x]
}

set ring_top 0
dict for {bit ends} $ring {
  if {![dict exists $ends in] || ![dict exists $ends out]} {
    fail "ring bit $bit lacks a pin on one side"
    continue
  }
  if {abs([dict get $ends in] - [dict get $ends out]) > 0.001} {
    fail "ring bit $bit enters at y = [dict get $ends in] and leaves at y = [dict get $ends out]"
  }
  set ring_top [expr {max($ring_top, [dict get $ends in])}]
}
if {$ring_top > $group_low} {
  fail "ring pins reach y = $ring_top, above the SRAM group's bottom at $group_low"
}

# ROUTING LAYERS
if {$top_signal_layer ne "M6" || [lindex [split $signal_layers -] end] ne $top_signal_layer} {
  fail "signal layers $signal_layers do not end at M6"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 6} {
        fail "supply net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}

# SCAN
# Every flop is an SDFH on a chain from scan_in_i[k] to scan_out_o[k],
# chains within their length limit, scan enable on scan_en_i.
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    incr plain
  }
}
if {$plain} {
  fail "$plain flops without scan"
}
set enable [[$block findBTerm scan_en_i] getNet]

# Scan inputs, ports and enables may sit behind buffers and inverters that
# layout added: follow those to the next scan input or the chain's port.
proc scan_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc drives_enable {pin enable} {
  set net [$pin getNet]
  while {$net ne "NULL" && $net ne $enable} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net eq $enable}]
}

set chain 0
while {[set port [$block findBTerm "scan_in_i\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    set next [scan_successors $net]
    set flops_next [lmap item $next {expr {[lindex $item 0] eq "flop" ? [lindex $item 1] : [continue]}}]
    set ports_next [lmap item $next {expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [continue]}}]
    if {[llength $flops_next] > 1} {
      fail "chain $chain forks after $length flops"
      break
    }
    if {![llength $flops_next]} {
      set ended [expr {"scan_out_o\[$chain\]" in $ports_next}]
      break
    }
    set next [lindex $flops_next 0]
    set name [$next getName]
    if {![dict exists $flops $name] || [dict get $flops $name]} {
      fail "chain $chain meets $name twice or on two chains"
      break
    }
    dict set flops $name 1
    if {![drives_enable [$next findITerm SE] $enable]} {
      fail "$name has its scan enable off scan_en_i"
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $chain does not end on scan_out_o\[$chain\]"
  }
  if {$length > $scan_chain_limit} {
    fail "chain $chain holds $length flops, over $scan_chain_limit"
  }
  puts "scan chain $chain: $length flops"
  incr chain
}
if {$chain != $scan_chains} {
  fail "$chain scan chains, $scan_chains expected"
}
set loose [llength [lmap {name seen} $flops {expr {$seen ? [continue] : $name}}]]
if {$loose} {
  fail "$loose flops on no chain"
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: pass"
