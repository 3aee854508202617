read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# The clock port loses its tree: every cell pin on its net is cut off.
set net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
$net setDoNotTouch 0
set cut 0
foreach pin [$net getITerms] {
  $pin disconnect
  incr cut
}
puts "cut $cut pins from [$net getName]"
write_db $::env(STAGE_OUT)/spoiled.odb
