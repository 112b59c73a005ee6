# ============================================================================
# fence_release.tcl
# Counts fenced cells outside their fence and removes the fences
# ============================================================================

# The fences bind global placement only. Detailed placement legalises groups
# by a search that had not ended after 20 minutes on the top, against under a
# minute without them, and cells that placement adds later join no group, so
# the groups and regions end before legalisation.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  set members 0
  set outside 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set box [$inst getBBox]
      set inside 0
      foreach boundary [$region getBoundaries] {
        if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
            [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        incr outside
      }
    }
    odb::dbGroup_destroy $group
  }
  puts "fence_release: $name $members cells fenced, $outside outside the fence"
  odb::dbRegion_destroy $region
}
