source flow/ldm_top/setup.tcl
read_corners
read_db $::env(ODB)
source $platform/setRC.tcl
set out $::env(OUT)
file mkdir [file dirname $out]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-TopMetal1
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# clock nets as in the routing stage
set rule_nets [lmap net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set net
}]
routing_view

# first global route without overflow iterations
utl::teeStringBegin
global_route -congestion_iterations 0 -allow_congestion -verbose -congestion_report_file $out.rpt
set log [utl::teeStringEnd]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+ / +\d+ / +(\d+)} $log -> overflow]} {
  error "no congestion summary from the global route"
}

# outlines for congestion_image.py
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set file [open $out.boxes w]
proc box_line {kind box} {
  return [format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}
puts $file [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $file [box_line macro [$inst getBBox]]
  }
}
close $file
puts "congestion probe: total overflow $overflow"
