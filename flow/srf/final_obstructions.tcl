# Final report hook of the top
#
# The top's die is L-shaped. OpenROAD covers the empty corner of its
# bounding box with an obstruction on every layer and marks them as its own
# (system reserved). The stock final report deletes every obstruction after
# it has written 6_final.odb and before it writes the DEF, and it stops on
# those (ODB-1111). They are handed over to that step as ordinary
# obstructions; the DEF keeps the die's outline polygon, which is what
# marks the corner as outside the block.

set srf_block [ord::get_db_block]
set srf_count 0
foreach srf_obs [$srf_block getObstructions] {
  if {[$srf_obs isSystemReserved]} {
    $srf_obs setIsSystemReserved 0
    incr srf_count
  }
}
puts "final_obstructions: $srf_count system reserved obstructions released"
