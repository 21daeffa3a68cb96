Margin pass and slow clock edges
================================

Run T22 is ``make top-gds NUM_CORES=6 ROUTE_THREADS=14`` on commit e143797, whose closure pass is again that of release 1.0, in the clone and build folder of runs T20 and T21. Every stage up to the ECO was taken from those runs by its hash, and the build began at the closure pass. Run T23 is the same clone at commit 4d066f4, whose margin pass also buffers the slowest clock leaf nets, and it began at the margin pass. The partition was not built again, so both runs use the views of run P17.

Run T22
-------

The closure pass and the timing ECO gave run T19's figures to the picosecond::

    closure, func_slow: setup wns 0.014 hold wns 0.012
    timing_eco, func_slow: setup wns 0.011 hold wns 0.053
    timing_eco, func_fast: setup wns 3.795 hold wns 0.017

The margin pass ran on this design for the first time. It found two pins within 3% of their limits on the timing ECO's extraction, the capacitance pin that sign-off had failed in run T19 among them, upsized both registers and routed 28 nets again::

    margin: gen_bridge[1].u_bridge.word_select[20]$_DFFE_PN0P_/Q from sg13g2_sdfrbp_1 to sg13g2_sdfrbp_2
    margin: u_ahb_regs.gen_staging[3].gen_cfg_word[15].word_value[8]$_DFF_PN0_/Q from sg13g2_sdfrbp_1 to sg13g2_sdfrbp_2
    margin, func_slow: setup wns 0.012 hold wns 0.053
    margin, func_fast: setup wns 3.794 hold wns 0.017

The closure pass took 60 minutes, the timing ECO 40, the margin pass 10 and the final database with its GDS 2. ``make top-signoff`` then took 44 minutes::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row ldm_top:electrical: remove the row
    OPEN  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 315.35 ps (at most 150), u_enh_merge.gen_skid[0].gen_entry[1].entry_value[46]$_DFF_P_/CLK; 11 of 7863 pins over
    OPEN  goals        1 of 2 items passed
    SIGNOFF FAIL ldm_top (not signed off): 27 passed; failed: electrical; open: clocks, goals

The electrical check fails only because its pending row no longer matches a miss, so the capacitance pin is closed and the row goes. Flat timing read insertion 5.111 ns (5.366 ns late) and skew with the derates 0.805 ns, as in run T19. The scan shift simulation passed on the final top netlist, every flop of the ten chains in listed order. The floorplan check failed on the top's utilization at 43.514% (913,592 um2 of cells), 7 um2 over run T19 from the two upsized registers, and the hold cells stay at 2.98% of the cell area.

Slow clock edges in the margin pass
-----------------------------------

The 11 sign-off pins lie on leaf nets that the router runs through the strip at up to 2.5 times their span. On T22's margin database the latest of them is fed as follows (OpenROAD on the pass's extraction)::

    clock_split_net29135   driver clock_split29144 sg13g2_buf_16 at x = 1,678 um, 4 registers at x = 1,075 to 1,214 um
                           wire Metal2 120 um, Metal3 650 um, Metal4 584 um, Metal5 171 um (1,525 um over a 614 um span)

The global router gives its clock layer range (Metal5 and TopMetal1) only to clock nets without register pins, so a leaf net routes on the signal layers whatever its type. A first try in the margin pass typed the slow leaf nets as clock nets for the reroute, and their guides again ran on Metal2 to Metal4, so it was dropped at global route.

The margin pass of commit 4d066f4 instead puts a ``sg13g2_buf_8`` at the centre of the registers of each leaf net with an edge over 0.2 ns at slow, the closure pass's own threshold. The net ahead of the new buffer then has no register pins and takes the clock layers. From T22's timing ECO database, in a build folder of its own, the pass found 12 such nets (8 ``hclk`` staging nets and 4 far-sink nets of the closure pass), routed 130 nets again with no violation left, and read on its own extraction:

