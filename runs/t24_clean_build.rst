Clean build and driver moves in the margin pass
===============================================

Runs P18 and T24 are one ``make signoff NUM_CORES=6 ROUTE_THREADS=14`` in a fresh clone on a new machine with an empty build folder. The partition was built from commit d8a3f3c and the top from commit cfde109, whose only change is the router's clock view in ``flow/ldm_top/setup.tcl`` (a name pattern that matched no net), pulled into the clone before the top's first stage began. Run T25 is the same build from the timing ECO's database on, with the margin pass of commit 71c8865, in a second clone whose build folder was copied from the first after its timing ECO.

Runs P18 and T24
----------------

The build took 4 hours 14 minutes (19:49 to 00:03 by the clock of the machine): the partition 46 minutes to its views, the top's routing stage 54 minutes, the ECO 38, the closure pass 28, the timing ECO 20, the margin pass 10 and the final database with its GDS 1. Every stage gave the figures of runs P16, T19 and T23 to the picosecond::

    routed, corner slow: setup wns -1.083 tns -16.275 hold wns 0.097 tns 0.000
    closure, func_slow: setup wns 0.014 hold wns 0.012
    timing_eco, func_slow: setup wns 0.011 hold wns 0.053
    margin, func_fast: setup wns 3.794 hold wns 0.017

The partition's sign-off beside the top's build, with the locked limits beside the clone this time, so that its lock check ran::

    SIGNOFF PASS ldm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's sign-off and the summary of ``make signoff``::

    OPEN  clocks       15 of 16 items passed, 296 s
            fail port_skew/func/slow_1p08V_125C/hclk: 0.70171 ns (at most 0.6), u_ahb_regs.gen_status_sync[0].u_acknowledge_sync.data_out$_DFF_PN0_/CLK at 2.954, mean 2.253; 1 of 3205 port registers over
    SIGNOFF OPEN ldm_top (not signed off): 28 passed; open: clocks, goals; not applicable: frozen, rebuilt, faults, record

    signoff step flat-timing          FAIL
    signoff step final-checks         FAIL
    make signoff failed: flat-timing final-checks

Every other step passed. Flat timing failed on insertion (5.146 ns, 5.403 ns late) and skew with the derates (0.842 ns), and the floorplan check on the top's utilization (913,881 um2 of cells, 43.53%), all as in run T23.

Driver moves in the margin pass
-------------------------------

In run T23 the margin pass put a new ``sg13g2_buf_8`` at the registers of each of 12 slow clock leaf nets. One of them fed the ``hclk`` acknowledge synchroniser of channel 0, whose output register then sat 0.702 ns after its clock's mean, and the far merge skid registers set the flat insertion. Each of these nets already had a buffer of its own as driver, either a leaf buffer of the tree or one of the closure pass's halfway buffers, which sits on a leaf net that has registers of its own.

The pass of commit 71c8865 moves that driver to the centre of its registers instead. Where the net ahead of it has only buffer loads, the driver keeps it, and that net then routes on the clock layers. Where the net ahead has registers too, as behind a halfway buffer, the driver is connected to the net ahead of that net's buffer, so the far registers lose a stage rather than gain one. A new buffer at the registers is left for a net whose driver is not a buffer. From the timing ECO's database of run T24 the pass moved all 12 drivers (8 leaf buffers of the staging words, and 4 halfway buffers re-fed from the net ahead), added no cell, routed 158 nets again and ended with 0 violations after six iterations and no antenna violation::

    margin: clock_split_net29131, 2 registers, clock_split29140 moved to 1311 104 um, fed from clknet_4_13__leaf_hclk_regs
    margin: clock_split_net29135, 4 registers, clock_split29144 moved to 1162 317 um, fed from clknet_3_3__leaf_u_enh_merge.gen_skid\[0\].gen_entry\[1\].entry_clock

On the pass's own extraction at slow (clock arrival without the derates, OpenROAD):

