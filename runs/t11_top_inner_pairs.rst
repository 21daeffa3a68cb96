Top through make with the inner pairs
=====================================

Run T11 built the top with ``make top-gds NUM_CORES=6`` (eight threads for detailed routing) from the RTL of commit 5e4903b and the scripts of commit 7d15001 on partition P12, with the reorder pairs 900 um apart about the centre and the macro grid's Metal5 straps at a 40 um pitch (run T9). The strip is 332.64 um high, sized for 43%, and the die 6,916.32 x 2,322.02 um.

Clock tree
----------

The tree stage built a root segment of 13 buffers and placed the partition pins at 2.601 to 2.605 ns at slow on its estimate, 0.35 ns ahead of their target of 2.952 ns, which allows for the delay that routing added to the h-tree in run T3 (``HTREE_ROUTED_LAG_NS``). It padded the top's early branches with 1,369 buffers in five passes. On placement parasitics and the latency model of partition P12:

.. list-table::
   :header-rows: 1

   * - corner
     - partition sinks (model)
     - top's core_clk sinks
     - 256x32 clock pins
     - spread
     - skew with derates
     - latest derated arrival
   * - slow
     - 4.151 to 4.351 ns
     - 4.306 to 4.538 ns
     - 4.403 to 4.507 ns
     - 0.387 ns
     - 0.654 ns
     - 4.765 ns
   * - fast
     - 1.790 to 1.886 ns
     - 1.887 to 2.117 ns
     - 1.922 to 1.974 ns
     - 0.327 ns
     - 0.451 ns
     - 2.223 ns

Setup was +0.141 ns at slow and hold +0.014 ns at fast after the stage's repair, with 88 delay cells at the reorder macros' data pins.

Routing
-------

The first global route overflowed by 508 and the router's iterations left none. After one round of repair on global-route parasitics, setup read +1.311 ns at slow and hold +0.019 ns at fast.

Detailed routing on eight threads took about two hours. The first iteration left 16,873 violations, the fourth 537, and the last two Metal2 shorts took until the 32nd, after which the router reported none. The first antenna round then put diodes on 94 nets.

The second antenna round put diodes on 8 more nets, and detailed routing again ended at 0 violations. The stage's extraction found no open and no unrouted net, and on sign-off's extraction rules it read:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - slow
     - -1.099 ns
     - -14.397 ns
     - +0.096 ns
     - 0
   * - fast
     - +3.537 ns
     - 0
     - -0.125 ns
     - -4.104 ns

The worst setup paths run from the entry count of channel 3's core skid buffer to the merged core LLR register (-1.10 ns), and from the reorder's input tag to its slot state (-0.73 ns). With the pairs about the centre, the core LLR window lies west of the west pair, so the core merge sits near x = 2,100 um and channel 3's skid buffer reaches it across about 4 mm of strip. The worst hold paths run from ``u_channel2``'s enhanced LLR pins into its skid buffer's entries (-0.12 ns at fast). The ECO stage started on the same extraction. The partitions' mean insertion at slow read 4.640 ns against the 4.6 ns target, within half a root buffer (0.183 ns), so the root segment stayed as built, and no branch of the top's tree needed padding. Its repair took setup from -1.099 to +0.167 ns at slow by resizing 18 cells, on estimates for the changed wires, and hold to its 0.1 ns margin with 754 buffers, and 3,602 nets were routed again.

ECO
---

The ECO ran again in the next session from the routing stage's database (``make top-gds NUM_CORES=6``, same scripts). Its detailed route ended at 0 violations after stubborn Metal5 shorts (29 for nine iterations), and two antenna rounds put diodes on 45 and 2 nets. The stage's own extraction, in a session of its own, then found four h-tree and spine nets open that the ECO had not changed, the fault of runs T5 and T6::

    open nets, round 1: 4 htree_branch2 htree_run0_1 htree_top_bin5 htree_top_bin6
    open nets, round 2: 0

They were routed again in one round, and sign-off's routing, LVS and parasitics checks pass on the result. On the ECO's extraction:

