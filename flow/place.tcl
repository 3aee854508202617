source flow/common.tcl
source flow/$::env(LEVEL)/settings.tcl
source flow/risk_paths.tcl
load_stage SS

# OUTPUT REGISTERS AT THEIR PINS
# Each listed output is traced back through buffers and inverters to its
# register, and that chain is put on the pin. Legalization then spreads them
# along the edge.
if {[info exists pinned_output_ports]} {
  set block [ord::get_db_block]
  set moved 0
  foreach pattern $pinned_output_ports {
    foreach port [get_ports -quiet $pattern] {
      set bterm [$block findBTerm [get_name $port]]
      if {[$bterm getIoType] ne "OUTPUT"} {
        continue
      }
      set pin [$bterm getBBox]
      set net [$bterm getNet]
      set chain {}
      while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
          lappend chain $driver
          break
        }
        if {![regexp {^(BUF|INV)} $master]} {
          set chain {}
          break
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
      }
      if {![llength $chain] || ![string match SDFH* [[[lindex $chain end] getMaster] getName]]} {
        continue
      }
      foreach inst $chain {
        $inst setLocation [$pin xMin] [$pin yMin]
        incr moved
      }

      # The register's next-value gate follows it when it feeds nothing
      # else. Left where global placement put it, it drove a long wire to
      # the pin, and the crossbar's ready, which selects at that gate, reached
      # u_xbar_src.head_q 16 ps late (tile layout of f29dd73).
      set register [lindex $chain end]
      set d_net [[$register findITerm D] getNet]
      if {$d_net ne "NULL" && [llength [$d_net getITerms]] == 2} {
        foreach iterm [$d_net getITerms] {
          set gate [$iterm getInst]
          if {[$iterm isOutputSignal] && ![[$gate getMaster] isSequential]} {
            $gate setLocation [$pin xMin] [$pin yMin]
            incr moved
          }
        }
      }
    }
  }
  puts "output registers: $moved cells moved to their pins"

  # A clock gate follows its registers, so that its enable stays short.
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
  }
}

# REPAIR AND LEGALIZE
# Every switching port gets its own buffer, which sign-off asks for. The
# port nets are then held as they are, because setup repair otherwise took
# a port's buffer out and joined its logic to the pin (lsu_ld_data_i[3]
# in run R21), and hold repair hung buffers beside it.
buffer_ports -inputs -outputs
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] eq "SIGNAL" && [$port getName] ne $clock_port && [$port getNet] ne "NULL"} {
    [$port getNet] setDoNotTouch 1
  }
}

# Repair leaves alone the nets that case analysis holds, but sign-off
# checks their slew all the same. The mode ports are freed for this call,
# so that test_mode_i and scan_en_i get buffer trees.
unset_case_analysis [get_ports {scan_en_i test_mode_i}]
estimate_parasitics -placement
repair_design
read_constraints $::env(SDC_FUNC)
join_regions
detailed_placement
estimate_parasitics -placement
repair_timing -setup
join_regions
detailed_placement
check_placement
release_regions

# TIMING
estimate_parasitics -placement
set report $::env(STAGE_OUT)/timing.rpt
set summary [open $::env(STAGE_OUT)/summary.txt w]
puts $summary "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary [report_risk_paths $risk_paths $::env(STAGE_OUT)/risk_paths.rpt]
close $summary
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set file [open $report w]
puts $file $text
close $file
report_worst_slack -max
report_tns
report_design_area

save_stage place
write_verilog -remove_cells [list $tap_master] $::env(STAGE_OUT)/$design.v

set cells_legal 1
source flow/stage_checks.tcl