.. list-table::
   :header-rows: 1

   * - figure at slow, margin pass's extraction
     - T22
     - commit 4d066f4
   * - register clock pins over 0.2 ns
     - 30
     - 6 (0.200 to 0.205 ns)
   * - worst register clock edge
     - 0.378 ns
     - 0.205 ns
   * - latest top sink (``u_enh_merge.gen_skid[0].gen_entry[1]``)
     - 5.111 ns
     - 5.146 ns
   * - setup, ``func``
     - +0.012 ns
     - +0.012 ns
   * - hold, ``func`` at slow and fast
     - +0.053 and +0.017 ns
     - +0.053 and +0.017 ns

The new buffer sharpens the edge but adds its own delay, and the latest top sink moved 35 ps later. The far-sink nets' registers are the top's latest sinks, so flat insertion and skew get worse by about the same amount. The same pass on T22's database gave the same margin database byte for byte in the build of run T23.

Run T23
-------

``make top-gds`` at commit 4d066f4 began at the margin pass (25 minutes with the new buffers), and ``make top-signoff`` at commit 13235d8, whose pending list no longer has the electrical row, took 47 minutes::

    PASS  electrical   19 of 19 items passed
    OPEN  clocks       15 of 16 items passed
            fail port_skew/func/slow_1p08V_125C/hclk: 0.70171 ns (at most 0.6), u_ahb_regs.gen_status_sync[0].u_acknowledge_sync.data_out$_DFF_PN0_/CLK at 2.954, mean 2.253; 1 of 3205 port registers over
    SIGNOFF OPEN ldm_top (not signed off): 28 passed; open: clocks, goals; not applicable: frozen, rebuilt, faults, record

Clock pin slew is met at typical (144.41 ps at ``u_ahb_regs.hrdata[6]``, 0 of 7,863 pins over 150 ps). One of the 12 nets fed the two registers of an ``hclk`` synchroniser whose output register is a port register, and the new buffer made it 0.107 ns later at slow while the sharper staging registers moved the mean 0.021 ns earlier, so it left its window:

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - T22
     - T23
   * - clock pin slew at typical
     - 315.35 ps, 11 pins over 150
     - 144.41 ps, none over
   * - ``hclk`` port registers at slow, worst from the mean
     - 0.573 ns (2.847 against 2.274)
     - 0.702 ns (2.954 against 2.253)
   * - capacitance and slew pins over
     - none (the pending row was stale)
     - none
   * - setup, hold at fast
     - +0.012, +0.017 ns
     - +0.012, +0.017 ns
   * - flat insertion at slow, late
     - 5.111 ns, 5.366 ns
     - 5.146 ns, 5.403 ns
   * - flat skew with the derates
     - 0.805 ns
     - 0.842 ns
   * - top utilization (floorplan check)
     - 43.51%
     - 43.53%

Setup and hold were met flat in both modes (``func`` +0.012 ns setup, +0.053 and +0.017 ns hold; ``shift`` +1.770 ns setup) and the latency model stayed within 54 ps of flat insertion. The scan shift simulation passed on T23's final netlist, and the hold cells are 2.98% of the cell area. The partition's sign-off was not run again; its figures are those of run P17.

A second try took the closure pass's halfway buffer out wherever the new buffer took over its whole net, to keep one buffer on the path. ``remove_buffers`` inside the incremental route stopped with ``GRT-0703`` (no segment at the pin position), also with the wires and guides of both nets of the removed buffer destroyed first, and it was not pursued in this run.

Decision
--------

The margin pass with the buffers at the registers stays, because it closes the clock edges at sign-off. The port register and the later merge sinks follow from the extra buffer delay on the far-sink nets. The next step is a margin pass that keeps the path's buffer count: either the halfway buffer is removed before the incremental route begins, or the new buffer is left out where a register of the net lies within 0.1 ns of its port window. Not checked in these runs: the partition (run P17's figures stand), ``make signoff`` in one piece, and the hand-off views.
