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
proc load_stage {corner} {
  read_kit_liberty $corner
  read_db $::env(STAGE_IN)
  read_constraints $::env(SDC_FUNC)
  source $::kit/setRC.tcl
  apply_layer_settings
}

proc save_stage {name} {
  write_db $::env(STAGE_OUT)/$name.odb
  write_def $::env(STAGE_OUT)/$name.def
}
