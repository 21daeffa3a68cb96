Placed levels
=============

Runs P3 and T2 placed both levels at four distance units on the designed floorplans, with scan flops, clock gates, 5% OCV and the setup uncertainty in, and ideal clocks. They are the trial netlist's results.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ldm_channel`` (P3)
     - ``ldm_top`` (T2)
   * - logic cells at synthesis (buffers and ties aside)
     - 40,352
     - 20,728
   * - plan estimate
     - 17,000
     - 11,000
   * - flops (all ``sg13g2_sdfrbp_1`` after the swap)
     - 3,591
     - 7,613
   * - die (um)
     - 1,689.12 x 2,044.98
     - 6,916.32 x 2,333.36
   * - utilization as the plan defines it
     - 45.9% (target 52% when finished)
     - 49.4% of the south strip (target 54% when finished)
   * - setup WNS, slow corner (ns)
     - +0.05
     - +0.427
   * - setup TNS (ns)
     - 0
     - 0
   * - hold before the tree, not repaired (ns)
     - -0.39
     - -0.494
   * - ``signoff run --early``
     - PARTIAL, lock, sdc, constrained and exceptions pass
     - PARTIAL, lock, sdc, constrained and exceptions pass
   * - ``scripts/check_floorplan.tcl``
     - pass
     - pass

The partition's worst path runs from a distance unit's output register (``u_engine.g_lane[2].u_unit.distance_d``) into the enhanced demapper's running minima (``u_enh_demapper.u_minima.minimum_d``), at +0.05 ns. Placement repair found 87 violating endpoints and cleared them. The cell buffer's read path (``A_CLK`` to ``A_DOUT`` into ``u_cell_buffer.read_data``) has +0.76 ns, with two repeaters between the macro pins and the read registers.

The top's own logic meets with +0.427 ns. Its paths into the partitions use views with a clock tree built only for the view session (see the record of run T1), so those slacks are estimates until the routed partition writes its views.

Not done in these runs: clock trees, hold repair and the delay cells at the SRAM data pins, scan stitching, routing and the whole sign-off. The partition's channels between its macros still hold logic.
