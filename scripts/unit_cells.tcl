yosys -import
package require json

# kit libraries
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_libs [list $sram_lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib]
set scratch build/unit_cells
file mkdir $scratch

proc design_files {level} {
  set channel [open designs/$level.json]
  set files [dict get [json::json2dict [read $channel]] files]
  close $channel
  return $files
}

# cells the flow keeps out of synthesis
set dont_use {}
foreach settings [list $platform/config.mk flow/ldm_channel/config.mk] {
  set channel [open $settings]
  foreach {match cells} [regexp -all -inline {DONT_USE_CELLS \+=((?:[^\n]*\\\n)*[^\n]*)} [read $channel]] {
    foreach cell [string map {\\ { }} $cells] {
      lappend dont_use -dont_use $cell
    }
  }
  close $channel
}

# abc constraints of the platform
set constraints [open $scratch/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
set clock_period_ps 11574

proc synthesize {top files} {
  read_liberty -lib $::cell_lib {*}$::macro_libs
  read_slang --keep-hierarchy --compat=vcs --ignore-assertions --top $top {*}$files
  hierarchy -check -top $top

  # generic synthesis
  synth -top $top -hieropt -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

  # flops and latches
  opt -purge
  techmap -map $::platform/cells_latch.v
  dfflibmap -liberty $::cell_lib {*}$::dont_use
  opt
  setundef -zero

  # The flow's abc area script runs with the clock period as the required time, because otherwise abc
  # holds each module to its own critical path and maps about 10% more cells.
  abc -script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c" \
    -liberty $::cell_lib {*}$::dont_use -constr $::scratch/abc.constr -D $::clock_period_ps
  opt_clean -purge
  check -assert -mapped
  tee -q -o $::scratch/$top.stat stat -hierarchy
}

# Buffers from abc are counted apart from the logic cells, because the flow removes them before
# placement.
proc count_cells {types key} {
  set cells 0
  set buffers 0
  dict for {type counts} $types {
    if {[string match sg13g2_buf_* $type]} {
      incr buffers [dict get $counts $key]
    } elseif {[string match sg13g2_* $type]} {
      incr cells [dict get $counts $key]
    }
  }
  return [list $cells $buffers]
}

# slang gives every instance a module of its own, named after its path (ldm_cancel$ldm_channel.u_cancel).
proc unit_rows {top} {
  set modules [dict get [json::json2dict [tee -q -s result.string stat -hierarchy -json]] modules]
  set rows {}
  set total {0 0}
  foreach unit [dict keys [dict get $modules \\$top num_submodules_by_type]] {
    regexp {^([^$]+)\$[^.]+\.(.+)$} $unit -> module instance
    set counts [count_cells [dict get $modules \\$unit num_cells_by_type] count]
    lappend rows [list $top $instance $module {*}$counts]
    set total [lmap sum $total count $counts {expr {$sum + $count}}]
  }
  set counts [count_cells [dict get $modules \\$top num_cells_by_type] local_count]
  lappend rows [list $top (glue) $top {*}$counts]
  set total [lmap sum $total count $counts {expr {$sum + $count}}]
  lappend rows [list $top (total) {} {*}$total]
  return $rows
}

# partition
synthesize ldm_channel [design_files ldm_channel]
set rows [unit_rows ldm_channel]

# top, with the partition as a black box
# Only the package and the clock gate wrapper are read from the partition's files, because slang
# rejects the partition's macros and submodules even inside a black box.
design -stash partition
design -copy-from partition ldm_channel
blackbox ldm_channel
set shared {rtl/ldm_pkg.sv rtl/ldm_clock_gate.sv}
set partition_files [design_files ldm_channel]
set top_files [lmap file [design_files ldm_top] {
  if {$file in $partition_files && $file ni $shared} continue
  set file
}]
synthesize ldm_top $top_files
lappend rows {*}[unit_rows ldm_top]

# table
log [format "%-12s %-24s %-20s %8s %8s" level instance module cells buffers]
foreach row $rows {
  log [format "%-12s %-24s %-20s %8d %8d" {*}$row]
}
