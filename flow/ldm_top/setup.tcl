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

# libraries of each corner
set corner_libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/lib/${sram_macro}_slow_1p08V_125C.lib \
    $views/ldm_channel_slow.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram/lib/${sram_macro}_fast_1p32V_m55C.lib \
    $views/ldm_channel_fast.lib]]

# corners, for the stages up to routing
proc read_corners {} {
  define_corners slow fast
  dict for {corner files} $::corner_libraries {
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}

# modes and corners, for the routed stages
# The libraries must be read before the database.
proc read_scene_libraries {} {
  dict for {corner files} $::corner_libraries {
    foreach file $files {
      read_liberty $file
    }
  }
}

proc read_scenes {spef_prefix} {
  dict for {corner files} $::corner_libraries {
    read_spef -name $corner ${spef_prefix}_$corner.spef
  }
  set_mode func
  set_mode shift
  foreach mode {func shift} {
    dict for {corner files} $::corner_libraries {
      set names [lmap file $files { file rootname [file tail $file] }]
      define_scene ${mode}_$corner -mode $mode -liberty $names -spef $corner
    }
  }

  # Layer parasitics go in after the scenes, or new nets' estimates crash in repair_timing.
  source $::platform/setRC.tcl

  set ::clock_tree_built 1
  sta::set_cmd_scene [sta::find_scene func_slow]
  set ::env(SCAN_EN) 0
  read_sdc -mode func $::sdc
  set_propagated_clock [all_clocks]
  unset ::env(SCAN_EN)

  # The port budget helper refuses a second input delay on a port with a reference pin, so its record
  # is cleared for the shift mode, whose delays are separate constraints.
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  sta::set_cmd_scene [sta::find_scene shift_slow]
  read_sdc -mode shift constraints/ldm_top.shift.sdc
  set_propagated_clock [all_clocks]
  sta::set_cmd_scene [sta::find_scene func_slow]
}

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

# port placement
# The two LLR outputs get windows on either side of the centre, so that each output's registers stay
# together (run T5). The decoder and AHB ports stay free, because windows for them overflowed the
# centre (run T7).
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

  # windows outwards from the centre
  set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]
  set blocked [list [list [expr {$centre - 30}] [expr {$centre + 30}]]]
  foreach sram [instances_of $::sram_macro] {
    set box [$sram getBBox]
    lappend blocked [list [expr {round([$box xMin] / $dbu - 20)}] [expr {round([$box xMax] / $dbu + 20)}]]
  }
  set window $::env(PORT_WINDOW)
  set groups {}
  if {$window > 0} {
    set groups [dict create \
      {core_llr_*} [lindex [port_windows $centre -1 1 $window $blocked] 0] \
      {enh_llr_*} [lindex [port_windows $centre 1 1 $window $blocked] 0]]
  }
  set grouped {}
  dict for {patterns range} $groups {
    set names {}
    foreach pattern $patterns {
      foreach port [$block getBTerms] {
        if {[string match $pattern [$port getName]]} {
          lappend names [$port getName]
        }
      }
    }
    lassign $range low high
    set_io_pin_constraint -pin_names $names -region bottom:$low-$high
    lappend grouped {*}$names
  }
  set south {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] ni {POWER GROUND} && ![string match cell* $name] && $name ne "core_clk"
        && $name ni $grouped} {
      lappend south $name
    }
  }
  set_io_pin_constraint -pin_names $south -region bottom:*
  set excludes {}
  foreach range $blocked {
    lappend excludes -exclude bottom:[join [lmap x $range { expr {round($x)} }] -]
  }
  place_pins -hor_layers Metal3 -ver_layers Metal4 -exclude left:* -exclude right:* {*}$excludes
}

# free windows along the south edge, direction -1 west or 1 east
proc port_windows {x direction count width blocked} {
  set windows {}
  while {[llength $windows] < $count} {
    set low [expr {$direction > 0 ? $x : $x - $width}]
    set high [expr {$low + $width}]
    set clash ""
    foreach range $blocked {
      lassign $range from to
      if {$from < $high && $to > $low} {
        set clash $range
      }
    }
    if {$clash eq ""} {
      lappend windows [list [expr {round($low)}] [expr {round($high)}]]
      set x [expr {$direction > 0 ? $high : $low}]
    } else {
      set x [expr {$direction > 0 ? [lindex $clash 1] : [lindex $clash 0]}]
    }
  }
  return $windows
}

# the global router's view of the clock nets
# Only the port, root and h-tree nets keep the clock type while the router runs, so that only they
# take the -clock layer range. The non-default rule is off too, because under
# congestion the router dropped it one net at a time and restarted its overflow iterations after each.
# The caller sets ::rule_nets and ::clock_nets.
proc routing_view {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^(core_clk|clock_root_.*|htree_.*)$} [$net getName]]} {
      $net setSigType CLOCK
    } elseif {[$net getSigType] eq "CLOCK"} {
      $net setSigType SIGNAL
    }
  }
  foreach net $::rule_nets {
    $net setNonDefaultRule NULL
  }
}

proc timing_view {} {
  set rule [[ord::get_db_block] findNonDefaultRule clock_double]
  foreach net $::rule_nets {
    $net setNonDefaultRule $rule
  }
  foreach net $::clock_nets {
    $net setSigType CLOCK
  }
}
