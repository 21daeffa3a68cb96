# partition latency model
proc read_latency_model {corner} {
  set name $::views/ldm_channel_latency_$corner.txt
  set file [open $name]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  lassign [lindex $lines 1] pin model_corner min mean max
  if {[llength $lines] != 2 || [lindex $lines 0] ne "pin corner min_ns mean_ns max_ns"
      || $pin ne "core_clk" || $model_corner ne $corner || ![string is double -strict $mean]} {
    error "$name is not the clock latency model of core_clk at $corner"
  }
  return [dict create min $min mean $mean max $max]
}

# clock arrivals
# The midpoint of the early and late arrival leaves the derates out, so that it compares with the
# latency model. With modes loaded, the functional scene at the corner is used.
proc clock_arrival {pin corner {side mid}} {
  set vertex [lindex [$pin vertices] 0]
  set times {min {} max {}}
  foreach path_side {min max} {
    set paths [$vertex path_iterator rise $path_side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner]
          && $path_corner in [list $corner func_$corner]} {
        dict lappend times $path_side [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength [dict get $times min]] || ![llength [dict get $times max]]} {
    error "no clock arrival at [get_full_name $pin] at $corner"
  }
  set early [expr {[tcl::mathfunc::min {*}[dict get $times min]] / 1e-9}]
  set late [expr {[tcl::mathfunc::max {*}[dict get $times max]] / 1e-9}]
  return [dict get [dict create min $early max $late mid [expr {($early + $late) / 2}]] $side]
}

proc arrival_figures {pins corner} {
  sta::worst_slack_cmd max
  set times [lmap pin $pins { clock_arrival $pin $corner }]
  return [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}

proc mean_arrival {pins corner} {
  return [lindex [arrival_figures $pins $corner] 1]
}

# clock sinks and their paths
proc tree_paths {net {above {}}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_antennanp"} {
      continue
    } elseif {[string match sg13g2_buf_* $master]} {
      set found [dict merge $found [tree_paths [[$inst findITerm X] getNet] [concat $above [list $inst]]]]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set found [dict merge $found [tree_paths [[$inst findITerm GCLK] getNet] [concat $above [list $inst]]]]
    } else {
      dict set found [$iterm getName] $above
    }
  }
  return $found
}

# named clock buffers
# A buffer and its net get different names, because a SPEF reader takes a net's node for the pin of
# an instance with the same name.
proc clock_buffer {name cell loads x y} {
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $loads \
    -buffer_name ${name}_buffer -net_name $name -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]]]
  $buffer rename ${name}_buffer
  [[$buffer findITerm X] getNet] rename $name
  return $buffer
}

proc input_of {buffer} {
  return [get_pins [[$buffer findITerm A] getName]]
}

# partition pins and leaf groups
proc pin_arrival {corner} {
  return [mean_arrival [lmap channel $::channels { get_pins [$channel getName]/core_clk }] $corner]
}

# sinks by leaf driver, with their mean arrival
proc leaf_groups {paths corner} {
  sta::worst_slack_cmd max
  set members {}
  dict for {name path} $paths {
    dict lappend members [lindex $path end] [get_pins $name]
  }
  return [dict map {leaf pins} $members {
    set times [lmap pin $pins { clock_arrival $pin $corner }]
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $pins $times
  }]
}

# Padding for a single sink is placed at the sink, because the leaf's driver can be a millimetre away.
proc centre_of {pins} {
  set points [lmap pin $pins { lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2 }]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] / double($::dbu)}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] / double($::dbu)}]]
}

proc chain_ahead {loads cells cell location} {
  for {set i 0} {$i < $cells} {incr i} {
    set pad [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name clock_pad \
      -net_name clock_pad_net -location $location]
    lappend ::pads $pad
    set loads [list [get_pins [get_full_name $pad]/A]]
  }
}

# padding of a tree
# Padding goes in from the top down, ahead of the highest buffer or gate whose leaves are all early by
# at least one delay, so that a whole branch shares it. Sinks on a net that also feeds the tree, and
# sinks early against their own net by two delays or more, are padded at their own pins.
proc pad_early_branches {paths target pad_cell pad_delay} {
  set groups [leaf_groups $paths slow]
  set lack {}
  set parent {}
  set depth {}
  set inner {}
  dict for {name path} $paths {
    set leaf_lack [expr {$target - [lindex [dict get $groups [lindex $path end]] 0]}]
    set up ""
    set level 0
    foreach node $path {
      if {![dict exists $lack $node] || $leaf_lack < [dict get $lack $node]} {
        dict set lack $node $leaf_lack
      }
      if {$up ne ""} {
        dict set inner $up 1
      }
      dict set parent $node $up
      dict set depth $node [incr level]
      set up $node
    }
  }
  set added {}
  set order [lsort -integer -index 0 [lmap node [dict keys $lack] { list [dict get $depth $node] $node }]]
  foreach node [lmap entry $order { lindex $entry 1 }] {
    set up [dict get $parent $node]
    set above [expr {$up eq "" ? 0.0 : [dict get $added $up]}]
    set need [expr {([dict get $lack $node] - $above) / $pad_delay}]
    set cells [expr {max([dict exists $inner $node] ? int(floor($need)) : round($need), 0)}]
    set input [expr {[string match *lgcp* [[$node getMaster] getName]] ? "CLK" : "A"}]
    set location [lmap c [$node getLocation] { expr {$c / double($::dbu)} }]
    chain_ahead [list [get_pins [[$node findITerm $input] getName]]] $cells $pad_cell $location
    dict set added $node [expr {$above + $cells * $pad_delay}]
    if {[dict exists $groups $node]} {
      lassign [dict get $groups $node] mean sinks times
      foreach sink $sinks time $times {
        if {[dict exists $inner $node]} {
          set cells [expr {round(($target - $time - [dict get $added $node]) / $pad_delay)}]
        } else {
          set cells [expr {round(($mean - $time) / $pad_delay)}]
          if {$cells < 2} continue
        }
        chain_ahead [list $sink] $cells $pad_cell [centre_of [list $sink]]
      }
    }
  }
}

# delay cells at sram data pins
# SRAM write data needs more hold than any register, so the delay cells go at the pin edge, where they
# add no wire to the other loads. An sg13g2_dlygate4sd3_1 is counted at 0.5 ns, a little under its
# delay at the slow corner.
proc sram_hold_cells {macro_name patterns margin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set delay_per_cell 0.5
  set inserted 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro_name"] -filter "direction == input"] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [get_name $pin]]} {
        set matched 1
      }
    }
    if {!$matched} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack >= $margin} continue
    set count [expr {int(ceil(($margin - $slack) / $delay_per_cell))}]
    set iterm [sta::sta_to_db_pin $pin]
    set macro [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set step [expr {[$macro getOrient] eq "MX" ? 22.0 : -22.0}]
    set load $pin
    for {set i 0} {$i < $count} {incr i} {
      set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $load] \
        -buffer_name sram_hold -net_name sram_hold_net \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + $step}]]]
      set load [get_pins [get_full_name $cell]/A]
      incr inserted
    }
  }
  return $inserted
}