.. list-table::
   :header-rows: 1

   * - figure
     - T24 (new buffers)
     - T25 (moved drivers)
   * - acknowledge synchroniser of channel 0 against the ``hclk`` mean (2.253 ns)
     - +0.702 ns
     - +0.532 ns
   * - latest ``hclk`` register
     - 2.955 ns
     - 2.785 ns (``hrdata`` registers and the synchroniser)
   * - latest ``core_clk`` register of the top
     - 5.146 ns
     - 5.091 ns
   * - worst register clock edge
     - 0.205 ns
     - 0.209 ns
   * - setup, ``func``
     - +0.012 ns
     - +0.013 ns
   * - hold at fast, both modes
     - +0.017 ns
     - +0.003 ns
   * - cells added
     - 12
     - 0

Hold at fast fell to +0.003 ns on a scan hop between two staging words, one of whose registers now gets its clock one stage earlier. It was not repaired, since it is met.

Run T25
-------

``make top-gds`` in the second clone began at the margin pass (9 minutes) and wrote the final database and GDS. ``make top-signoff`` then ran against the pending list of commit 71c8865, which still held the ``clocks`` row::

    FAIL  clocks       16 of 17 items passed, 305 s
            fail pending/*: nothing fails under the pending row ldm_top:clocks: remove the row

Every clock item passed, the ``hclk`` port registers and clock pin slew at typical among them, so the row goes (commit f8029ac). The build folder of that clone had been copied without the partition's sign-off folder, and the top's DRC then read the partitions' full layout (206,588,982 polygons against 5,572,868 in run T24) and had not finished after 82 minutes. That sign-off run was stopped there, the partition's sign-off folder of run P18 was copied in, and ``make top-signoff`` ran again at commit f8029ac (30 minutes)::

    PASS  clocks       16 of 16 items passed
    SIGNOFF OPEN ldm_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
    figures: ... cell_area_um2=9.1664e+05 ... setup_slack_ns=0.012511 hold_slack_ns=0.003453 ...

Among the clock items, the worst ``hclk`` port register is 0.532 ns from the mean at slow (``u_ahb_regs.hrdata[6]``, at most 0.6), the worst ``core_clk`` port register 0.262 ns (at most 0.5), and clock pin slew at typical 147.27 ps at ``u_ahb_regs.hrdata[6]`` (at most 150). ``make flat-timing`` on T25's sign-off netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - flat figure at slow
     - T24
     - T25
   * - latest sink
     - 5.146 ns (5.403 ns late)
     - 5.091 ns (5.346 ns late), ``u_enh_merge.gen_skid[0].gen_entry[0]``
   * - the top's own sinks
     - 4.653 to 5.146 ns
     - 4.653 to 5.091 ns
   * - skew with the derates
     - 0.842 ns
     - 0.785 ns
   * - setup, ``func``; hold at fast
     - +0.012 ns; +0.017 ns
     - +0.013 ns; +0.003 ns
   * - latency model against flat insertion
     - 54 ps
     - 54 ps (``u_channel2``)
   * - top utilization (floorplan check)
     - 43.53%
     - 43.51%

The insertion check compares the late figure with the 5.1 ns limit, and every partition's sinks are also over it with the late derate (5.163 to 5.234 ns), so flat insertion stays open whatever the top's own sinks do. The skew is still set by the spread of the top's own sinks (0.438 ns) between the earliest top registers at 4.653 ns and the merge skid registers under ``u_channel0``. The scan shift simulation passed on T25's final netlist, and the hold cells are 2.98% of the cell area.

Decision
--------

The driver moves stay: they close the clock check at sign-off with no added cell and bring the latest top sink 55 ps earlier. Left open: the die goal, the only open item of the top's sign-off, flat insertion with the late derate, skew with the derates (0.785 ns), the top's utilization against its own sizing, and hold at fast now at +0.003 ns. Not run on T25: the hand-off views, which are still those of release 1.0.
