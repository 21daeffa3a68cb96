Insertion pass
==============

Runs T26 and T27 are a new scripted stage of the top, the insertion pass (``flow/ldm_top/insertion.tcl``, ``make top-insertion``), built from the margin database of run T25 in the second clone of that run. Runs P19 and T28 are one ``make signoff`` of the whole design with it, from a clean clone.

Cause
-----

In run T25 flat insertion was 5.091 ns at slow (5.346 ns with the late derate) and every partition's latest sink was over 5.1 ns with the derate as well, so the whole tree was late, not only the top's late sinks. The clock arrivals on the flow's own extraction show where the time went:

.. list-table::
   :header-rows: 1

   * - point (slow, without derates)
     - routing stage
     - ECO
     - closure pass
     - margin pass
   * - ``u_channel0`` and ``u_channel1`` clock pins
     - 3.017, 3.017 ns
     - 3.114, 3.132 ns
     - 3.130, 3.142 ns
     - 3.152, 3.158 ns
   * - ``u_channel2`` and ``u_channel3`` clock pins
     - 2.838, 2.829 ns
     - 2.978, 2.949 ns
     - 3.161, 3.195 ns
     - 3.158, 3.189 ns

The tree stage aims the partition pins at 2.952 ns (4.6 ns mean insertion less the latency model's 1.648 ns mean). After routing, the western half of the H-tree is 0.18 ns slower than the eastern half, mostly on the wire from ``htree_run0_1`` to ``htree_run0_2`` (0.121 ns against 0.029 ns on the eastern side). The closure pass then pads the two early pins up to the late pair, and the partitions' mean sink ends at 4.812 ns. The top's own sinks are padded to that mean, and a few of them came out late after routing (the skid registers of ``u_enh_merge`` under ``u_channel0`` at 5.091 ns). The shared root segment holds eight ``sg13g2_buf_4`` (1.120 ns at slow).

Fix
---

The insertion pass runs after the margin pass, on its extraction, and routes what it changes as the margin pass does:

- A top branch whose sinks are all earlier than the partitions' earliest sink (pin plus the model's minimum) gets one padding buffer ahead of its highest such node.
- A top sink more than 0.05 ns after the partitions' latest sink loses the padding buffer nearest to it, if no sink below that buffer then falls before the partitions' earliest sink. A buffer above more than 64 sinks stays.
- Root buffers come out from the split end until the latest sink, with the late derate, is 0.1 ns inside 5.1 ns, and the partitions' mean stays within 0.15 ns of 4.6 ns. A root buffer moves every sink alike, so it leaves the skew as it is.

A first version without the 64-sink bound took out a padding buffer of a whole spine bin (1,137 sinks), and setup in ``func`` fell to -0.086 ns at ``u_core_merge.merged_data[7]``, whose clock comes from that bin. It was not routed to the end.

Run T26
-------

Commit 6cc3daf, without the padding of early branches::

    insertion: partition sinks 4.702 4.812 4.935 ns, top sinks 4.653 5.091 ns at slow
    insertion: 3 padding buffers out, top's latest sink 4.980 ns at slow
    insertion: 2 root buffers out, latest sink 4.732 ns (4.968 ns late), partitions' mean 4.564 ns at slow
    insertion, func_slow: setup wns 0.012 hold wns 0.053
    insertion, func_fast: setup wns 3.805 hold wns 0.003

``make flat-timing`` met insertion (4.985 ns with the late derate) and failed skew by 2 ps::

    FAIL skew with OCV at slow: 0.702 ns over 0.7 ns

The earliest sinks were the reorder's table registers at 4.404 ns, 0.07 ns ahead of the partitions' earliest sink. That led to the padding of early branches.

The top's sign-off of run T26 did not run to the end. Its LVS reported ``error inside/ldm_channel: nothing shows that this macro is clean``, because ``make handoff`` had streamed the partition's GDS again in this clone, since its rule went by file dates, and a new stream is a new file to the partition's sign-off. The DRC then read the partitions flat and was stopped after an hour. Since commit 8737a2f the partition's GDS is streamed on a content hash of its database and stream rules.

Run T27
-------

Commit 484a01f::

    insertion: 17 padding buffers added ahead of 95 early sinks
    insertion: 71 nets to route again
    insertion, func_slow: setup wns 0.019 hold wns 0.050
    insertion, func_fast: setup wns 3.805 hold wns 0.003

``signoff run --only parasitics,slack,clocks`` passed (setup +0.019 ns, hold +0.003 ns at fast, ``core_clk`` port registers 0.167 ns from the mean, clock pin slew 147.27 ps). ``make flat-timing`` on its netlist and parasitics met every check::

    flat timing: every check met

.. list-table::
   :header-rows: 1

   * - flat, slow
     - T25
     - T26
     - T27
   * - earliest sink
     - 4.653 ns
     - 4.404 ns
     - 4.445 ns
   * - latest sink
     - 5.091 ns
     - 4.747 ns
     - 4.748 ns
   * - latest sink with the late derate (at most 5.1 ns)
     - 5.346 ns
     - 4.985 ns
     - 4.986 ns
   * - partitions' mean sinks
     - 4.819 to 4.886 ns
     - 4.570 to 4.637 ns
     - 4.570 to 4.637 ns
   * - spread
     - 0.438 ns
     - 0.343 ns
     - 0.303 ns
   * - skew with the derates (at most 0.7 ns)
     - 0.785 ns
     - 0.702 ns
     - 0.663 ns
   * - setup, ``func`` (flow)
     - +0.013 ns
     - +0.012 ns
     - +0.019 ns
   * - cells added or removed
     -
     - 5 removed
     - 17 added, 5 removed

The floorplan check still fails on the top's utilization, 43.519% (913,690 um2 of cells) against its ceiling of 43.5%.

Runs P19 and T28
----------------

``make signoff NUM_CORES=6 ROUTE_THREADS=14`` in a fresh clone with an empty build folder and the locked limits beside it, from 02:30 to 07:22 by the machine's clock (4 h 52 min, beside runs T26 and T27). The clone began at commit 6cc3daf, and commit 484a01f, whose only change is the padding of early branches in ``flow/ldm_top/insertion.tcl``, was pulled into it during the top's routing, before the insertion pass began. Every stage up to the margin pass gave the figures of runs P18, T24 and T25, and the insertion pass those of run T27::

    SIGNOFF PASS ldm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN ldm_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
    flat timing: every check met
    signoff step final-checks         FAIL
    make signoff failed: final-checks

Every other step passed: the partition's and the top's sign-off runs, the feed points, the four-state reset, both scan shifts, flat timing, hold area and every bad input. The top's sign-off read setup +0.019 ns, hold +0.003 ns at fast, clock pin slew 147.27 ps at typical, ``hclk`` port registers 0.532 ns and ``core_clk`` port registers 0.167 ns from their means. The floorplan check failed on the top's utilization alone (43.52%).
