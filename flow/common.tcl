set kit $::env(KIT_DIR)
set design $::env(DESIGN)

# VIEWS
proc kit_liberty {corner} {
  set files {}
  foreach vt $::env(VT_LIST) {
    foreach family {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                    AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $::kit/lib/asap7sc7p5t_[format $family $vt $corner]
    }
  }
  lappend files $::kit/lib/fakeram_256x64.lib
  return $files
}

proc read_kit_lef {} {
  read_lef $::kit/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VT_LIST) {
    read_lef $::kit/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
  }
  read_lef $::kit/lef/fakeram_256x64.lef
}

proc read_kit_liberty {corner} {
  foreach file [kit_liberty $corner] {
    read_liberty $file
  }
}

# CONSTRAINTS
# Reads an SDC and fails on any query in it that finds nothing.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched_queries {}
  foreach query $queries {
    rename ::$query ::constraint_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::constraint_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::constraint_$query ::$query
  }
  if {$status} {
    error "reading $file: $message"
  }
  if {[llength $::unmatched_queries]} {
    foreach query $::unmatched_queries {
      puts "FAIL: $file: $query matches nothing"
    }
    error "$file has constraints that match nothing"
  }
}

# STAGES
# With two corners, hold repair sees the fast corner next to the slow one.
proc load_stage {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [kit_liberty $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    read_kit_liberty $corners
  }
  read_db $::env(STAGE_IN)
  read_constraints $::env(SDC_FUNC)
  source $::kit/setRC.tcl
  apply_layer_settings
}

# Cells that repair, port buffering or the clock tree add inside a region
# join its group. They join none by themselves, and legalization would push
# them out of the region, far from the cells they serve.
proc join_regions {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} {
      continue
    }
    set group [lindex $groups 0]
    set joined 0
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
    puts "region [$region getName]: $joined new cells joined"
  }
}

# Regions steer placement only. Once the cells are legal they go, so that
# the clock tree and later repair may put cells anywhere.
proc release_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

proc save_stage {name} {
  write_db $::env(STAGE_OUT)/$name.odb
  write_def $::env(STAGE_OUT)/$name.def
}
