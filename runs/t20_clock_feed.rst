Clock feed buffers and the margin pass
======================================

Runs P17 and T20 are a ``make signoff NUM_CORES=6 ROUTE_THREADS=14`` in a fresh clone of commit 68e766c with an empty build folder, on a new machine. Against release 1.0 (runs P16 and T19) the commit changes only the top's closure pass, the router's view of the clock nets and a new margin pass after the timing ECO. The first working session ended in the closure pass's reroute, and the next one ran ``make signoff`` again in the same clone, which took the finished stages from their hashes. The closure pass then routed badly, and the build was stopped in the timing ECO.

Causes
------

Run T19's slowest clock pin, which also set its flat insertion (5.110 ns) and most of its skew with the derates (0.805 ns), sat on a leaf net that ran from a far-sink buffer of the closure pass, 600 um from its registers, over 1,528 um of Metal3 and Metal4. Of the 4,535 clock nets with two or more pins, 28 were routed more than twice their pin span plus 50 um.

The global router gives the clock layer range of ``set_routing_layers -clock`` only to a net whose signal type is clock and which has no register clock pin (``GlobalRouter::getNetLayerRange`` and ``isNonLeafClock`` in OpenROAD). A leaf net therefore always routes on the signal layers, whatever type the flow gives it. Putting the far-sink nets into the router's clock view, as proposed after run T19, would not have changed their layers.

The capacitance pin of run T19 (``gen_bridge[1].u_bridge.word_select[20]``, 300.8 fF against 300 at sign-off) carried 266 fF on the closure pass's extraction and grew in the timing ECO's reroute, after that stage's electrical repair.

Fixes
-----

The closure pass still groups the sinks of each slow clock net within 150 um and gives every group but the nearest its own ``sg13g2_buf_8`` at the group's centre. A group more than 300 um from the net's driver now also gets a feed buffer (``sg13g2_buf_16``) 20 um from the driver, towards the group. The net between the two buffers (``clock_feed_net``) drives no register, so it takes Metal5 and TopMetal1, and the leaf net behind the second buffer stays within its group. The router's view of the clock nets now gives the feed nets the clock type. The halfway buffer of the earlier closure pass is gone.

A margin pass (``flow/ldm_top/margin.tcl``, ``make top-margin``) now runs between the timing ECO and the final database. On the timing ECO's own extraction it lists the 1,000 worst slew and capacitance pins to four digits, repairs every pin within 3% of its limit as the closure pass and the timing ECO repair their misses, and routes the changed nets again. It runs in a session of its own, because extraction drops the router's patches from the database in memory. With no pin near a limit it writes the timing ECO's database unchanged.

Checks made before the build
----------------------------

- The router's choice of layers was tried on the flow's ``gcd`` example for this kit, routed through global routing. In one session a split buffer and a feed buffer went onto a leaf clock net between ``global_route -start_incremental`` and ``-end_incremental``, with the project's view of the clock nets. The feed net came out of the incremental global route with the clock type and its guides on Metal5 and TopMetal1 (4 and 1, the rest via stacks at the pins), and the leaf net behind the split buffer on Metal1 to Metal3.
- The report parser, now ``extracted_misses`` in ``flow/ldm_top/route_procs.tcl``, was run by hand on a report line without its capacitance and slack and stopped with ``unparsed check line``. On a pin at 292 of 300 fF in a report written by OpenSTA it returned the pin with a 3% margin and nothing without one.
- CI (``.ci/run`` in a clean clone, empty ``HOME``) passed on commit 68e766c in 19 min 43 s, beside the partition's build.

Partition P17
-------------

The partition's latency model equals run P16's to the picosecond (1.550 / 1.648 / 1.746 ns at slow, 0.650 / 0.695 / 0.743 ns at fast), and its sign-off, run by ``make signoff`` beside the top's build, gave the figures of run P16::

    SIGNOFF PASS ldm_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... die_area_um2=3.3137e+06 ... setup_slack_ns=0.29202 hold_slack_ns=0.032217 ...

Its RTL check (``rtl``) passed as in run P16, but left 64 of 12,124 compare points resting on 20,000 random cycles rather than a proof, against 6 in run P16::

    note: not a full proof: 64 of 12124 compare points rest on 20000 random cycles (u_cancel.enh_cell_i[0], u_cancel.enh_cell_i[10], u_cancel.enh_cell_i[11] and 61 more)

