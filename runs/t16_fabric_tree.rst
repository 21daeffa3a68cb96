Fabric clock tree at the tree stage
===================================

Run T16 is the top (``make top-gds NUM_CORES=6 ROUTE_THREADS=14``, scripts of commit bf3a8c5) on the placed database of run T15 and partition P12's final views. It moved the fabric clock work of the closure stage into the tree stage, so that the new cells would be placed and routed with everything else. Its detailed routing did not converge in time, and the change was taken back in part.

Cause
-----

Run T11 failed sign-off's port skew on ``hclk`` (the latest port register 0.707 ns after the mean, against 0.6) and its clock slew (46 pins up to 404 ps at typical, against 150). The staging registers of one word share one clock gate in the RTL, and the 24 registers of a word are placed over up to a millimetre of the strip. The tree builder gave such a gate a tree of its own, up to one level deeper than the rest, and clustered far-apart sinks on one leaf (a leaf net of ``hclk`` reached four registers over 1.9 mm). Run T14 answered both on the routed database with 289 padding buffers and 103 split buffers, and its detailed routing did not converge.

Fix
---

The tree stage now copies every fabric clock gate that drives more than eight registers, one copy for each group of at most eight within 150 um, placed among its registers. The copies share the gate's enable and test enable. A leaf net of either clock whose sinks spread over more than 500 um gets a buffer for each group of sinks away from its driver. After the top's own padding, the earlier fabric branches are padded to within 0.35 ns of the latest fabric sink. The closure stage pads the fabric branches only where the extraction still shows the latest sink more than 0.5 ns after the mean.

.. code-block:: text

    fabric clock gate copies: 641
    leaf nets over 500 um: 18, 25 buffers at their far sinks
    hclk sinks 1.810 2.138 2.920 ns at slow, 1037 padding buffers to 2.570 ns, then 2.401 2.504 2.892 ns
    [INFO RSZ-0032] Inserted 232 hold buffers.

``signoff run --only equiv`` on the tree-stage database (a copy of ``signoff/ldm_top.toml`` whose ``odb`` named that database) passed all six items, with every register's clock proved equal to the synthesized netlist's, so the gate copies keep the function.

Before and after, on the tree stage's estimate at slow:

.. list-table::
   :header-rows: 1

   * - figure
     - T15
     - T16
   * - ``hclk`` sinks, min / mean / max
     - 1.781 / 2.024 / 2.668 ns
     - 2.429 / 2.518 / 2.891 ns
   * - latest ``hclk`` sink after the mean
     - 0.644 ns
     - 0.373 ns
   * - ``core_clk`` spread, derated skew
     - 0.572, 0.863 ns
     - 0.544, 0.836 ns
   * - padding buffers of the top's ``core_clk`` branch
     - 1,359
     - 1,466
   * - hold buffers at the tree stage
     - 733
     - 232
   * - setup, hold at the end of the stage
     - +0.136, -0.028 ns
     - +0.091, +0.012 ns

The latest fabric sink (2.89 ns) sits behind one far-sink buffer, placed among its registers 1.7 mm from the leaf that drives it, so the long wire stays ahead of the buffer, and the padding followed that sink with about a thousand buffers.

Routing
-------

The global route ended without overflow (440 before its own iterations), with setup +1.180 ns and hold +0.021 ns at slow on its estimate. Detailed routing on 14 threads converged much more slowly than run T11's:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 3
     - 6
     - 10
     - 13
   * - T11, violations
     - 49,398
     - 16,873
     - 1,828
     - 238
     - 13
     - 3
   * - T16, violations
     - 57,267
     - 22,123
     - 3,891
     - 634
     - 110
     - 75

Most of the violations were Metal2 shorts and spacing. The new cells sit among the staging registers at the south edge of the strip, which were already the most crowded part of the top. Standard-cell area counted in 40 um bins of the tree-stage databases puts 282 bins over 75% in T16 against 169 in T11, and the fullest bins (x 800 to 2,000 um, y 120 um) at 1.03 to 1.10 against 0.92 to 0.99 (cells counted in the bin of their origin, so a full bin can pass 1.0). The 641 gate copies alone are 19,800 um2 (``sg13g2_slgcp_1`` is 30.8 um2, against 23.6 um2 for the ``sg13g2_buf_8`` of the tree builder), and the 1,037 fabric padding buffers another 9,400 um2. The run was stopped after iteration 13 at 75 violations and 2 h 22 min of detailed routing, so it has no routed figures.

Next step
---------

The gate copies and the far-sink buffers were taken out of the tree stage again. A second version moved each far group of sinks onto the nearest leaf of the same clock and gate and kept a buffer only where none was near, but it moved ungated fabric registers onto early leaves and the fabric padding then took 2,076 buffers, so it was dropped before routing. The tree stage now only pads the earlier fabric branches, to 0.45 ns short of the latest leaf. On the stage's estimate that takes 207 buffers, mostly ahead of the clock gates, and gives ``hclk`` sinks of 2.078 / 2.204 / 2.638 ns (the latest 0.434 ns after the mean), with the ``core_clk`` tree unchanged from run T15 and 491 hold buffers. The clock edges of the long leaf nets are left to the closure stage, which buffers only the nets whose edges the extraction shows over 0.2 ns at slow.

The closure stage's buffer for a far group of sinks now goes halfway along the wire when the group lies more than 300 um from the driver. On run T11's ECO database, with placement estimates for every net in a scratch session that stopped after this step, 39 clock pins had edges over 0.2 ns at slow. With the buffers at the centre of each group, 12 stayed over and the latest of those sinks came 0.343 ns later. With the buffers halfway, 8 stayed over and the latest came 0.159 ns later.
