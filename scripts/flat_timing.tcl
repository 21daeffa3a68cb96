proc input {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set design [input DESIGN ldm_top]
set partition ldm_channel
set instances [input INSTANCES {u_channel0 u_channel1 u_channel2 u_channel3}]
set signoff_build [input SIGNOFF_BUILD build/signoff]
set top_netlist [input TOP_NETLIST $signoff_build/$design/layout/final.v]
set top_parasitics [input TOP_PARASITICS $signoff_build/$design/parasitics]
set partition_netlist [input PARTITION_NETLIST $signoff_build/$partition/layout/final.v]
set partition_parasitics [input PARTITION_PARASITICS $signoff_build/$partition/parasitics]
set latency_models [input LATENCY_MODELS build/$partition/views]
set func_sdc [input FUNC_SDC constraints/$design.func.sdc]
set shift_sdc [input SHIFT_SDC constraints/$design.shift.sdc]
set out [input OUT build/own_checks]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# limits of the specification
set insertion_limit 5.1
set skew_limit 0.7
set model_tolerance 0.150
set derate_late 1.05
set derate_early 0.95

# Up to this many nets of each level may go unannotated where they meet a port or the other level,
# because a net that only passes a boundary can be left out of one side's extraction.
set port_allowance 4

# corners
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_macros {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corners {slow typ fast}
set cell_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
set spef_name [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set scenes [dict create func {slow typ fast} shift {slow fast}]

# inputs present
set needed [list $top_netlist $func_sdc $shift_sdc]
foreach corner $corners {
  lappend needed $top_parasitics/[dict get $spef_name $corner].spef
  if {[llength $instances]} {
    lappend needed $partition_parasitics/[dict get $spef_name $corner].spef
  }
}
if {[llength $instances]} {
  lappend needed $partition_netlist
}
foreach file $needed {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {[llength $failures]} {
  puts "flat timing: [llength $failures] missing inputs"
  exit 1
}

# libraries and netlists
foreach corner $corners {
  read_liberty $platform_lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
  foreach macro $sram_macros {
    read_liberty $sram_lib/${macro}_[dict get $sram_corner $corner].lib
  }
}
set netlists {}
if {[llength $instances]} {
  read_verilog $partition_netlist
  lappend netlists $partition_netlist
}
read_verilog $top_netlist
lappend netlists $top_netlist
link_design $design
foreach instance $instances {
  set cell [sta::find_instance $instance]
  if {$cell eq "NULL" || [$cell is_leaf] || [get_name [$cell cell]] ne $partition} {
    error "$instance is no linked instance of the $partition netlist"
  }
}

# parasitics, one set for each corner
foreach corner $corners {
  set file [dict get $spef_name $corner].spef
  read_spef -name $corner $top_parasitics/$file
  foreach instance $instances {
    read_spef -name $corner -path $instance $partition_parasitics/$file
  }
}

# modes and scenes
proc scene_libraries {corner} {
  set names [list sg13g2_stdcell_[dict get $::cell_corner $corner]]
  foreach macro $::sram_macros {
    lappend names ${macro}_[dict get $::sram_corner $corner]
  }
  return $names
}
dict for {mode mode_corners} $scenes {
  set_mode $mode
}
dict for {mode mode_corners} $scenes {
  foreach corner $mode_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [scene_libraries $corner] -spef $corner
  }
}

# constraints
set ::clock_tree_built 1
sta::set_cmd_scene [sta::find_scene func_slow]
set ::env(SCAN_EN) 0
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
unset ::env(SCAN_EN)

# The port budget helper refuses a second input delay on a port with a reference pin, so its record
# is cleared for the shift mode, whose delays are separate constraints.
if {[namespace exists ::clock_arrival]} {
  set ::clock_arrival::referenced {}
}
sta::set_cmd_scene [sta::find_scene shift_slow]
read_sdc -mode shift $shift_sdc
set_propagated_clock [all_clocks]
sta::set_cmd_scene [sta::find_scene func_slow]

# owners
proc owner_of {name} {
  set slash [string first / $name]
  if {$slash > 0} {
    set head [string range $name 0 [expr {$slash - 1}]]
    if {$head in $::instances} {
      return $head
    }
  }
  return $::design
}
set owners [concat $instances [list $design]]

proc wire_loads {pin} {
  set loads {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend loads [$edge to_pin]
      }
    }
    $edges finish
  }
  return $loads
}

# nets with loads, counted at their drivers
set driven [dict create]
foreach owner $owners {
  dict set driven $owner 0
}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set pins [[$leaves next] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && [llength [wire_loads $pin]]} {
      dict incr driven [owner_of [get_full_name $pin]]
    }
  }
  $pins finish
}
$leaves finish
foreach port [get_ports *] {
  set pin [sta::find_pin [get_full_name $port]]
  if {[$pin is_driver] && [llength [wire_loads $pin]]} {
    dict incr driven $design
  }
}
foreach instance $instances {
  if {[dict get $driven $instance] == 0} {
    error "$instance holds no logic, so the $partition netlist did not link into it"
  }
}