.. code-block:: text

    eco, func_slow: setup wns -0.300 hold wns 0.123
    eco, func_fast: setup wns 3.451 hold wns -0.000
    eco, shift_slow: setup wns 1.862 hold wns 0.123
    eco, shift_fast: setup wns 2.438 hold wns -0.000

The setup repair of +0.167 ns did not hold once the changed wires were routed. The worst path still runs from channel 3's core skid buffer to ``u_core_merge.merged_data``, through three long buffered wires. Eight pins broke the slew limit, the worst at 4.34 ns on ``enh_beat_data[118]`` from ``u_channel2``, whose reroute wandered over about 1 mm of the strip (0.63 pF) around the crowded escape of the partition's LLR pins.

Sign-off
--------

``make top-signoff`` (``signoff run signoff/ldm_top.toml -j 8 --record``, feed points from the final grid) took 53 minutes::

    SIGNOFF FAIL ldm_top (not signed off): 18 passed; failed: equiv, rtl, structure, routing, antenna, drc, lvs, parasitics; open: slack, clocks, electrical, goals

Equivalence, RTL against netlist, routing, antennas, DRC, LVS and parasitics fail only because their pending rows match nothing any more. The checks themselves pass, which closes the cut clock nets of runs T5 and T6 and the scan input order of ``u_channel0``. What is left:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - structure
     - 8 nets with drivers that can fight, ``scan_out[0]`` to ``scan_out[7]``
     - the scan stitch moved each port to the top's segment and left the partition's net with the port's name, so the written netlist has two drivers on it
   * - slack
     - setup -0.300 ns at slow (5 endpoints), hold -0.0002 ns at fast (1 endpoint)
     - the core merge path and the ECO's reroute, as above
   * - electrical
     - 8 slew pins (4.336 ns against 2.507) and 3 capacitance pins (356 fF against 300) at slow
     - the wandering reroute and two long repair nets
   * - clocks
     - ``hclk`` port registers 0.707 ns from the mean (at most 0.6), clock pin slew 404 ps at typical (at most 150), 46 pins
     - four gated staging words spread over 1.1 mm got a third level in the tree, and some leaf nets of the ``hclk`` and merge trees span up to 1.8 mm
   * - goals
     - die 16,059,835 um2 against 15,610,000
     - the strip sized for 43%

Flow against sign-off
---------------------

The ECO stage's timing reads the same database with the extraction rules, cut resistances, capacitance scaling, Liberty corners, derates and mode settings that sign-off uses. On the final database of this run:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flow setup
     - sign-off setup
     - flow hold
     - sign-off hold
   * - func, slow
     - -0.300
     - -0.300
     - +0.123
     - +0.123
   * - func, fast
     - +3.451
     - +3.499
     - -0.000
     - -0.000
   * - shift, slow
     - +1.862
     - +1.864
     - +0.123
     - +0.123
   * - shift, fast
     - +2.438
     - +2.439
     - -0.000
     - -0.000

Every figure agrees within 50 ps. The largest gap, 48 ps on a setup slack of 3.5 ns at fast, was not traced. The flow times no typical corner, and sign-off's there are setup +2.768 ns and hold +0.052 ns in ``func``.

Flat timing
-----------

``make flat-timing`` on the sign-off outputs of this run and of partition P12 read, at slow:

.. list-table::
   :header-rows: 1

   * - sinks
     - min
     - mean
     - max
   * - ``u_channel0``, ``u_channel1``
     - 4.720
     - 4.817
     - 4.918
   * - ``u_channel2``, ``u_channel3``
     - 4.551
     - 4.648 to 4.675
     - 4.774
   * - the top's own sinks
     - 5.038
     - 5.251
     - 5.563
   * - all sinks
     - 4.551
     - 4.865
     - 5.563

Insertion reached 5.563 ns against 5.1, the spread 1.012 ns and the skew with the derates 1.342 ns against 0.7. The latency model lies within 20 ps of flat insertion at every instance and corner. Against the tree stage's estimate, the partition pins came 0.38 to 0.55 ns later (the configuration allows 0.37 ns) and the top's own sinks 0.83 ns later (it allows 0.21 ns), so the top ends up half a nanosecond behind the partitions. Flat hold also missed by 0.098 ns in ``func`` and 0.107 ns in ``shift`` at fast.