On this machine the partition took 1 h 45 min from synthesis to its views, against 50 minutes for run P16. CI ran beside it for its first 20 minutes.

Top T20
-------

The top's stages up to routing gave the figures of runs T17 to T19: tree stage setup +0.136 ns and hold -0.028 ns at slow, ``hclk`` sinks 2.076 / 2.206 / 2.645 ns after padding, and after detailed routing no open net and::

    routed, corner slow: setup wns -1.083 tns -16.275 hold wns 0.097 tns 0.000
    routed, corner fast: setup wns 3.882 tns 0.000 hold wns -0.052 tns -0.053

The routing stage took 1 h 51 min on 14 threads, against 51 minutes for run T19, with the partition's sign-off beside it at the lowest priority (``renice 19``) for its first 75 minutes.

The ECO gave run T19's figures on its own extraction (``func_slow`` setup -0.225 ns, hold +0.174 ns; three h-tree nets open after the first reroute and none after the second) and took about 1 h 30 min.

Closure pass
------------

The closure pass found the 57 slow clock nets of run T18 and put in the same 113 far-sink buffers, 69 of them with a feed buffer::

    closure: 57 clock nets with edges over 0.2 ns at slow, 113 buffers at their far sinks, 69 of them with a feed buffer
    closure: 393 padding buffers in, top sinks 4.641 4.755 4.970 ns at slow, partitions' mean sink 4.779 ns
    closure: 3960 nets to route again

The first incremental global route already ended with congestion (``GRT-0115``). Detailed routing stopped at 6 violations after its iterations, two antenna rounds put diodes on 53 and 6 nets, and a second open-net round rerouted two h-tree nets. The extraction then found no open or unrouted net, but::

    closure, func_slow: setup wns -9.083 hold wns -7.291
    closure, func_fast: setup wns 0.994 hold wns -4.995

against +0.014 ns of setup and +0.012 ns of hold at slow, and -0.046 ns of hold at fast, at the same point of run T18. The worst setup path crosses three nets of over 1.1 pF each, whose drivers see 3 ns of delay, and the latest ``hclk`` sink came at 9.038 ns. The session's own count of routed wire per net (the wire decoder of OpenDB on ``closure.odb`` and on the ECO's ``eco.odb``) gave:

.. list-table::
   :header-rows: 1

   * - database
     - nets routed over twice their pin span plus 500 um
     - longest such net
     - TopMetal1 wire
   * - ECO (as run T19)
     - 23, all under 2.1 mm
     - 2,087 um for a 585 um span
     - 7,140 um
   * - closure pass of T20
     - 59, 27 of them 7 to 10 mm long
     - 10,341 um for a 1,890 um span (a feed net)
     - 46,024 um

All 27 nets over 7 mm lie between x = 1,096 and 2,999 um, in the strip below the channel between ``u_channel0`` and ``u_channel1``: 8 feed nets, 16 ``hclk`` nets of the staging registers' clock gates and 3 data nets. The antenna round's global route put 1,386 of its 1,558 units of overflow between x = 1,250 and 1,750 um. The first reading was that the feed nets, held to Metal5 and TopMetal1, found no Metal5 left along the strip there, and that the router took them and the nets around them north along the channel between the partitions. Run T21 showed otherwise: with the same nets on the signal layers the same detours came back, each running round the whole of ``u_channel0``, and the buffers beside the drivers were the cause (`drive buffers on the signal layers <t21_drive_buffers.rst>`_). The 69 feed nets carry 45,697 um of Metal5 and 38,884 um more TopMetal1 than the ECO's database holds in all.

The timing ECO began on this database (14 top sinks over 5.018 ns, 8,137 nets to route again) and was stopped. The margin pass, sign-off and the project's own checks did not run on T20.

Fix
---

Commit 2c25da2 kept the net between a far group's buffer and the buffer beside the driver on the signal layers, and run T21 built it. It failed in the same way, so commit 2e01652 restores the closure pass of release 1.0. The router's view in ``flow/ldm_top/setup.tcl`` still names ``clock_feed_net``, which now matches no net; it is left as it is because a change there rebuilds every top stage.