# parasitic annotation
proc annotation {corner} {
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set text [sta::redirect_string_end]
  set counts [dict create]
  foreach owner $::owners {
    dict set counts $owner {unannotated_port 0 unannotated_internal 0 partial_port 0 partial_internal 0 open 0 examples {}}
  }
  set kind unannotated
  foreach line [split $text \n] {
    if {[string match "Found * partially unannotated*" $line]} {
      set kind partial
      continue
    }
    if {[string match "Found *" $line] || ![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    set owner [owner_of $name]
    set pin [sta::find_pin $name]
    set loads [expr {$pin eq "NULL" ? {} : [wire_loads $pin]}]
    if {$pin ne "NULL" && ![llength $loads]} {
      dict set counts $owner open [expr {[dict get $counts $owner open] + 1}]
      continue
    }
    set side internal
    if {$pin eq "NULL" || [$pin is_top_level_port]} {
      set side port
    }
    foreach load $loads {
      if {[$load is_top_level_port] || [owner_of [get_full_name $load]] ne $owner} {
        set side port
      }
    }
    dict with counts $owner {
      incr ${kind}_$side
    }
    if {[llength [dict get $counts $owner examples]] < 3} {
      dict with counts $owner {
        lappend examples $name
      }
    }
  }
  return $counts
}

set read_lines {}
lappend read_lines "design $design, netlists [join $netlists {, }]"
foreach instance $instances {
  lappend read_lines "instance $instance of $partition"
}
foreach corner $corners {
  set libraries [list $platform_lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib]
  foreach macro $sram_macros {
    lappend libraries $sram_lib/${macro}_[dict get $sram_corner $corner].lib
  }
  lappend read_lines "corner $corner: [join $libraries {, }]"
}
lappend read_lines "mode func: $func_sdc with SCAN_EN=0, corners [dict get $scenes func]"
lappend read_lines "mode shift: $shift_sdc, corners [dict get $scenes shift]"
lappend read_lines [format "%-12s %-6s %-52s %7s %9s %11s %9s %6s" owner corner parasitics nets annotated unannotated partial open]
foreach corner $corners {
  set counts [annotation $corner]
  foreach owner $owners {
    set file [expr {$owner eq $design ? $top_parasitics : $partition_parasitics}]/[dict get $spef_name $corner].spef
    dict with counts $owner {
      set missing [expr {$unannotated_port + $unannotated_internal + $partial_port + $partial_internal}]
      set annotated [expr {[dict get $driven $owner] - $unannotated_port - $unannotated_internal}]
      lappend read_lines [format "%-12s %-6s %-52s %7d %9d %11s %9s %6d" $owner $corner $file [dict get $driven $owner] \
        $annotated $unannotated_port/$unannotated_internal $partial_port/$partial_internal $open]
      if {$unannotated_internal + $partial_internal > 0 || $unannotated_port + $partial_port > $port_allowance} {
        fail [format "%s at %s: %d of %d nets unannotated or partly annotated in %s (%d inside, %d at ports), for example %s" \
          $owner $corner $missing [dict get $driven $owner] $file [expr {$unannotated_internal + $partial_internal}] \
          [expr {$unannotated_port + $partial_port}] [join $examples {, }]]
      }
    }
  }
}
lappend read_lines "unannotated and partial nets are counted as at ports/inside, and drivers without a load (open) are left out"
foreach line $read_lines {
  puts $line
}

# flat timing
file mkdir $out
set report [open $out/flat_timing.rpt w]
foreach line $read_lines {
  puts $report $line
}
puts $report ""
set timing_lines [list [format "%-6s %-6s %-6s %10s %10s" mode corner check "worst ns" "tns ns"]]
foreach {scene side check} {func_slow max setup func_slow min hold func_fast min hold
                            shift_slow max setup shift_slow min hold shift_fast min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  lassign [split $scene _] mode corner
  lappend timing_lines [format "%-6s %-6s %-6s %10.3f %10.3f" $mode $corner $check $worst $total]
  if {$worst < 0} {
    fail [format "%s %s at %s: worst slack %.3f ns, total %.3f ns" $mode $check $corner $worst $total]
  }
}
foreach line $timing_lines {
  puts $line
  puts $report $line
}
close $report
foreach {scene side} {func_slow max func_slow min func_fast min shift_slow max shift_slow min shift_fast min} {
  report_checks -path_delay $side -scenes $scene -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $out/flat_timing.rpt
}

# clock tree
# Each driver pin is a node, and its early and late arrival give the pessimism removed for any two
# sinks that part there.
set clock_port [sta::find_pin core_clk]
set sink_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sink_pins [get_full_name $pin] 1
}
set latch_pins [llength [all_registers -level_sensitive -clock_pins]]

set node_count 0
proc walk {driver rise} {
  set node [incr ::node_count]
  set ::node_pin($node) $driver
  set ::node_rise($node) $rise
  set ::node_children($node) {}
  set driver_owner [owner_of [get_full_name $driver]]
  foreach load [wire_loads $driver] {
    set name [get_full_name $load]
    set load_owner [owner_of $name]
    if {$load_owner ne $driver_owner && $load_owner ne $::design} {
      dict lappend ::entries $load_owner [list $node $load]
    }
    if {[dict exists $::sink_pins $name]} {
      if {!$rise} {
        error "$name is clocked by the falling edge of core_clk, which the tree analysis does not handle"
      }
      lappend ::node_children($node) [list sink $load]
      continue
    }
    if {![sta::is_clock $load]} {
      continue
    }
    set edges [[lindex [$load vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "combinational"} {
        continue
      }
      set output [$edge to_pin]
      set key [get_full_name $output]
      if {[info exists ::visited($key)]} {
        error "the clock reconverges at $key, which the tree analysis does not handle"
      }
      set ::visited($key) 1
      switch [$edge sense] {
        positive_unate { set output_rise $rise }
        negative_unate { set output_rise [expr {!$rise}] }
        default { error "the clock passes $key without a defined sense, which the tree analysis does not handle" }
      }
      lappend ::node_children($node) [list node [walk $output $output_rise]]
    }
    $edges finish
  }
  return $node
}

# early and late arrival of the rising core_clk edge, by scene, in ns
proc arrivals {pin rise} {
  set found [dict create]
  set transition [expr {$rise ? "rise" : "fall"}]
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> scene]} {
        continue
      }
      set time [expr {[$path arrival] * 1e9}]
      if {[dict exists $found $scene $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $scene $side]]
      }
      dict set found $scene $side $time
    }
    $paths finish
  }
  return $found
}

