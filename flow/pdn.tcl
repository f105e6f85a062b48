set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fence [lindex [[$block findRegion switched_region] getBoundaries] 0]

# supply nets
foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

source $::env(FLOW_DIR)/region_supply.tcl

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SWITCHED -region switched_region -power VDD_SW -ground VSS

# bump grid
# Bumps stand on a 45 um grid with one column on the fence's centre line and
# a row at the fence's centre height. Each M8 and M9 pair of power and ground
# straps is centred under each bump row and column, so every
# bump lands on a strap of its own net.
set bump_pitch 45.0
set strap_pitch [expr {$bump_pitch / 2}]
# M8 and M9 pairs repeat every sixth of the bump pitch, at the layers'
# largest width of 2 um with 1 um between the straps of a pair (the deck's
# spacing for edges longer than 1 um), so that their centres lie 1.5 um either
# side of the bump's centre line. At half the bump pitch and 1.6 um (run 12)
# the drop reached 4.9% on VDD, most of it in M8, M9 and their vias. M8 and M9
# carry no signals, so the mesh costs no routing track.
set mesh_pitch [expr {$bump_pitch / 6}]
set pair_width 2.0
set pair_spacing 1.0
# The region's ground current reaches a bump through the region's own M7
# joins, so the region repeats them every 7.5 um where the always-on grid
# keeps 22.5 um and its M7 tracks.
set region_join_pitch [expr {$bump_pitch / 6}]
set fence_xc [expr {([$fence xMin] + [$fence xMax]) / 2.0 / $dbu}]
set fence_yc [expr {([$fence yMin] + [$fence yMax]) / 2.0 / $dbu}]

# pdngen measures a stripe offset to the first strap's centre line
proc pair_offset {centre origin pitch width spacing} {
  set first [expr {$centre - ($width + $spacing) / 2.0 - $origin}]
  set offset [expr {fmod($first, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}

proc supply_grid {grid origin_x origin_y centre_x centre_y pitch mesh_pitch width spacing} {
  # rails
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

  # logic straps, also reaching the macros' M4 pins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

  # M7 only joins M6 to M8, to leave the layer to signals
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.544 -pitch $pitch \
    -offset [pair_offset $centre_x $origin_x $pitch 0.544 0.544]

  # mesh under the bumps
  add_pdn_stripe -grid $grid -layer M8 -width $width -spacing $spacing -pitch $mesh_pitch \
    -offset [pair_offset $centre_y $origin_y $mesh_pitch $width $spacing]
  add_pdn_stripe -grid $grid -layer M9 -width $width -spacing $spacing -pitch $mesh_pitch \
    -offset [pair_offset $centre_x $origin_x $mesh_pitch $width $spacing]

  # Via arrays above M5 get an explicit cut pitch, because the default arrays
  # break the deck's via spacing on V6 and V8.
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# always-on grid
define_pdn_grid -name core_grid -voltage_domains {CORE} -pins {M9}
supply_grid core_grid [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  $fence_xc $fence_yc $strap_pitch $mesh_pitch $pair_width $pair_spacing

# always-on ground and power west of the fence
# The always-on M6 straps stop about 5 um short of the fence's west edge, and
# the always-on M7 pairs keep the 22.5 um pitch that is centred on the fence,
# so north of the fence's south edge the always-on cells between x = 170 um
# and the fence were 15 to 20 um of M6 from an M7 join. Run 13's routed
# ground drop peaked there (3.13% at x = 173.9 um, y = 95.0 um). One more
# always-on M7 pair crosses the ends of those M6 straps.
set fence_west [expr {double([$fence xMin]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set west_pair_centre [expr {$fence_west - 6.4}]
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 200.0 \
  -offset [format %.3f [expr {$west_pair_centre - 0.544 - $core_x0}]] -number_of_straps 1

# switched grid
define_pdn_grid -name region_grid -voltage_domains {SWITCHED} -pins {M9}
supply_grid region_grid [expr {double([$fence xMin]) / $dbu}] [expr {double([$fence yMin]) / $dbu}] \
  $fence_xc $fence_yc $region_join_pitch $mesh_pitch $pair_width $pair_spacing

# macro grids
# The macros' supply pins are M4 rails across the whole macro, so the M5
# straps of the grid above them connect them directly.
define_pdn_grid -name line_macros -macro -cells {fakeram7_256x256} -voltage_domains {CORE} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid line_macros -layers {M4 M5}

define_pdn_grid -name coarse_macros -macro -cells {fakeram_256x64} -voltage_domains {SWITCHED} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid coarse_macros -layers {M4 M5}
