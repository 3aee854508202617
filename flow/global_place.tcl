source flow/common.tcl
source flow/$::env(LEVEL)/settings.tcl
load_stage SS

# GATHER REGION
# The placer keeps other cells out of a region, so the region takes the
# gather's registers and, in two passes, every cell whose nets reach more
# of its members than of other registers.
if {[info exists gather_registers]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set members {}
  foreach inst [$block getInsts] {
    foreach pattern $gather_registers {
      if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        dict set members [$inst getName] 1
      }
    }
  }
  set registers [llength [dict keys $members]]
  for {set pass 0} {$pass < 2} {incr pass} {
    set added {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[dict exists $members [$inst getName]] || [$master isBlock] || [string match SDFH* [$master getName]]
          || [string match TAP* [$master getName]]} {
        continue
      }
      set inside 0
      set outside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $members [$neighbour getName]]} {
            incr inside
          } elseif {[string match SDFH* [[$neighbour getMaster] getName]]} {
            incr outside
          }
        }
      }
      if {$inside > $outside} {
        lappend added [$inst getName]
      }
    }
    foreach name $added {
      dict set members $name 1
    }
  }

  set region [odb::dbRegion_create $block gather]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [ord::microns_to_dbu $gather_region_height]}]
  set group [odb::dbGroup_create $region gather]
  dict for {name unused} $members {
    $group addInst [$block findInst $name]
  }
  puts "gather region: $registers registers, [expr {[dict size $members] - $registers}] other cells"
}

# CHANNEL DENSITY
# A partial blockage over the channel between the SRAM columns, over the
# band of the SRAMs.
if {[info exists channel_max_density]} {
  set block [ord::get_db_block]
  set middle [[$block getCoreArea] xCenter]
  set west 0
  set east [[$block getCoreArea] xMax]
  set low [[$block getCoreArea] yMax]
  set high 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xCenter] < $middle} {
      set west [expr {max($west, [$box xMax])}]
    } else {
      set east [expr {min($east, [$box xMin])}]
    }
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  set channel_blockage [create_blockage -region [lmap value [list $west $low $east $high] {ord::dbu_to_microns $value}] \
    -max_density $channel_max_density]
}

if {[file exists flow/$::env(LEVEL)/datapath.tcl]} {
  source flow/$::env(LEVEL)/datapath.tcl
}

global_placement -timing_driven -density $place_density

if {[info exists datapath_cells]} {
  foreach inst $datapath_cells {
    $inst setPlacementStatus PLACED
  }
}

# The blockage also covers the taps in the channel, which legalization
# would then refuse, so it goes once the cells are spread.
if {[info exists channel_blockage]} {
  odb::dbBlockage_destroy $channel_blockage
}

source flow/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
write_verilog -remove_cells [list $tap_master] $::env(STAGE_OUT)/$design.v

source flow/stage_checks.tcl
