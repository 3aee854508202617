source flow/common.tcl
source flow/$::env(LEVEL)/settings.tcl

set corner $::env(CORNER)
set failures {}

# VIEWS
# At the top the tiles are timed by their own views, so its figures cover
# its own tree, and again with each tile's insertion from its view added.
set ::clock_tree_built 1
read_kit_liberty $corner
set internal {{} {}}
if {[info exists tile_master]} {
  read_liberty $::env(TILE_VIEWS)/${tile_master}_$corner.lib
  lappend internal -include_internal_latency "with the tiles' own insertion"
}
read_db $::env(STAGE_IN)
read_constraints $::env(SDC_FUNC)
read_spef $::env(SPEF)

# FIGURES
# Insertion is the earliest and latest clock arrival at a register or
# macro clock pin, with the derates. The skew of joined registers also
# holds the uncertainty and the common-path credit.
proc figure {text pattern name} {
  if {![regexp $pattern $text -> value]} {
    lappend ::failures "no $name figure"
    return ""
  }
  return $value
}

proc measure {port clock option label} {
  with_output_to_variable latency { report_clock_latency -clock $clock -digits 1 {*}$option }
  with_output_to_variable setup { report_clock_skew -setup -clock $clock -digits 1 {*}$option }
  with_output_to_variable hold { report_clock_skew -hold -clock $clock -digits 1 {*}$option }
  set rise [lindex [regexp -inline {rise -> rise.*?(?=fall -> fall|$)} $latency] 0]

  set failed [llength $::failures]
  set earliest [figure $rise {\n\s*(-?[\d.]+)\s+-?[\d.]+\s+latency} "$port earliest insertion"]
  set latest [figure $rise {\n\s*-?[\d.]+\s+(-?[\d.]+)\s+latency} "$port latest insertion"]
  set spread [figure $rise {\n\s*(-?[\d.]+)\s+skew} "$port insertion spread"]
  set setup_skew [figure $setup {\n\s*(-?[\d.]+)\s+setup skew} "$port setup skew"]
  set hold_skew [figure $hold {\n\s*(-?[\d.]+)\s+hold skew} "$port hold skew"]
  set pins [regexp -all -inline {network latency (\S+)} $rise]
  if {[llength $pins] != 4} {
    lappend ::failures "$port: no pins named for the insertion"
  }
  if {[llength $::failures] > $failed} {
    puts "$port ($clock) at $::corner $label: figures missing"
    puts $latency
    return
  }
  puts [format "%s (%s) at %s %s: insertion %s to %s ps (spread %s ps), skew of joined registers %s ps setup, %s ps hold" \
    $port $clock $::corner $label $earliest $latest $spread $setup_skew $hold_skew]
  puts "  earliest at [lindex $pins 1], latest at [lindex $pins 3]"
}

foreach port $::env(CLOCK_PORTS) {
  set clock ""
  foreach candidate [all_clocks] {
    if {[lsearch -exact [get_name [get_property $candidate sources]] $port] >= 0} {
      set clock [get_name $candidate]
    }
  }
  if {$clock eq ""} {
    lappend failures "no clock on $port"
    continue
  }
  foreach {option label} $internal {
    measure $port $clock $option [expr {$label eq "" ? "own tree" : $label}]
  }
}

# No budget for skew or insertion is set at either level, so only a
# missing figure fails.
foreach failure $failures {
  puts "FAIL: $design $corner: $failure"
}
if {[llength $failures]} {
  error "check_clock_tree: [llength $failures] failures"
}
puts "check_clock_tree: $design $corner: pass"
