# guides of the nets that keep their wires
# Every net that keeps its wire gets its own guides back before detailed routing. A global route also
# gives new guides to unchanged nets, and the detailed router then cut h-tree and spine nets whose
# wires lay outside them (runs T5 and T6).
proc save_guides {block} {
  set saved [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set saved [$net getName] $guides
  }
  return $saved
}

proc restore_guides {block saved} {
  set restored 0
  dict for {name guides} $saved {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || ![llength $guides]} continue
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach entry $guides {
      lassign $entry layer via x1 y1 x2 y2
      odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
    incr restored
  }
  return $restored
}

# The ECO's detailed route sees the h-tree and spine without their non-default rule, because with the
# rule it rewired unchanged nets and left them open (run T6).
proc detail_view {} {
  foreach net $::clock_nets {
    $net setSigType CLOCK
  }
}

# incremental route end
# The router keeps the report name only as a pointer to a string that is freed after the command, so
# its congestion report can come out under a garbled name in the working folder. Such a file is moved
# to the name that was asked for. File names are read as Latin-1 meanwhile, which maps each byte to one
# character and back, because a garbled name is seldom valid UTF-8 and its rename then failed (run T17).
proc end_incremental_route {report} {
  set system [encoding system]
  encoding system iso8859-1
  try {
    set before [glob -nocomplain -tails -directory [pwd] *]
    global_route -end_incremental -allow_congestion -congestion_report_file $report
    foreach name [glob -nocomplain -tails -directory [pwd] *] {
      if {$name ni $before && ![regexp {^[\x20-\x7e]+$} $name]} {
        file rename -force -- [file join [pwd] $name] $report
      }
    }
  } finally {
    encoding system $system
  }
}

# antenna rounds after detailed routing
# view names the proc that prepares the clock nets for the detailed router.
proc antenna_rounds {block report_prefix diode_prefix view drc_report} {
  for {set round 1} {$round <= 2 && [check_antennas -report_file ${report_prefix}_$round.rpt]} {incr round} {
    set guides [save_guides $block]
    routing_view
    global_route -start_incremental
    set diode_nets [insert_antenna_diodes $block ${report_prefix}_$round.rpt $diode_prefix]
    foreach name $diode_nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "antenna round $round, diodes on [llength $diode_nets] nets"
    end_incremental_route ${report_prefix}_congestion_$round.rpt
    $view
    restore_guides $block $guides
    detailed_route -output_drc $drc_report -verbose 1
  }
}

# open nets after the ECO's detailed routes
# The detailed router can still leave unchanged h-tree nets open (run T6). Each round extracts the
# written database in a separate session, because extraction drops the router's patches.
proc open_net_names {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set unrouted_at [string first "Unrouted nets: " $text]
  if {![regexp {Found (\d+) partially unannotated drivers\.\n} $text header count] || $unrouted_at < 0} {
    error "no annotation summary in $report"
  }
  set body [string range $text [expr {[string first $header $text] + [string length $header]}] [expr {$unrouted_at - 1}]]
  set drivers [lmap line [split $body \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set name
  }]
  if {[llength $drivers] != $count} {
    error "$report lists [llength $drivers] partially unannotated drivers against its count of $count"
  }
  set names {}
  foreach driver $drivers {
    set pin [get_pins -quiet $driver]
    if {[llength $pin]} {
      set net [get_nets -of_objects $pin]
    } else {
      set net [get_nets -of_objects [get_ports $driver]]
    }
    lappend names [get_full_name $net]
  }
  set unrouted [lrange [split [string trim [string range $text $unrouted_at end]] \n] 1 end]
  foreach line $unrouted {
    lappend names [string trim $line]
  }
  return [lsort -unique $names]
}

