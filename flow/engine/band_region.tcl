# The distributor's band register drives the fiber inputs of all eight tiles
# and must sit in the middle of the band. Global placement drew it to the west
# end, where its own inputs arrive, and fib_data then crossed 600 um of band
# to tiles 3 and 7 and missed its port budget by 114.5 ps (flat-3). Its cells
# are held to a region at the centre of the band.
set block [ord::get_db_block]

set lower_top ""
set upper_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SPGEMM_CLOCK_TRUNK_BLOCK)} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    if {$upper_bottom eq "" || [$box yMin] < $upper_bottom} {
      set upper_bottom [$box yMin]
    }
  } elseif {$lower_top eq "" || [$box yMax] > $lower_top} {
    set lower_top [$box yMax]
  }
}

# the fence covers whole rows and sites, or the legalizer leaves cells
# astride its edge
set rows_low ""
set rows_high ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $lower_top || [$box yMax] > $upper_bottom} continue
  if {$rows_low eq "" || [$box yMin] < $rows_low} {
    set rows_low [$box yMin]
  }
  if {$rows_high eq "" || [$box yMax] > $rows_high} {
    set rows_high [$box yMax]
  }
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
}
set lower_top $rows_low
set upper_bottom $rows_high
set die [$block getDieArea]
set half [expr {[ord::microns_to_dbu $::env(SPGEMM_BAND_REGION_WIDTH)] / 2}]
set centre [expr {$origin + round((([$die xMin] + [$die xMax]) / 2 - $origin) / double($site)) * $site}]
set half [expr {round($half / double($site)) * $site}]
# Global placement holds only a fence's group, so the region is exclusive and
# kept narrow: the clock trunk's centre buffers are legalized out of it.
set region [odb::dbRegion_create $block band_register]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {$centre - $half}] $lower_top [expr {$centre + $half}] $upper_bottom
set group [odb::dbGroup_create $region band_register]

set held 0
foreach inst [$block getInsts] {
  foreach pattern $::env(SPGEMM_BAND_REGISTERS) {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr held
      break
    }
  }
}
utl::info FLW 948 [format "Band register: %d cells held to %.1f um around x = %.1f um, y %.1f to %.1f um." $held \
  $::env(SPGEMM_BAND_REGION_WIDTH) [ord::dbu_to_microns $centre] [ord::dbu_to_microns $lower_top] \
  [ord::dbu_to_microns $upper_bottom]]
