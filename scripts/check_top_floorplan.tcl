# Holds the placed top to its floorplan and scan targets, as the flow's
# settings state them. Prints one FAIL line for each miss and ends in error.
source flow/common.tcl
source flow/top/settings.tcl
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set top_chains [top_scan_chains]
set failures {}
proc fail {text} {
  lappend ::failures $text
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
set tolerance 0.05

# OUTLINE
lassign [box_um [$block getDieArea]] die_x1 die_y1 width height
puts [format "outline: %.3f x %.3f um, %.4f:1" $width $height [expr {$width / $height}]]
if {abs($width / $height - $aspect) > 0.005} {
  fail [format "outline is %.4f:1, not %.1f:1" [expr {$width / $height}] $aspect]
}

# TILES
# One row from west to east in name order, all R0, on one height, from the
# north margin down to the strip, with plain channels of at most 12 um.
set channel_limit 12.0
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles $inst
  }
}
set tiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles]
if {[llength $tiles] != $tile_count} {
  fail "[llength $tiles] $tile_master instances, not $tile_count"
}
set boxes {}
set previous_east ""
foreach inst $tiles {
  set name [$inst getName]
  set box [box_um [$inst getBBox]]
  lappend boxes $box
  lassign $box x1 y1 x2 y2
  if {[$inst getOrient] ne "R0"} {
    fail "$name is [$inst getOrient], not R0"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {abs($y1 - [lindex $boxes 0 1]) > $tolerance} {
    fail "$name stands at y $y1, out of the row"
  }
  if {$height - $y2 > $north_margin + 1.0} {
    fail [format "%s ends %.2f um under the north edge" $name [expr {$height - $y2}]]
  }
  if {$y1 < $south_margin + $strip_height - 1.0} {
    fail [format "%s leaves a strip of %.2f um only" $name [expr {$y1 - $south_margin}]]
  }
  set gap [expr {$previous_east eq "" ? $x1 : $x1 - $previous_east}]
  if {$previous_east ne "" && ($gap <= 0 || $gap > $channel_limit)} {
    fail [format "channel west of %s is %.3f um" $name $gap]
  }
  set previous_east $x2
}
puts [format "tiles: %d in a row, first at x %.3f, bottom at y %.3f" [llength $tiles] \
  [lindex $boxes 0 0] [lindex $boxes 0 1]]

# KEEP-OUTS
# Hard placement blockages over every tile, and no cell of the top on a
# tile or in a channel between tiles.
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [box_um [$blockage getBBox]]
  }
}
foreach box $boxes inst $tiles {
  set covered 0
  foreach blocked $hard {
    lassign $blocked bx1 by1 bx2 by2
    lassign $box x1 y1 x2 y2
    if {$bx1 <= $x1 + $tolerance && $by1 <= $y1 + $tolerance && $bx2 >= $x2 - $tolerance && $by2 >= $y2 - $tolerance} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no hard placement blockage covers [$inst getName]"
  }
}
set keepouts $boxes
for {set index 0} {$index < [llength $boxes] - 1} {incr index} {
  lassign [lindex $boxes $index] x1 y1 x2 y2
  lappend keepouts [list $x2 $y1 [lindex $boxes [expr {$index + 1}] 0] $y2]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies on a tile or in a channel"
      }
      break
    }
  }
}

# PIN SIDES
# ex_ on the north edge straight above the tile pin it joins, lsu_ and the
# tiles' scan pins on the south edge straight below, seq_ and ahb_ with
# their clock and reset on the west edge, clk_i at the middle of the south
# edge.
proc port_side {port} {
  set bpins [$port getBPins]
  if {![llength $bpins]} {
    return none
  }
  lassign [box_um [lindex [[lindex $bpins 0] getBoxes] 0]] x1 y1 x2 y2
  set width [um [[[ord::get_db_block] getDieArea] xMax]]
  set height [um [[[ord::get_db_block] getDieArea] yMax]]
  if {$x1 <= $::tolerance} { return west }
  if {$x2 >= $width - $::tolerance} { return east }
  if {$y1 <= $::tolerance} { return south }
  if {$y2 >= $height - $::tolerance} { return north }
  return inside
}
proc port_x {port} {
  lassign [box_um [lindex [[lindex [$port getBPins] 0] getBoxes] 0]] x1 y1 x2 y2
  return [expr {($x1 + $x2) / 2.0}]
}
set tile_widths {}
foreach term [[[ord::get_db] findMaster $tile_master] getMTerms] {
  if {[regexp {^(\w+)(\[\d+\])?$} [$term getName] -> base]} {
    dict incr tile_widths $base
  }
}
set wrong_side 0
set misplaced 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set side [port_side $port]
  set wanted ""
  set bit -1
  regexp {^(\w+)\[(\d+)\]$} $name -> base bit
  if {[string match ex_* $name]} {
    set wanted north
  } elseif {[string match lsu_* $name]} {
    set wanted south
  } elseif {[regexp {^scan_(in_i|out_o)\[\d+\]$} $name] && $bit ni $top_chains} {
    set wanted south
  } elseif {$name in $south_middle_ports} {
    set wanted south
  } elseif {[regexp {^(seq_|ahb_|hclk_i|hresetn_i|rst_ni|scan_)} $name]} {
    set wanted west
  } elseif {$name eq $clock_port} {
    set wanted south
    if {abs([port_x $port] - $width / 2.0) > 2.0} {
      fail [format "%s is at x %.2f, not at the middle of the south edge" $name [port_x $port]]
    }
  }
  if {$wanted ne "" && $side ne $wanted} {
    incr wrong_side
    if {$wrong_side <= 5} {
      fail "$name is on the $side edge, not the $wanted edge"
    }
    continue
  }
  if {$wanted in {north south} && $bit >= 0 && $name ne $clock_port} {
    set bits_per_tile [dict get $tile_widths $base]
    set tile [lindex $tiles [expr {$bit / $bits_per_tile}]]
    set pin_name [expr {$bits_per_tile == 1 ? $base : "$base\[[expr {$bit % $bits_per_tile}]\]"}]
    set term [$tile findITerm $pin_name]
    if {$term eq "NULL"} {
      fail "$name: no pin $pin_name on [$tile getName]"
      continue
    }
    lassign [box_um [$term getBBox]] x1 y1 x2 y2
    if {abs(($x1 + $x2) / 2.0 - [port_x $port]) > $tolerance} {
      incr misplaced
      if {$misplaced <= 5} {
        fail [format "%s at x %.3f is not straight across from %s/%s at x %.3f" $name [port_x $port] \
          [$tile getName] $pin_name [expr {($x1 + $x2) / 2.0}]]
      }
    }
  }
}
if {$wrong_side > 5} {
  fail "[expr {$wrong_side - 5}] more pins on the wrong edge"
}
if {$misplaced > 5} {
  fail "[expr {$misplaced - 5}] more pins not straight across from their tile pins"
}

