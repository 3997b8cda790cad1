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
  if {![info exists band_west] || [$box xMin] < $band_west} {
    set band_west [$box xMin]
  }
}
set lower_top $rows_low
set upper_bottom $rows_high
set die [$block getDieArea]

# Global placement holds only a fence's group, so each region is exclusive and
# kept narrow: the clock trunk's centre buffers are legalized out of it.
proc hold_cells {block name from to low high patterns} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $from $low $to $high
  set group [odb::dbGroup_create $region $name]
  set held 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr held
        break
      }
    }
  }
  utl::info FLW 948 [format "%s: %d cells held to x %.1f to %.1f um, y %.1f to %.1f um." $name $held \
    [ord::dbu_to_microns $from] [ord::dbu_to_microns $to] [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}

proc on_site {x origin site} {
  return [expr {$origin + round(($x - $origin) / double($site)) * $site}]
}

set half [ord::microns_to_dbu [expr {$::env(SPGEMM_BAND_REGION_WIDTH) / 2.0}]]
set centre [on_site [expr {([$die xMin] + [$die xMax]) / 2}] $origin $site]
hold_cells $block band_register [on_site [expr {$centre - $half}] $origin $site] \
  [on_site [expr {$centre + $half}] $origin $site] $lower_top $upper_bottom $::env(SPGEMM_BAND_REGISTERS)

# The input register and the state that decides the registered tready sit at
# the west end, beside the fiber ports. Placed by the band register, 300 um
# east, the path from tdest to tready spent 162 ps in wire and missed setup
# by 2.7 ps (final-engine-13), 81.3 ps against the neighbors' registers.
set west [ord::microns_to_dbu $::env(SPGEMM_INPUT_REGION_OFFSET)]
set west_width [ord::microns_to_dbu $::env(SPGEMM_INPUT_REGION_WIDTH)]
hold_cells $block input_register [on_site [expr {$band_west + $west}] $origin $site] \
  [on_site [expr {$band_west + $west + $west_width}] $origin $site] $lower_top $upper_bottom $::env(SPGEMM_INPUT_REGISTERS)