sta::worst_slack_cmd max
set entries [dict create]
set root [walk $clock_port 1]
set sinks {}
for {set node 1} {$node <= $node_count} {incr node} {
  foreach child $node_children($node) {
    if {[lindex $child 0] eq "sink"} {
      lappend sinks [lindex $child 1]
    }
  }
}
if {![llength $sinks]} {
  error "core_clk reaches no register from its port"
}

# sink groups
proc group_label {owner macro} {
  if {$macro ne ""} {
    regexp {_1P_([0-9]+x[0-9]+)_} $macro -> size
    return "$owner $size SRAMs"
  }
  if {$owner eq $::design && [llength $::instances]} {
    return "$owner own sinks"
  }
  return $owner
}
foreach sink $sinks {
  set name [get_full_name $sink]
  set owner [owner_of $name]
  set groups [list "all sinks" [group_label $owner ""]]
  set cell [get_name [[$sink instance] liberty_cell]]
  if {$cell in $sram_macros} {
    lappend groups [group_label $owner $cell]
  }
  set sink_groups($name) $groups
  foreach group $groups {
    set group_seen($group) 1
  }
}
set group_order {}
foreach owner $owners {
  foreach macro [concat [list ""] $sram_macros] {
    if {[info exists group_seen([group_label $owner $macro])]} {
      lappend group_order [group_label $owner $macro]
    }
  }
}
lappend group_order "all sinks"

# derated arrivals at every node and sink
set func_scenes [lmap corner [dict get $scenes func] { string cat func_$corner }]
for {set node 1} {$node <= $node_count} {incr node} {
  set node_derated($node) [arrivals $node_pin($node) $node_rise($node)]
}
foreach sink $sinks {
  set sink_derated([get_full_name $sink]) [arrivals $sink 1]
}

