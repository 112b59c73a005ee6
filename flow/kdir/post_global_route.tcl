# ============================================================================
# post_global_route.tcl
# Real M7 tracks and no M8 guides before detailed routing
# ============================================================================

set block    [ord::get_db_block]
set m7_layer [[ord::get_db_tech] findLayer M7]
set m8_layer [[ord::get_db_tech] findLayer M8]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7_layer]
lassign $::kdir_m7_tracks pattern_x pattern_y
set grid [odb::dbTrackGrid_create $block $m7_layer]
$grid addGridPatternX {*}$pattern_x
$grid addGridPatternY {*}$pattern_y
puts "post_global_route: M7 tracks restored, x pattern $pattern_x"

# M8 keeps no capacity in global routing, but a guide there would stop the
# detailed router, whose top layer is M7. Any such guide is moved down to M7.
set moved 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] eq $m8_layer} {
      set box [$guide getBox]
      odb::dbGuide_create $net $m7_layer $m7_layer $box [$guide isCongested]
      odb::dbGuide_destroy $guide
      incr moved
    }
  }
}
puts "post_global_route: $moved M8 guides moved to M7"
set_routing_layers -signal M2-M7
