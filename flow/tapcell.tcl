lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# rows end at the fuse keep-out, which holds no cell and no rail
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  set keepout [$obstruction getBBox]
  if {[[$keepout getTechLayer] getName] eq "Metal1"} {
    break
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$keepout yMax] || [$box xMin] >= [$keepout xMax]} {
    continue
  }
  set site [$row getSite]
  set sites [expr {([$box xMax] - [$keepout xMax]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [$keepout xMax] $y $orient HORIZONTAL $sites [$site getWidth]
  }
}
