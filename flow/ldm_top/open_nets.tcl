source flow/ldm_top/setup.tcl
source flow/layout_procs.tcl
read_corners
read_db $::env(OPEN_NETS_ODB)

# open and unrouted nets
set prefix $::env(OPEN_NETS_PREFIX)
extract_corners $prefix
read_spef $prefix.spef
if {[catch {check_routed_nets [ord::get_db_block] $prefix.rpt} message]} {
  puts $message
}
