Fabric clock tree at the tree stage
===================================

Run T16 is the top (``make top-gds NUM_CORES=6 ROUTE_THREADS=14``, scripts of commit bf3a8c5) on the placed database of run T15 and partition P12's final views. It moves the fabric clock work of the closure stage into the tree stage, where the new cells are placed and routed with everything else.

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

The latest fabric sink (2.89 ns) sits behind one far-sink buffer, placed among its registers 1.7 mm from the leaf that drives it, so the long wire stays ahead of the buffer. The padding follows that sink, which costs about a thousand buffers. Moving such registers onto a nearer leaf of the same tree would save most of them, and was not done.
