# SCAN CHAINS
# One chain per scan_in_i bit, up and down a strip of the tile.
# SDFH has only QN, so every stage inverts the shifted data.
set block [ord::get_db_block]
set band_height 8.64

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] [$inst getName]_scan]
    $pin connect $net
  }
  return $net
}

set chains 0
while {[$block findBTerm "scan_in_i\[$chains\]"] ne "NULL"} {
  incr chains
}
# The netlist's port count rules, so that the flow follows the RTL. The
# floorplan check holds it to the settings.
if {$chains != $scan_chains} {
  puts "scan: $chains scan inputs in the netlist, $scan_chains in the settings"
}

# Flops are cut by x into strips of equal count, one for each chain. A
# chain runs up the west half of its strip and down the east half, band by
# band, so that it starts and ends at the south edge beside its ports and
# every hop is short. A chain in bands across the whole tile ended
# mid-tile, and its scan_out_o path missed the output budget by 41 ps.
# Note that lsort is stable, so the last sort names the main key.
proc band_order {entries upward} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y inst
    set band [expr {int([ord::dbu_to_microns $y] / $::band_height)}]
    lappend keyed [list [expr {$upward ? $band : -$band}] [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set length [expr {int(ceil([llength $flops] / double($chains)))}]
if {$length > $scan_chain_limit} {
  error "[llength $flops] flops need chains of $length, over $scan_chain_limit"
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $strip] / 2}]
  set members [concat [band_order [lrange $strip 0 [expr {$half - 1}]] 1] [band_order [lrange $strip $half end] 0]]

  # A chain must not end on a flop that already drives a port.
  set last [lindex $members end]
  set net [[$last findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]]} {
    foreach inst [lreverse $members] {
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL" || ![llength [$net getBTerms]]} {
        set index [lsearch -exact $members $inst]
        set members [lreplace $members $index $index]
        lappend members $inst
        break
      }
    }
  }
  set previous [port_net $block "scan_in_i\[$chain\]"]
  foreach inst $members {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the scan outputs low: drop the tie and drive the port
  # from the chain's last flop.
  set port [$block findBTerm "scan_out_o\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set readers 0
    set drivers {}
    foreach pin [$old getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers [$pin getInst]
      } else {
        incr readers
      }
    }
    if {!$readers && ![llength [$old getBTerms]]} {
      foreach driver $drivers {
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
  if {[llength [$previous getBTerms]]} {
    error "chain $chain ends on a net that already drives a port"
  }
  $port connect $previous
  puts "scan chain $chain: [llength $members] flops"
}
