set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macro $::env(SRAM_MACRO)
set views build/ldm_channel/views
if {[info exists ::env(CHANNEL_VIEWS)]} {
  set views $::env(CHANNEL_VIEWS)
}
set build build/ldm_top
if {[info exists ::env(TOP_BUILD)]} {
  set build $::env(TOP_BUILD)
}
set sdc constraints/ldm_top.func.sdc

# corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/${sram_macro}_slow_1p08V_125C.lib
read_liberty -corner slow $views/ldm_channel_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/lib/${sram_macro}_fast_1p32V_m55C.lib
read_liberty -corner fast $views/ldm_channel_fast.lib

# cells the flow never adds, once a design is loaded
set never_added {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbpq_*}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Cell ports go above their own partition, found through the net on its cell_valid pin. Every other
# port goes on the south edge, clear of the sram row, where core_clk alone sits at the centre.
proc place_ports {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [instances_of ldm_channel] {
    set port [lindex [[[$inst findITerm cell_valid] getNet] getBTerms] 0]
    set prefix [string map {valid ""} [$port getName]]
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set_io_pin_constraint -pin_names [get_ports ${prefix}*] \
      -region top:[expr {round($centre - 150)}]-[expr {round($centre + 150)}]
  }

  set srams [instances_of $::sram_macro]
  set sram_left [expr {[[[lindex $srams 0] getBBox] xMin] / $dbu - 20}]
  set sram_right [expr {[[[lindex $srams end] getBBox] xMax] / $dbu + 20}]
  set south {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] ni {POWER GROUND} && ![string match cell* $name] && $name ne "core_clk"} {
      lappend south $name
    }
  }
  set_io_pin_constraint -pin_names $south -region bottom:*
  place_pins -hor_layers Metal3 -ver_layers Metal4 \
    -exclude left:* -exclude right:* \
    -exclude bottom:[expr {round($sram_left)}]-[expr {round($sram_right)}]
}