# worst sink pairs below a node
proc skew_below {node scene} {
  set extremes {}
  foreach child $::node_children($node) {
    lassign $child kind item
    if {$kind eq "sink"} {
      set name [get_full_name $item]
      set late [dict get $::sink_derated($name) $scene max]
      set early [dict get $::sink_derated($name) $scene min]
      set below [dict create]
      foreach group $::sink_groups($name) {
        dict set below $group [list $late $early]
      }
    } else {
      set below [skew_below $item $scene]
    }
    lappend extremes $below
  }
  set removed [expr {[dict get $::node_derated($node) $scene max] - [dict get $::node_derated($node) $scene min]}]
  set merged [dict create]
  foreach below $extremes {
    dict for {group values} $below {
      lassign $values late early
      if {[dict exists $merged $group]} {
        lassign [dict get $merged $group] merged_late merged_early
        set pair [expr {max($late - $merged_early, $merged_late - $early) - $removed}]
        if {![info exists ::skew($scene,$group)] || $pair > $::skew($scene,$group)} {
          set ::skew($scene,$group) $pair
        }
        dict set merged $group [list [expr {max($late, $merged_late)}] [expr {min($early, $merged_early)}]]
      } else {
        dict set merged $group $values
      }
    }
  }
  return $merged
}
foreach scene $func_scenes {
  set extremes [skew_below $root $scene]
  dict for {group values} $extremes {
    set derated_extremes($scene,$group) $values
    if {![info exists skew($scene,$group)]} {
      set skew($scene,$group) 0.0
    }
  }
}

# nominal arrivals
unset_timing_derate
sta::worst_slack_cmd max
for {set node 1} {$node <= $node_count} {incr node} {
  set node_nominal($node) [arrivals $node_pin($node) $node_rise($node)]
}
foreach sink $sinks {
  set name [get_full_name $sink]
  set values [arrivals $sink 1]
  foreach scene $func_scenes {
    set sink_nominal($scene,$name) [expr {([dict get $values $scene min] + [dict get $values $scene max]) / 2}]
  }
}

# derates seen on the tree, at the latest sink
set latest ""
foreach sink $sinks {
  set name [get_full_name $sink]
  if {$latest eq "" || $sink_nominal(func_slow,$name) > $sink_nominal(func_slow,$latest)} {
    set latest $name
  }
}
set late_ratio [expr {[dict get $sink_derated($latest) func_slow max] / $sink_nominal(func_slow,$latest)}]
set early_ratio [expr {[dict get $sink_derated($latest) func_slow min] / $sink_nominal(func_slow,$latest)}]
puts [format "derates on the clock tree at %s (slow): late %.4f, early %.4f" $latest $late_ratio $early_ratio]
if {abs($late_ratio - $derate_late) > 0.002 || abs($early_ratio - $derate_early) > 0.002} {
  fail [format "the clock tree is derated by %.4f late and %.4f early, not by %.2f and %.2f" \
    $late_ratio $early_ratio $derate_late $derate_early]
}

