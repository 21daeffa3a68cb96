Drive buffers on the signal layers
==================================

Run T21 is ``make top-gds NUM_CORES=6 ROUTE_THREADS=14`` on commit 2c25da2, in the clone and build folder of run T20, so that it took every stage up to the ECO from run T20 by their hashes and began at the closure pass. Against run T20 only the closure pass changed: the net between a far group's buffer and the buffer beside the driver (now ``clock_drive_net``) is no longer in the router's clock view, so it routes on Metal2 to Metal5 like any signal net.

Result
------

The closure pass put in the same 113 far-sink buffers, 69 of them with a drive buffer, and routed 3,960 nets again. Its first incremental global route again ended with congestion (``GRT-0115``). Detailed routing converged to 0 violations, two antenna rounds put diodes on 50 and 10 nets, and a second open-net round rerouted two h-tree nets. The pass's own extraction then read::

    closure, func_slow: setup wns -9.878 hold wns -6.995
    closure, func_fast: setup wns 0.546 hold wns -4.787

The same count of routed wire as in run T20 gave 63 nets routed over twice their pin span plus 500 um, the longest a drive net of 1,890 um span at 10,117 um. The detours are largely those of run T20: the same drive (formerly feed) nets, the same ``hclk`` nets of the staging registers' clock gates and the same data nets, all between x = 1,077 and 2,999 um. Four of them were traced. Each leaves the strip, runs north along the channel between ``u_channel0`` and ``u_channel1`` to the die's north edge, west along the 20 um margin above ``u_channel0`` and down its west side, and so goes round the whole partition::

    BOX net23900 x 19..1728 y 22..2321
    BOX clock_drive_net29163 x 18..1758 y 2..2320

So the layers of the feed nets were not the cause in run T20. The strip between about x = 1,250 and 1,750 um has no horizontal room left once the closure pass has placed its buffers there, and the global router sends the nets that do not fit round ``u_channel0``, the only other way from one side to the other. The TopMetal1 wire fell from 46,024 um (T20) to 17,937 um, against 7,140 um in the ECO's database.

The timing ECO was stopped at its start.

Closure pass with and without drive buffers
-------------------------------------------

To separate the drive buffers from the rest of the pass, the closure pass of commit 2eb1425 (a single buffer halfway to a far group, as in runs T18 and T19) and that of commit 2c25da2 were both run from the same ECO database up to the end of their first incremental global route, and the routing guides of every net whose pins all lie in the strip were read.

.. list-table::
   :header-rows: 1

   * - closure pass
     - nets routed again
     - strip nets
     - strip nets with guides above y = 500 um
   * - commit 2eb1425, one buffer halfway to a far group
     - 3,400
     - 49,799
     - 0
   * - commit 2c25da2, a buffer at the group and a drive buffer beside the driver
     - 3,960
     - 49,866
     - 35 (11 drive nets, 13 ``hclk`` clock nets, 11 data nets), all up to the north edge at y = 2,311 to 2,322 um

Both routes ended with ``GRT-0115``, but only the drive buffers send nets out of the strip. The 3,400 nets of the first row equal run T18's count, so that pass reproduces the closure pass of runs T18 and T19. A drive buffer stands 20 um from its driver. The drive nets traced in the routed database of T21 start between x = 1,082 and 1,410 um, among the leaf buffers of the staging registers' clock gates, whose own nets left the strip too. The drive buffers and their long nets go into the part of the strip that the closure pass of run T19 had only just fitted.

Decision
--------

The closure pass goes back to that of release 1.0 (commit 2eb1425): one buffer halfway to each far group, whose leaf wire may still be detoured, as in run T19. Neither a feed net on the clock layers (T20) nor a drive buffer beside the driver (T21) can go in until the strip by the staging registers has room for it, so the slow clock pins, the flat insertion and the skew stay open with run T19's figures. ``flow/ldm_top/setup.tcl`` still names ``clock_feed_net`` in the router's clock view, which matches no net; it is left as it is because any change there rebuilds every top stage.

The margin pass after the timing ECO stays in the flow. It has not yet run on this design, since neither T20 nor T21 reached it. Not checked in this run: the timing ECO, the margin pass, the final database, sign-off and the project's own checks.
