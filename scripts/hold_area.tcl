set level $::env(LEVEL)
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/final/6_final.odb"}]

# hold repair cells and the delay cells at the SRAM data pins
set hold_names {hold[0-9]* sram_hold[0-9]*}
if {[info exists ::env(HOLD_NAMES)]} {
  set hold_names $::env(HOLD_NAMES)
}
set limit_pct 10.0

if {![file readable $odb_file]} {
  puts "FAIL missing $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
puts "hold cells of $level in $odb_file, named [join $hold_names {, }]"

# standard-cell area
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set count_by_name [dict create]
set area_by_name [dict create]
foreach pattern $hold_names {
  dict set count_by_name $pattern 0
  dict set area_by_name $pattern 0.0
}
set by_master [dict create]
set unnamed_delay {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {decap|fill|tap} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  set matched ""
  foreach pattern $hold_names {
    if {[string match $pattern $name]} {
      set matched $pattern
      break
    }
  }
  if {$matched eq ""} {
    if {[string match sg13g2_dly* [$master getName]]} {
      lappend unnamed_delay $name
    }
    continue
  }
  set hold_area [expr {$hold_area + $area}]
  incr hold_count
  dict incr count_by_name $matched
  dict set area_by_name $matched [expr {[dict get $area_by_name $matched] + $area}]
  dict incr by_master [$master getName]
}

foreach pattern $hold_names {
  puts [format "  %-18s %6d cells %10.1f um2" $pattern [dict get $count_by_name $pattern] [dict get $area_by_name $pattern]]
}
dict for {master count} $by_master {
  puts [format "  %-18s %6d cells" $master $count]
}
set ratio [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
puts [format "hold cells: %d, %.1f um2 of %.1f um2 standard cells (%.2f%%), limit %.0f%%" \
  $hold_count $hold_area $cell_area $ratio $limit_pct]

# A delay cell under another name would be hold repair that this count misses.
set failures 0
if {[llength $unnamed_delay]} {
  puts "FAIL [llength $unnamed_delay] delay cells outside the hold names, for example [lindex $unnamed_delay 0]"
  incr failures
}
if {$cell_area <= 0} {
  puts "FAIL no standard cells in $odb_file"
  incr failures
}
if {$ratio >= $limit_pct} {
  puts [format "FAIL hold cells take %.2f%% of the standard-cell area, not under %.0f%%" $ratio $limit_pct]
  incr failures
}
if {$failures} {
  exit 1
}
