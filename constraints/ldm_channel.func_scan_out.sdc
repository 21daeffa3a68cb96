# scan chain ends in functional mode
# The ports are cut because the lockup latch still launches from its clock pin, which case analysis
# does not stop. With scan_en at 0 the AND ahead of the latch holds scan_out low, and the partition
# testbench checks this in every functional run, on the final netlist too. The ports are timed in
# mode shift.
set_false_path -to [get_ports {scan_out[*]}]
