# PLACEMENT REGIONS
# LANE_REGIONS names the regions in use: "fence" holds the fence registers
# and their compare to the south edge under the request input pins, and
# "channel" the probe engine (contexts, read registers, compare and grant) to
# the channel between the key banks. The placer keeps all other cells out of
# a region, so each is sized to its own cells: the K-bank channel only, and a
# fence box at about half density.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set banks [dict create]
foreach {bank pattern} $::env(MACRO_GROUPS) {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      dict set banks $bank [$inst getBBox]
    }
  }
}

proc matches { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc hold_in_region { name box members } {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  lassign $box x0 y0 x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 908 [format "%d cells held to %s, %.1f x %.1f um" [llength $members] $name \
    [expr { ($x1 - $x0) / double($dbu) }] [expr { ($y1 - $y0) / double($dbu) }]]
}

set in_channel {}
set in_south {}
set south_area 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [matches $name $::env(SOUTH_CELLS)] } {
    lappend in_south $inst
    set south_area [expr { $south_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] }]
  } elseif { [matches $name $::env(CHANNEL_CELLS)] && ![matches $name $::env(CHANNEL_EXCLUDE)] } {
    lappend in_channel $inst
  }
}

# CHANNEL BETWEEN THE KEY BANKS
set halo [expr { round(1.0 * $dbu) }]
set channel [list [expr { [[dict get $banks K0] xMax] + $halo }] [[dict get $banks K0] yMin] \
  [expr { [[dict get $banks K1] xMin] - $halo }] [[dict get $banks K0] yMax]]
if { "channel" in $::env(LANE_REGIONS) } {
  hold_in_region probe_channel $channel $in_channel
}

# FENCE BOX UNDER THE REQUEST INPUTS
set pins_low [$core xMax]
set pins_high [$core xMin]
foreach bterm [$block getBTerms] {
  if { [string match req_in_* [$bterm getName]] } {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pins_low [expr { min($pins_low, [$box xMin]) }]
    set pins_high [expr { max($pins_high, [$box xMax]) }]
  }
}
set width [expr { max($pins_high - $pins_low, 24 * $dbu) }]
set height [expr { 2.0 * $south_area / $width }]
set middle [expr { ($pins_low + $pins_high) / 2 }]
set fence [list [expr { round(max([$core xMin], $middle - $width / 2)) }] [$core yMin] \
  [expr { round(min([$core xMax], $middle + $width / 2)) }] [expr { round([$core yMin] + $height) }]]
if { "fence" in $::env(LANE_REGIONS) } {
  hold_in_region fence_south $fence $in_south
}