proc mend_open_nets {block prefix view drc_report} {
  for {set round 1} {$round <= 3} {incr round} {
    write_db $prefix.odb
    set ::env(OPEN_NETS_ODB) $prefix.odb
    set ::env(OPEN_NETS_PREFIX) ${prefix}_$round
    exec openroad -no_init -exit -threads [thread_count] flow/ldm_top/open_nets.tcl > ${prefix}_$round.log 2>@1
    set names [open_net_names ${prefix}_$round.rpt]
    file delete {*}[glob -nocomplain ${prefix}_$round*.spef]
    puts "open nets, round $round: [llength $names] [lrange $names 0 19]"
    if {![llength $names]} {
      file delete $prefix.odb
      return
    }
    set guides [save_guides $block]
    routing_view
    global_route -start_incremental
    foreach name $names {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    end_incremental_route ${prefix}_congestion_$round.rpt
    $view
    restore_guides $block $guides
    detailed_route -output_drc $drc_report -verbose 1
  }
  error "nets still open after three rounds of rerouting, listed in ${prefix}_3.rpt"
}

# reroute of the changed nets, with antenna rounds and open-net rounds, up to the filled layout
proc reroute_changed {block before guides name} {
  set changed [destroy_changed_wires $block $before]
  puts "$name: [llength $changed] nets to route again"
  routing_view
  end_incremental_route $::build/reports/${name}_congestion.rpt
  detail_view
  puts "$name: own guides back on [restore_guides $block $guides] nets"

  set threads [thread_count]
  set_thread_count $::env(DETAILED_ROUTE_THREADS)
  detailed_route -output_drc $::build/reports/${name}_drc.rpt -verbose 1
  antenna_rounds $block $::build/reports/${name}_antenna ${name}_diode detail_view $::build/reports/${name}_drc.rpt
  mend_open_nets $block $::build/${name}_mend detail_view $::build/reports/${name}_drc.rpt
  set_thread_count $threads
  check_antennas -report_file $::build/reports/${name}_antenna.rpt

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement
  global_connect
  timing_view
}

# timing and electrical reports on the same extraction as sign-off's
proc routed_reports {block name} {
  extract_corners $::build/$name
  dict for {corner files} $::corner_libraries {
    read_spef -name $corner $::build/${name}_$corner.spef
  }
  check_routed_nets $block $::build/reports/${name}_annotation.rpt
  report_worst_slack -max > $::build/reports/${name}_slack.rpt
  report_tns -max >> $::build/reports/${name}_slack.rpt
  report_worst_slack -min >> $::build/reports/${name}_slack.rpt
  report_tns -min >> $::build/reports/${name}_slack.rpt
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts "$name, $scene: setup wns [format %.3f [sta::worst_slack -max -scene $scene]]\
      hold wns [format %.3f [sta::worst_slack -min -scene $scene]]"
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
      > $::build/reports/${name}_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
      > $::build/reports/${name}_hold_$scene.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/reports/${name}_electrical.rpt
}

# routing layers and the clock nets' views, as in the routing stage, for a repair of a routed database
proc routed_repair_setup {block} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-TopMetal1
  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set ::clock_nets [sta::find_all_clk_nets]
  set ::rule_nets [lmap net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set net
  }]
}

# slew and capacitance misses of the extraction
# repair_design judges nets by its own estimates, on which a detoured route is short, so the misses of
# the extraction are taken from the report. With a margin, a pin within that fraction of its limit
# counts as a miss too. The names of the pins and ports come back with the count of fanout violators.
proc extracted_misses {report {margin 0.0}} {
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set names {}
  set fanout 0
  set section ""
  foreach line $lines {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} continue
    if {![regexp {\((VIOLATED|MET)\)} $line]} continue
    # Fanout is held by repair_design, and sign-off's fanout limit is not the flow's.
    if {$section eq "fanout"} {
      if {[string match "*(VIOLATED)*" $line]} {
        incr fanout
      }
      continue
    }
    if {$section eq "" || ![regexp {^(\S+)\s+([-\d.]+)\s+[-\d.]+\s+(-?[\d.]+) \((VIOLATED|MET)\)} $line -> name limit slack verdict]} {
      error "$report: unparsed check line: $line"
    }
    if {$verdict eq "MET" && $slack >= $margin * $limit} continue
    lappend names $name
  }
  return [list $names $fanout]
}

# A cell driver of a miss takes the next size of its family. A partition output, whose model has a
# weak driver, or a cell without a larger size gets a buffer at its pin. Each such net is routed again.
proc repair_extracted_electrical {report stage {margin 0.0}} {
  lassign [extracted_misses $report $margin] names fanout
  set drivers {}
  set ports {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin ne ""} {
      set net [get_nets -of_objects $pin]
    } else {
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL"} {
        error "$report: $name is neither a pin nor a port"
      }
      set net [get_nets [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]]
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver ne ""} {
      dict set drivers [get_full_name $driver] $driver
    } else {
      dict set ports [get_full_name $net] $net
    }
  }
  puts [format "%s: %d slew and capacitance pins over or within %.0f%% of their limits on %d cell drivers and %d nets\
    from ports, %d fanout violators left to repair_design" $stage [llength $names] [expr {$margin * 100}] \
    [dict size $drivers] [dict size $ports] $fanout]
  dict for {name driver} $drivers {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] && [regexp {^(.*_)(\d+)$} $master -> family size]} {
      set resized 0
      foreach larger [list [expr {$size * 2}] [expr {$size * 4}]] {
        if {[llength [get_lib_cells -quiet */$family$larger]] && [replace_cell [get_cells -of_objects $driver] $family$larger]} {
          puts "$stage: $name from $master to $family$larger"
          set resized 1
          break
        }
      }
      if {$resized} continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    set step [expr {[[$inst getMaster] isBlock] ? -10.0 : 0.0}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $driver]] \
      -buffer_name electrical_buffer -net_name electrical_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + $step}]]
    puts "$stage: buffer at $name"
  }
  # A net from an input port is judged against the port's driving cell and left to repair_design.
  dict for {name net} $ports {
    puts "$stage: net $name is driven by a port, left as it is"
  }
}