# insertion and skew table
set columns {Sinks Corner Pins "Min (ns)" "Mean (ns)" "Max (ns)" "Spread (ns)" "Late max (ns)" "Early min (ns)" "Skew with OCV (ns)"}
set rows {}
foreach group $group_order {
  foreach corner {slow fast} {
    set scene func_$corner
    set times {}
    set first ""
    set last ""
    foreach name [array names sink_groups] {
      if {$group ni $sink_groups($name)} {
        continue
      }
      set time $sink_nominal($scene,$name)
      lappend times $time
      if {$first eq "" || $time < $sink_nominal($scene,$first)} { set first $name }
      if {$last eq "" || $time > $sink_nominal($scene,$last)} { set last $name }
    }
    set minimum [tcl::mathfunc::min {*}$times]
    set maximum [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lassign $derated_extremes($scene,$group) late early
    lappend rows [list $group $corner [llength $times] \
      [format %.3f $minimum] [format %.3f $mean] [format %.3f $maximum] [format %.3f [expr {$maximum - $minimum}]] \
      [format %.3f $late] [format %.3f $early] [format %.3f $skew($scene,$group)]]
    if {$group eq "all sinks"} {
      puts [format "%s: earliest sink %s, latest sink %s" $corner $first $last]
      if {$maximum > $insertion_limit || $late > $insertion_limit} {
        fail [format "insertion at %s: %.3f ns, %.3f ns late, over %.1f ns (%s)" $corner $maximum $late $insertion_limit $last]
      }
      if {$maximum - $minimum > $skew_limit} {
        fail [format "arrival spread at %s: %.3f ns over %.1f ns" $corner [expr {$maximum - $minimum}] $skew_limit]
      }
      if {$skew($scene,$group) > $skew_limit} {
        fail [format "skew with OCV at %s: %.3f ns over %.1f ns" $corner $skew($scene,$group) $skew_limit]
      }
    }
  }
}
set table [open $out/clock_table.txt w]
puts $table ".. list-table::"
puts $table "   :header-rows: 1"
puts $table ""
foreach row [concat [list $columns] $rows] {
  set first 1
  foreach cell $row {
    puts $table [expr {$first ? "   * - $cell" : "     - $cell"}]
    set first 0
  }
}
close $table
set layout "%-28s %-6s %6s %8s %8s %8s %8s %10s %10s %10s"
puts [format $layout Sinks Corner Pins Min Mean Max Spread "Late max" "Early min" "OCV skew"]
foreach row $rows {
  puts [format $layout {*}$row]
}
puts "latch clock pins left out: $latch_pins"

# partition latency model against flat insertion
# The pin arrival is taken at the driver of the net into the instance, so the top wire counts into
# the flat figure. The wire to the first load inside bounds it.
set model_lines [list [format "%-12s %-6s %-4s %8s %8s %8s %8s" instance corner "" min mean max wire]]
set compared [expr {[llength $instances] ? $instances : [list $design]}]
foreach instance $compared {
  if {[llength $instances]} {
    if {![dict exists $entries $instance] || [llength [lsort -unique [lmap entry [dict get $entries $instance] { lindex $entry 0 }]]] != 1} {
      fail "core_clk enters $instance through [expr {[dict exists $entries $instance] ? "more than one" : "no"}] driver"
      continue
    }
    lassign [lindex [dict get $entries $instance] 0] pin_node first_load
  } else {
    set pin_node $root
    set first_load ""
  }
  foreach corner $corners {
    set scene func_$corner
    set model_file $latency_models/${partition}_latency_$corner.txt
    if {![file readable $model_file]} {
      fail "missing $model_file"
      continue
    }
    set channel [open $model_file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[llength $lines] != 2 || [lindex $lines 0] ne "pin corner min_ns mean_ns max_ns"
        || ![regexp {^core_clk (\S+) ([0-9.]+) ([0-9.]+) ([0-9.]+)$} [lindex $lines 1] -> model_corner model_min model_mean model_max]
        || $model_corner ne $corner} {
      fail "$model_file is no latency model of core_clk at $corner"
      continue
    }
    set pin_time [expr {([dict get $node_nominal($pin_node) $scene min] + [dict get $node_nominal($pin_node) $scene max]) / 2}]
    set wire 0.0
    if {$first_load ne ""} {
      set load_times [arrivals $first_load $node_rise($pin_node)]
      set wire [expr {([dict get $load_times $scene min] + [dict get $load_times $scene max]) / 2 - $pin_time}]
    }
    set times {}
    foreach name [array names sink_groups] {
      if {[owner_of $name] eq $instance} {
        lappend times [expr {$sink_nominal($scene,$name) - $pin_time}]
      }
    }
    set flat_min [tcl::mathfunc::min {*}$times]
    set flat_max [tcl::mathfunc::max {*}$times]
    set flat_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend model_lines [format "%-12s %-6s %-4s %8.3f %8.3f %8.3f" $instance $corner model $model_min $model_mean $model_max]
    lappend model_lines [format "%-12s %-6s %-4s %8.3f %8.3f %8.3f %8s" $instance $corner flat $flat_min $flat_mean $flat_max \
      [expr {$first_load eq "" ? "-" : [format %.3f $wire]}]]
    foreach {label model flat} [list min $model_min $flat_min max $model_max $flat_max] {
      if {abs($model - $flat) > $model_tolerance} {
        fail [format "latency model at %s, %s: %s %.3f ns against %.3f ns flat, %.0f ps apart" \
          $instance $corner $label $model $flat [expr {abs($model - $flat) * 1000}]]
      }
    }
  }
}
set report [open $out/latency_model.rpt w]
foreach line [concat $read_lines [list ""] $model_lines] {
  puts $report $line
}
close $report
foreach line $model_lines {
  puts $line
}

if {[llength $failures]} {
  puts "flat timing: [llength $failures] misses"
  exit 1
}
puts "flat timing: every check met"
