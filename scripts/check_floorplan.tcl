set level $::env(LEVEL)
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/place.odb"}]
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level/config.mk"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.func.sdc"}]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# settings from the make files
proc setting {name} {
  set value ""
  foreach file $::settings_file {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {line found} [regexp -all -inline -line "^(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $text] {
      set value $found
    }
  }
  if {$value eq ""} {
    error "[join $::settings_file {, }] set no $name"
  }
  while {[regexp {\$\(([A-Za-z_]+)\)} $value reference inner]} {
    set value [string map [list $reference [setting $inner]] $value]
  }
  if {[string match {*$(*} $value]} {
    error "$name needs make to expand it: $value"
  }
  return $value
}

read_db $odb_file
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# clock period in the design, settings and constraints
set channel [open designs/$level.json]
set design [read $channel]
close $channel
if {![regexp {"clocks":\s*\[\s*\{\s*"port":\s*"([^"]+)",\s*"period_ns":\s*([0-9.]+)} $design -> clock_port design_period]} {
  error "designs/$level.json gives no first clock with its period"
}
set synthesis_period [expr {[setting ABC_CLOCK_PERIOD_IN_PS] / 1000.0}]
read_sdc $sdc_file
set sdc_period ""
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] eq $clock_port} { set sdc_period [get_property $clock period] }
  }
}
puts "clock period: design $design_period ns, synthesis $synthesis_period ns, constraints $sdc_period ns"
if {$sdc_period eq "" || abs($sdc_period - $design_period) > 0.0005 || abs($synthesis_period - $design_period) > 0.0005} {
  fail "clock period of $clock_port differs between designs/$level.json, the settings and $sdc_file"
}

# utilization of the placement region
set region_top [$core yMax]
set strip_below ""
catch {set strip_below [setting STRIP_BELOW]}
if {$strip_below ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $strip_below} {
      set region_top [expr {min($region_top, [[$inst getBBox] yMin])}]
    }
  }
}
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lindex [$inst getOrigin] 1] >= $region_top} {
    continue
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
            && ![regexp {decap|fill|tap} [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set free_area [expr {([$core xMax] - [$core xMin]) * double($region_top - [$core yMin]) / $dbu / $dbu}]
foreach macro $macros {
  set box [$macro getBBox]
  set free_area [expr {$free_area - ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
set target [setting UTILIZATION_PCT]
set margin [setting UTILIZATION_MARGIN_PCT]
puts [format "utilization: %.1f%% (%.0f um2 of cells over %.0f um2), target %s%%" $utilization $cell_area $free_area $target]

# The target is for the finished level, so a placed design must stay below it. Half a point above is
# allowed, because the outline moves in whole rows.
set ceiling [expr {$target + 0.5}]
if {$utilization > $ceiling || $utilization < $target - $margin} {
  fail [format "utilization %.1f%% lies outside %s%% to %s%%" $utilization [expr {$target - $margin}] $ceiling]
}

# macros, halos and orientations
lassign [setting MACRO_HALO] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set orientations [dict create]
foreach entry [setting MACRO_ORIENTATIONS] {
  lassign [split $entry :] key orientation
  dict set orientations $key $orientation
}
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$macro getPlacementStatus])"
  }
  set side [expr {([$box yMin] + [$box yMax]) / 2 > $centre_y ? "north" : "south"}]
  set master_name [[$macro getMaster] getName]
  set key [expr {[dict exists $orientations $master_name] ? $master_name : $side}]
  if {![dict exists $orientations $key]} {
    fail "no orientation is set for macro $name ($master_name, $side side)"
  } elseif {[$macro getOrient] ne [dict get $orientations $key]} {
    fail "macro $name on the $side side is [$macro getOrient], not [dict get $orientations $key]"
  }
  set keep_lx [expr {max([$box xMin] - $halo_x, [$core xMin])}]
  set keep_ly [expr {max([$box yMin] - $halo_y, [$core yMin])}]
  set keep_ux [expr {min([$box xMax] + $halo_x, [$core xMax])}]
  set keep_uy [expr {min([$box yMax] + $halo_y, [$core yMax])}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $keep_lx && [$row_box xMin] < $keep_ux && [$row_box yMax] > $keep_ly && [$row_box yMin] < $keep_uy} {
      fail "row [$row getName] enters the keep-out of macro $name"
      break
    }
  }
  foreach inst [$block getInsts] {
    if {$inst eq $macro || ![$inst isPlaced]} continue
    set inst_box [$inst getBBox]
    if {[$inst_box xMax] > $keep_lx && [$inst_box xMin] < $keep_ux && [$inst_box yMax] > $keep_ly && [$inst_box yMin] < $keep_uy} {
      fail "[$inst getName] lies in the keep-out of macro $name"
      break
    }
  }
}

# pin sides
set sides {}
foreach entry [setting PIN_SIDES] {
  lassign [split $entry :] side pattern
  lappend sides $pattern $side
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} { set expected $side; break }
  }
  set box [$bterm getBBox]
  set actual ""
  if {[$box yMax] >= [$die yMax]} { set actual north }
  if {[$box yMin] <= [$die yMin]} { set actual south }
  if {[$box xMin] <= [$die xMin]} { set actual west }
  if {[$box xMax] >= [$die xMax]} { set actual east }
  if {$actual ne $expected} {
    fail "pin $name is on the [expr {$actual eq "" ? "inside" : $actual}] edge, not $expected"
  }
}

# scan flops
set scan_cells [setting SCAN_FLOP_CELLS]
set flops [all_registers -edge_triggered -cells]
set plain 0
foreach flop $flops {
  if {[get_property $flop ref_name] ni $scan_cells} {
    if {[incr plain] <= 5} { fail "[get_full_name $flop] is no scan flop" }
  }
}
puts "scan: [llength $flops] flops, $plain without scan"
if {$plain > 5} { fail "[expr {$plain - 5}] more flops without scan" }

# routing layers
set top_layer [setting MAX_ROUTING_LAYER]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  fail "the database routes signals up to routing level [$block getMaxRoutingLayer], not $top_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] lies on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}

if {[llength $failures]} {
  puts "check_floorplan $level: [llength $failures] failures"
  exit 1
}
puts "check_floorplan $level: pass"
