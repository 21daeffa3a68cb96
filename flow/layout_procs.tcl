# net snapshot
# The master is recorded too, because a resized cell keeps its name and place but not its pin shapes
# (run P7).
proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$iterm getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
  }
  return [lsort $pins]
}

proc snapshot_nets {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set state [$net getName] [net_state $net]
    }
  }
  return $state
}

# wires of changed nets
proc destroy_changed_wires {block before} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_state $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed $name
  }
  return $changed
}

# extraction for timing
# Extraction uses the kit's cut resistances and sign-off's capacitance scale at each corner, so that
# repairs aim at sign-off's figures. Run it after the database is written, because extraction drops
# the router's patches.
proc extract_corners {prefix} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::env(EXTRACTION_CUT_OHMS) {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $prefix.spef
  foreach {corner scale} $::env(EXTRACTION_CAP_SCALE) {
    scale_spef $prefix.spef ${prefix}_$corner.spef $scale
  }
}

proc scale_spef {source target scale} {
  set in [open $source r]
  set out [open $target w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {!$scaled && $line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$scaled} {
    error "no capacitance unit of 1 PF in $source"
  }
}

# open and unrouted nets
# The router does not count open nets as violations, so a driver that extraction reaches only in part
# is taken as an open net.
proc check_routed_nets {block report} {
  report_parasitic_annotation -report_unannotated > $report
  set text [exec cat $report]
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "no annotation summary in $report"
  }
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  set file [open $report a]
  puts $file "Unrouted nets: [llength $unrouted]"
  foreach name $unrouted {
    puts $file " $name"
  }
  close $file
  if {$partial > 0 || [llength $unrouted] > 0} {
    error "$partial open and [llength $unrouted] unrouted nets, listed in $report"
  }
  puts "routed nets: none open, none unrouted"
}

# antenna diodes on routed nets
# Only the new diodes may move in the legalization, so that no other wire is cut. repair_antennas is
# not used after detailed routing, because its global route dropped the h-tree's non-default rule and
# left guides that the detailed router refused (DRT-0352, run T6).
proc insert_antenna_diodes {block report prefix} {
  set pins {}
  set net ""
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne "" && [lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  close $file

  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set status {}
  foreach inst [$block getInsts] {
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ne "NONE"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set nets {}
  foreach name $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "antenna report names $name, which is no pin of the design"
    }
    set diode [odb::dbInst_create $block $master ${prefix}_[incr ::antenna_diodes]]
    lassign [$iterm getAvgXY] found x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    lappend nets [[$iterm getNet] getName]
  }
  detailed_placement
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
  global_connect
  return [lsort -unique $nets]
}
