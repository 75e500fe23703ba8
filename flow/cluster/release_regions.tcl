# Cluster region release

# Remove the placement regions after global placement
# The regions only guide global placement. The detailed placer keeps every
# cell outside a group out of a region, which would strand the port buffers
# at the west end and the later repair and clock buffers, so the groups and
# regions go once the clusters have formed.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr released
}
puts "Regions: released $released after global placement"