# LAYERS
# Signals up to M7 by the flow's settings and at the pins, supplies on M9.
regexp {^M(\d+)-M(\d+)$} $signal_layers -> lowest highest
if {"M$highest" ne $top_signal_layer} {
  fail "signal layers $signal_layers end above or below $top_signal_layer"
}
foreach port [$block getBTerms] {
  foreach bpin [$port getBPins] {
    foreach shape [$bpin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      set supply [expr {[$port getSigType] in {POWER GROUND}}]
      if {(!$supply && $level > $highest) || ($supply && [[$shape getTechLayer] getName] ne "M9")} {
        fail "[$port getName] has a pin on [[$shape getTechLayer] getName]"
      }
    }
  }
}

# SCAN CHAINS
# Each of the top's chains runs from its scan_in_i bit through SDFH flops
# of one clock to its scan_out_o bit, within the chain length limit, and
# does not end on a synchronizer's first stage.
set chain_limit 1000
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set next "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
        set master [[$driver getMaster] getName]
        set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
        if {[$driver findITerm $pin] ne "NULL"} {
          set next [[$driver findITerm $pin] getNet]
        }
      }
    }
    set net $next
  }
  return unknown
}
# The next chain flop behind a net, through buffers that the repair added.
proc next_stage {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 40 && [llength $nets]} {incr depth} {
    set buffered {}
    foreach net $nets {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          return [list flop $inst]
        }
        if {![$term isOutputSignal] && [regexp {^(BUF|HB)} $master]} {
          lappend buffered [[$inst findITerm Y] getNet]
        }
      }
      foreach port [$net getBTerms] {
        if {[string match scan_out_o* [$port getName]]} {
          return [list port [$port getName]]
        }
      }
    }
    set nets $buffered
  }
  return {none {}}
}
set chained 0
foreach chain $top_chains {
  set net [[$block findBTerm "scan_in_i\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  while {$length <= 20000} {
    lassign [next_stage $net] kind found
    if {$kind ne "flop"} {
      set end $found
      break
    }
    set last $found
    incr length
    dict set clocks [clock_of $last] 1
    set net [[$last findITerm QN] getNet]
  }
  set ends_at_port [expr {$end eq "scan_out_o\[$chain\]"}]
  puts [format "scan chain %d: %d flops, clocks %s" $chain $length [join [dict keys $clocks] ,]]
  if {!$ends_at_port} {
    fail "scan chain $chain does not reach scan_out_o\[$chain\]"
  }
  if {$length > $chain_limit} {
    fail "scan chain $chain holds $length flops, over $chain_limit"
  }
  if {[dict size $clocks] != 1} {
    fail "scan chain $chain mixes clocks [dict keys $clocks]"
  }
  if {$last ne "" && [string match *sync*meta_q* [$last getName]]} {
    fail "scan chain $chain ends on the synchronizer stage [$last getName]"
  }
  incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  fail "$chained of the top's $scan_flops scan flops are on its chains"
}

# UTILIZATION
# The top's own cells over the rows that it may use, for the record; the
# 52% target is the tile's.
set row_area 0.0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x1 y1 x2 y2
  set row_area [expr {$row_area + ($x2 - $x1) * ($y2 - $y1)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "top cells: %.1f um2 on %.1f um2 of rows (%.1f%%)" $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  error "[llength $failures] floorplan checks failed"
}
puts "top floorplan: outline, tiles, keep-outs, pins, layers and chains pass"
