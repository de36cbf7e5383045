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

# In the derivative no strap crosses the gap column, so rows there between two macros would be
# fed by none: they are removed, as are slivers of rows beside the keep-out, and the crossing
# keeps those tracks.
if {[info exists ::env(GAP_ROWS_AT_MACROS)] && !$::env(GAP_ROWS_AT_MACROS)} {
  set halo [ord::microns_to_dbu $halo_x]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  set least_width [ord::microns_to_dbu 24]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set west_macro 0
    set east_macro 0
    foreach macro $macro_boxes {
      if {[$macro yMin] < [$box yMax] && [$macro yMax] > [$box yMin]} {
        if {[$macro xMax] + $halo == [$box xMin]} {
          set west_macro 1
        }
        if {[$macro xMin] - $halo == [$box xMax]} {
          set east_macro 1
        }
      }
    }
    if {($west_macro && $east_macro) || [$box getDX] < $least_width} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  utl::info FLW 942 "rows between macros and slivers removed: $removed"
}
