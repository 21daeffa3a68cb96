set ::scan_lockup_cell sg13g2_dllrq_1
set ::scan_tie_cell sg13g2_tiehi
set ::scan_gate_cell sg13g2_and2_1
set ::scan_clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set ::scan_flop_cells {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
if {[info exists ::env(SCAN_FLOP_CELLS)]} {
  set ::scan_flop_cells $::env(SCAN_FLOP_CELLS)
}

proc scan_is_buffer {master} {
  if {![info exists ::scan_buffer_masters($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set ::scan_buffer_masters($master) [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  return $::scan_buffer_masters($master)
}

proc scan_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "scan: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc scan_input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "scan: [$inst getName] has no input"
}

# driver of a net, through buffers
proc scan_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    if {![scan_is_buffer [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[scan_input_of $inst] getNet]
    if {$net eq "NULL"} {
      return [list none [$inst getName]]
    }
  }
}

proc scan_describe {source} {
  lassign $source kind what
  if {$kind eq "pin"} {
    return "[[$what getInst] getName]/[[$what getMTerm] getName] ([[[$what getInst] getMaster] getName])"
  }
  return "$kind $what"
}

# clock port of a net, through buffers and clock gates
proc scan_clock_root {net} {
  set start [$net getName]
  if {[info exists ::scan_clock_roots($start)]} {
    return $::scan_clock_roots($start)
  }
  while {1} {
    set source [scan_source $net]
    lassign $source kind what
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "pin" && [[[$what getInst] getMaster] getName] in $::scan_clock_gate_cells} {
      set net [[scan_pin [$what getInst] CLK] getNet]
      continue
    }
    error "scan: clock net $start traced to [scan_describe $source], not to a clock port"
  }
  set ::scan_clock_roots($start) $what
  return $what
}

proc scan_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Manhattan length from source through every unit to sink
proc scan_cost {units source sink} {
  set cost 0
  set previous $source
  foreach unit $units {
    set cost [expr {$cost + [scan_distance $previous $unit]}]
    set previous $unit
  }
  return [expr {$cost + [scan_distance $previous $sink]}]
}

# serpentine order through lanes
proc scan_serpentine {units source sink} {
  if {[llength $units] < 2} {
    return $units
  }
  set xs [lmap unit $units { lindex $unit 0 }]
  set ys [lmap unit $units { lindex $unit 1 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$width >= $height} {
    set along 0
    set across 1
    set span $height
  } else {
    set along 1
    set across 0
    set span $width
  }
  set low [tcl::mathfunc::min {*}[lmap unit $units { lindex $unit $across }]]
  # Lanes about 1.7 mean spacings wide give the shortest hops between evenly spread units.
  set spacing [expr {sqrt(double($width) * $height / [llength $units])}]
  set lanes [expr {max(1, int(round($span / (1.7 * $spacing))))}]

  set best ""
  set best_cost 0
  foreach count [list $lanes [expr {$lanes + 1}]] {
    set lane_width [expr {double($span) / $count + 1}]
    set members [lrepeat $count {}]
    foreach unit $units {
      set lane [expr {min($count - 1, int(([lindex $unit $across] - $low) / $lane_width))}]
      lset members $lane [concat [lindex $members $lane] [list $unit]]
    }
    foreach lane_order {increasing decreasing} {
      foreach first_direction {increasing decreasing} {
        set order {}
        set direction $first_direction
        set lane_list [expr {$lane_order eq "increasing" ? $members : [lreverse $members]}]
        foreach lane $lane_list {
          lappend order {*}[lsort -$direction -integer -index $along $lane]
          set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
        }
        set cost [scan_cost $order $source $sink]
        if {$best eq "" || $cost < $best_cost} {
          set best $order
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# slabs of equal flop count, one for each chain
proc scan_slabs {units axis count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set slabs [lrepeat $count {}]
  set taken 0
  foreach unit [lsort -integer -index $axis $units] {
    set slab [expr {min($count - 1, $taken * $count / $total)}]
    lset slabs $slab [concat [lindex $slabs $slab] [list $unit]]
    incr taken [llength [lindex $unit 2]]
  }
  return $slabs
}

# chain order for one clock domain
proc scan_plan {units terminals} {
  set count [llength $terminals]
  set best ""
  set best_cost 0
  foreach axis {0 1} {
    set positions {}
    foreach terminal $terminals {
      lassign $terminal source sink
      lappend positions [expr {[lindex $source $axis] + [lindex $sink $axis]}]
    }
    set plan [lrepeat $count {}]
    set cost 0
    foreach chain [lsort -integer -indices $positions] slab [scan_slabs $units $axis $count] {
      if {$slab eq ""} {
        error "scan: fewer flops than chains"
      }
      lassign [lindex $terminals $chain] source sink
      set order [scan_serpentine $slab $source $sink]
      lset plan $chain $order
      set cost [expr {$cost + [scan_cost $order $source $sink]}]
    }
    puts [format "scan: slabs across %s, %.0f um estimated wire" [lindex {x y} $axis] \
      [expr {double($cost) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
    if {$best eq "" || $cost < $best_cost} {
      set best $plan
      set best_cost $cost
    }
  }
  return $best
}

proc scan_new_inst {block master name point} {
  if {[$block findInst $name] ne "NULL"} {
    error "scan: $name exists already, so the chains are stitched already"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_new_net {block name} {
  if {[$block findNet $name] ne "NULL"} {
    error "scan: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# chain stitching
# Where the partitions have a pin scan_in[k], chain k first follows the links that the netlist already
# has through the partitions, so that their scan inputs keep the drivers from the RTL that the
# equivalence check compares.
proc stitch_scan_chains {listing domains {partitions {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  array unset ::scan_clock_roots

  if {[$block findInst scan_lockup_[lindex $domains 1 0]] ne "NULL"} {
    error "scan: the chains are stitched already"
  }

  # scan flops and their clocks
  set flops {}
  set strays {}
  set unlisted {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $::scan_flop_cells} {
      lappend flops $inst
    } elseif {$name in $::scan_clock_gate_cells} {
      set source [scan_source [[scan_pin $inst SCE] getNet]]
      if {$source ne [list port scan_en]} {
        error "scan: clock gate [$inst getName] takes SCE from [scan_describe $source], not from scan_en"
      }
    } elseif {[$master getType] eq "CORE" && [$master isSequential]} {
      lappend strays "[$inst getName] ($name)"
    }
  }
  if {[llength $strays] > 0} {
    error "scan: [llength $strays] registers are no scan flops: [lrange $strays 0 9]"
  }
  foreach flop $flops {
    set name [$flop getName]
    set scd_net [[scan_pin $flop SCD] getNet]
    if {$scd_net eq "NULL" || [scan_source $scd_net] ne [list pin [scan_pin $flop Q]]} {
      error "scan: $name does not shift its own Q, so it is stitched already or was never prepared"
    }
    set source [scan_source [[scan_pin $flop SCE] getNet]]
    if {$source ne [list port scan_en]} {
      error "scan: $name takes SCE from [scan_describe $source], not from scan_en"
    }
    set clock_net [[scan_pin $flop CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "scan: $name has no clock"
    }
    set root [scan_clock_root $clock_net]
    if {![dict exists $domains $root]} {
      lappend unlisted "$name ($root)"
    }
    set clock_of($name) $root
  }
  if {[llength $unlisted] > 0} {
    error "scan: [llength $unlisted] flops are on a clock that has no chain: [lrange $unlisted 0 9]"
  }

  # synchronizers
  # A first stage goes straight ahead of its second stage, because the crossing checks allow nothing
  # else on its output.
  set pairs 0
  foreach flop $flops {
    set name [$flop getName]
    if {![regexp {(^|\.)first_stage(\$|\\|$)} $name]} {
      continue
    }
    set followers {}
    foreach iterm [[[scan_pin $flop Q] getNet] getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [[$load getMaster] getName] in $::scan_flop_cells} {
        lappend followers $load
      }
    }
    if {[llength $followers] != 1} {
      error "scan: synchronizer stage $name feeds [llength $followers] flops, not one"
    }
    set follower [lindex $followers 0]
    if {$clock_of([$follower getName]) ne $clock_of($name)} {
      error "scan: synchronizer stages $name and [$follower getName] are on different clocks"
    }
    if {[info exists follows($follower)]} {
      error "scan: [$follower getName] follows two synchronizer stages"
    }
    set follows($follower) $flop
    set leads($flop) $follower
    incr pairs
  }

  # units to place in order, a synchronizer's two stages as one
  set units_of [dict create]
  foreach flop $flops {
    if {[info exists follows($flop)]} {
      continue
    }
    set members [list $flop]
    if {[info exists leads($flop)]} {
      lappend members $leads($flop)
    }
    dict lappend units_of $clock_of([$flop getName]) [concat [scan_centre $flop] [list $members]]
  }

  # chains by domain
  set lines [list "# chain NUMBER SCAN_IN SCAN_OUT CLOCK FLOPS, then NUMBER KIND NAME for each element in shift order"]
  set created {}
  foreach {clock chains} $domains {
    if {![dict exists $units_of $clock]} {
      error "scan: no scan flop on clock $clock"
    }

    # chain terminals
    set terminals {}
    foreach chain $chains {
      set in_port [$block findBTerm "scan_in\[$chain\]"]
      set out_port [$block findBTerm "scan_out\[$chain\]"]
      if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan: chain $chain has no port scan_in\[$chain\] or scan_out\[$chain\]"
      }
      set passes [expr {[llength $partitions] > 0 && [[lindex $partitions 0] findITerm "scan_in\[$chain\]"] ne "NULL"}]
      set passes_of($chain) $passes
      if {$passes} {
        set source_point [scan_centre [[lindex $partitions end] findITerm "scan_out\[$chain\]"]]
      } else {
        set source_point [scan_centre $in_port]
      }
      lappend terminals [list $source_point [scan_centre $out_port]]
    }

    set plan [scan_plan [dict get $units_of $clock] $terminals]

    foreach chain $chains order $plan terminal $terminals {
      set in_name "scan_in\[$chain\]"
      set out_name "scan_out\[$chain\]"

      # chain input
      if {$passes_of($chain)} {
        set first_pin [[lindex $partitions 0] findITerm $in_name]
        set first_net [$first_pin getNet]
        if {$first_net eq "NULL" || [scan_source $first_net] ne [list port $in_name]} {
          error "scan: [[lindex $partitions 0] getName]/$in_name is not reached from port $in_name"
        }
      } else {
        set source_net [[$block findBTerm $in_name] getNet]
        if {$source_net eq "NULL"} {
          set source_net [scan_new_net $block $in_name]
          [$block findBTerm $in_name] connect $source_net
        }
        # a port buffer that drives nothing yet is taken along
        set loads [$source_net getITerms]
        if {[llength $loads] == 1 && [scan_is_buffer [[[[lindex $loads 0] getInst] getMaster] getName]]} {
          set buffer [[lindex $loads 0] getInst]
          foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              set source_net [$iterm getNet]
            }
          }
        }
      }

      # chain output
      if {$passes_of($chain)} {
        set previous_out ""
        foreach partition $partitions {
          set pin [$partition findITerm $in_name]
          if {$pin eq "NULL"} {
            error "scan: [$partition getName] has no pin $in_name"
          }
          if {$previous_out ne ""} {
            set source [scan_source [$pin getNet]]
            if {[lindex $source 0] ne "pin" || [lindex $source 1] ne $previous_out} {
              error "scan: [$partition getName]/$in_name is driven by [scan_describe $source], not by the partition before it"
            }
          }
          set previous_out [$partition findITerm $out_name]
        }
        set out_port [$block findBTerm $out_name]
        set source_net [$out_port getNet]
        set source [scan_source $source_net]
        if {[lindex $source 0] ne "pin" || [lindex $source 1] ne $previous_out || [$previous_out getNet] ne $source_net} {
          error "scan: port $out_name is not on the net of the last partition's $out_name"
        }
        # The partition's net would keep the port's name and be written out as a second driver of it.
        $out_port disconnect
        $source_net rename scan_partition_out_$chain
        set sink_net [scan_new_net $block scan_link_$chain]
        $out_port connect $sink_net
      } else {
        set source [scan_source [[$block findBTerm $out_name] getNet]]
        lassign $source kind tie_pin
        if {$kind ne "pin" || ![string match sg13g2_tie* [[[$tie_pin getInst] getMaster] getName]]} {
          error "scan: port $out_name is driven by [scan_describe $source], not by a tie cell"
        }
        set sink_net [$tie_pin getNet]
        if {[llength [$sink_net getITerms]] + [llength [$sink_net getBTerms]] != 2} {
          error "scan: the tie on port $out_name drives other pins as well"
        }
      }

      # flops
      set members {}
      foreach unit $order {
        lappend members {*}[lindex $unit 2]
      }
      set net $source_net
      foreach flop $members {
        set scd [scan_pin $flop SCD]
        $scd disconnect
        $scd connect $net
        set net [[scan_pin $flop Q] getNet]
      }

      # lockup latch
      # The latch takes the last flop's Q through an AND with scan_en, so that the chain output is
      # constant in functional mode. A chain through the partitions has its latch at the port, because
      # the half cycle from latch to port leaves no room for a wire along the strip.
      set last [lindex $members end]
      set point [expr {$passes_of($chain) ? [lindex $terminal 1] : [scan_centre $last]}]
      set latch [scan_new_inst $block $::scan_lockup_cell scan_lockup_$chain $point]
      set tie [scan_new_inst $block $::scan_tie_cell scan_lockup_tie_$chain $point]
      set gate [scan_new_inst $block $::scan_gate_cell scan_out_gate_$chain $point]
      [scan_pin $gate A] connect $net
      [scan_pin $gate B] connect [[scan_pin $last SCE] getNet]
      set gated_net [scan_new_net $block scan_gated_$chain]
      [scan_pin $gate X] connect $gated_net
      [scan_pin $latch D] connect $gated_net
      [scan_pin $latch GATE_N] connect [[scan_pin $last CLK] getNet]
      set reset_net [scan_new_net $block scan_lockup_reset_$chain]
      [scan_pin $tie L_HI] connect $reset_net
      [scan_pin $latch RESET_B] connect $reset_net
      if {!$passes_of($chain)} {
        set tie_inst [$tie_pin getInst]
        $tie_pin disconnect
        odb::dbInst_destroy $tie_inst
      }
      [scan_pin $latch Q] connect $sink_net
      lappend created $latch $tie $gate

      # listing
      lappend lines "chain $chain $in_name $out_name $clock [llength $members]"
      if {$passes_of($chain)} {
        foreach partition $partitions {
          lappend lines "$chain partition [$partition getName]"
        }
      }
      foreach flop $members {
        lappend lines "$chain flop [string map {\\ {}} [$flop getName]]"
      }
      lappend lines "$chain lockup [$latch getName]"

      # wire estimate
      lassign $terminal source_point sink_point
      set hops [list [scan_distance $source_point [lindex $order 0]]]
      foreach previous [lrange $order 0 end-1] unit [lrange $order 1 end] {
        lappend hops [scan_distance $previous $unit]
      }
      lappend hops [scan_distance [lindex $order end] $sink_point]
      set total [tcl::mathop::+ {*}$hops]
      puts [format "scan chain %d: %s, %d flops, %.0f um estimated wire, longest hop %.0f um" $chain $clock \
        [llength $members] [expr {double($total) / $dbu}] [expr {double([tcl::mathfunc::max {*}$hops]) / $dbu}]]
    }
  }
  puts "scan: [llength $flops] flops, $pairs synchronizers kept whole, [expr {[llength $created] / 3}] lockup latches"

  set channel [open $listing w]
  puts $channel [join $lines \n]
  close $channel
}
