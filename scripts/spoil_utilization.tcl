read_db $::env(STAGE_IN)
set block [ord::get_db_block]

foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Every tenth standard cell goes, which takes the figure a few points down.
set index 0
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[incr index] % 10 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed of $index cells"
write_db $::env(STAGE_OUT)/spoiled.odb
