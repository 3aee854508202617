# SCAN CHAINS
# The top's own flops form chains of one clock domain each: the core flops
# in the scan bits above the tiles' but the last, the fabric flops in the
# last. A domain's
# flops are cut into chains by height, and each chain runs east along the
# lower half of its band and back west along the upper half, so that both
# of its ends lie near the pins on the west edge and each hop is short.
# SDFH has only QN, so every stage inverts the shifted data. The tiles'
# chains pass straight from the block's pins to the tiles.
set block [ord::get_db_block]
set chain_limit 1000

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

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  error "no clock port found behind [[$pin getInst] getName]"
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $x $y $inst]
}
set top_chains [top_scan_chains]
set fabric_chain [lindex $top_chains end]
set core_chains [lrange $top_chains 0 end-1]
set plan [list $clock_port $core_chains $fabric_clock_port [list $fabric_chain]]
foreach port [dict keys $domains] {
  if {![dict exists $plan $port]} {
    error "flops clocked from $port have no chain"
  }
}

dict for {port chains} $plan {
  set flops [lsort -integer -index 1 [dict get $domains $port]]
  set length [expr {int(ceil([llength $flops] / double([llength $chains])))}]
  if {$length > $chain_limit} {
    puts "WARNING: $port has [llength $flops] flops for [llength $chains] chains, so chains of $length, over $chain_limit"
  }
  set index 0
  foreach chain $chains {
    set band [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    incr index
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    set members [lmap entry [concat $outward $inward] {lindex $entry 2}]

    # A chain must end neither on a synchronizer's first stage nor on a flop
    # that already drives a port.
    set tail_index [expr {[llength $members] - 1}]
    while {$tail_index > 0} {
      set tail [lindex $members $tail_index]
      set net [[$tail findITerm QN] getNet]
      if {![string match *sync*meta_q* [$tail getName]] && ($net eq "NULL" || ![llength [$net getBTerms]])} {
        break
      }
      incr tail_index -1
    }
    set tail [lindex $members $tail_index]
    set members [lreplace $members $tail_index $tail_index]
    lappend members $tail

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
    set scan_out [$block findBTerm "scan_out_o\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      set readers 0
      set drivers {}
      foreach term [$old getITerms] {
        if {[$term isOutputSignal]} {
          lappend drivers [$term getInst]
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
    $scan_out connect $previous
    puts "scan chain $chain ($port): [llength $members] flops"
  }
}
