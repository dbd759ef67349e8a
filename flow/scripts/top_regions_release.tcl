# the regions guide global placement only and are released before legalisation: repair buffers
# join no region, and check_placement fails on regions when the rows under the partitions are cut

set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr released
}
utl::report "regions: $released released before legalisation"

# the spares' room is kept from the global placer only
source [file join [file dirname [info script]] spare_cells.tcl]
hlu_soften_spare_blockages
