set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $supply_lef]
set text [read $file]
close $file

# DATABASE AGAINST LEF
# The grid stage leaves the M9 straps, where the chip's grid joins the
# block, as the only pin shapes of the supply nets. A supply pin that the
# LEF lacks is added from them, and one that differs stops the run.
set missing {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "supply net $name has no pin in the database"
  }
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shapes [lsort $shapes]
  if {![llength $shapes]} {
    error "supply net $name has no pin shapes in the database"
  }
  if {![regexp "\n  PIN $name\n(.*?)\n  END $name\n" $text -> section]} {
    lappend missing [list $name [$net getSigType] $shapes]
    continue
  }
  set written {}
  set layer ""
  foreach line [split $section \n] {
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      lappend written [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]]
    }
  }
  if {[lsort $written] ne $shapes} {
    error "supply pin $name: the LEF has [llength $written] shapes, the database [llength $shapes] others"
  }
  puts "supply pin $name: [llength $shapes] shapes in the LEF, as in the database"
}

# MISSING PINS
if {[llength $missing]} {
  set sections {}
  foreach entry $missing {
    lassign $entry name use shapes
    set lines [list "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
    set layer ""
    foreach shape $shapes {
      lassign $shape shape_layer x1 y1 x2 y2
      if {$shape_layer ne $layer} {
        set layer $shape_layer
        lappend lines "      LAYER $layer ;"
      }
      lappend lines [format "        RECT  %s %s %s %s ;" {*}[lmap value [list $x1 $y1 $x2 $y2] {
        expr {double($value) / $dbu}
      }]]
    }
    lappend lines "    END" "  END $name"
    lappend sections [join $lines \n]
    puts "supply pin $name: [llength $shapes] shapes added from the database"
  }
  set at [string first "\n  OBS\n" $text]
  if {$at < 0} {
    set at [string first "\nEND [$block getName]\n" $text]
  }
  if {$at < 0} {
    error "$supply_lef: no place for the supply pins"
  }
  set text "[string range $text 0 $at][join $sections \n][string range $text $at end]"
  set file [open $supply_lef w]
  puts -nonewline $file $text
  close $file
}
