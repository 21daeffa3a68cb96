Release 1.0 build
=================

Runs P16 and T19 are one ``make signoff NUM_CORES=6 ROUTE_THREADS=14`` in a fresh clone of commit 2eb1425 with an empty build folder, followed by ``make handoff`` in the same clone. Nothing was changed in the clone and no stage was run by hand. The build took 4 hours 13 minutes (20:30 to 00:43 by the clock of the machine) from synthesis to the summary of the last own check.

Partition P16
-------------

The partition reached its Liberty views in 50 minutes. Every figure equals runs P12, P14 and P15: latency model 1.550 / 1.648 / 1.746 ns at slow and 0.650 / 0.695 / 0.743 ns at fast, and the sign-off run beside the top's build gave::

    SIGNOFF PASS ldm_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... die_area_um2=3.3137e+06 ... cell_area_um2=6.7857e+05 ... setup_slack_ns=0.29202 hold_slack_ns=0.032217 ...

As in run P15, 6 of 12,124 compare points between the RTL and the synthesized netlist rest on 20,000 random cycles, and the comparison holds ``scan_en`` at 0.

Top T19
-------

Each stage of the top gave run T18's figures to the picosecond:

.. code-block:: text

    routed, corner slow: setup wns -1.083 tns -16.275 hold wns 0.097 tns 0.000
    eco, func_slow: setup wns -0.225 hold wns 0.174
    closure, func_fast: setup wns 3.789 hold wns -0.046
    timing_eco, func_slow: setup wns 0.011 hold wns 0.053
    timing_eco, func_fast: setup wns 3.795 hold wns 0.017

From the files' times, the routing stage took 51 minutes on 14 threads, the ECO 35, the closure pass 34, the timing ECO 24 and the final database with its GDS 2. The partition's sign-off ran beside the top's first stages.

Sign-off and the project's own checks
-------------------------------------

``make signoff`` then ran the top's sign-off and every own check one after another and ended with its summary::

    SIGNOFF OPEN ldm_top (not signed off): 26 passed; open: clocks, electrical, goals; not applicable: lock, frozen, rebuilt, faults, record
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst gen_bridge[1].u_bridge.word_select[20]$_DFFE_PN0P_/Q 300.8 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 315.34 ps (at most 150), u_enh_merge.gen_skid[0].gen_entry[1].entry_value[46]$_DFF_P_/CLK; 11 of 7863 pins over
    fail die_area_um2: 1.606e+07 (at most 1.561e+07)
    figures: ... setup_slack_ns=0.011212 hold_slack_ns=0.017124 ...

    signoff step channel-signoff      pass
    signoff step top-signoff          pass
    signoff step top-sources-check    pass
    signoff step reset-x              pass
    signoff step channel-scan-shift   pass
    signoff step top-scan-shift       pass
    signoff step flat-timing          FAIL
    signoff step hold-area            pass
    signoff step final-checks         FAIL
    signoff step reset-x-cases        pass
    signoff step scan-shift-cases     pass
    signoff step own-checks-cases     pass
    signoff step channel-check-cases  pass
    make signoff failed: flat-timing final-checks

The top's verdict is OPEN, since each failing check has its row in ``signoff/pending``; run T18 read FAIL only because of a stale row. The top-signoff step passes for the same reason. Flat timing failed on insertion (5.110 ns, 5.365 ns late) and on skew with the derates (0.805 ns), and the floorplan check on the top's utilization (43.5% against 37% to 43.5%, 43.51% unrounded), both as in run T18, and ``build/own_checks/clock_table.txt`` equals run T18's line for line. The figures that ``--record`` wrote to ``runs/signoff.csv`` equal the committed ones, the top's final database and netlist equal run T18's byte for byte (the GDS differs only in its header's date), and the layout picture drawn from the GDS equals the committed one byte for byte.

The clone had no locked limits beside it, so the lock check of both sign-off runs was not applicable. Both configurations pass it in the repository (``signoff run signoff/NAME.toml --only lock``).

Hand-off
--------

``make handoff`` in the same clone took one minute, most of it the top's three Liberty views, and wrote 27 views to ``build/handoff`` (200 MB for the partition, 298 MB for the top), with a ``README.txt`` that names commit 2eb1425 without changes to tracked files. Nothing of it is committed.

Release 1.0
-----------

Release 1.0 goes out from this build. The partition is signed off. The top is not: it is open on its clock edges, one capacitance pin and the die goal at sign-off, and on insertion, skew and its utilization in the project's own checks. The two sections below trace the clock edges and the capacitance pin to their causes on this database.

Slow clock edges on the final database
--------------------------------------

The clock pins with edges over 0.2 ns at slow were traced to their leaf nets on run T18's final database, which is this run's byte for byte (OpenROAD with the final extraction). The 31 such pins lie on 4 nets, and each is driven by a buffer that the closure pass put halfway along a long leaf wire. The latest pin, the merge skid register that also sets the flat insertion, is fed as follows::

    clkbuf_3_3__f_u_enh_merge.gen_skid[0].gen_entry[1].entry_clock/X   sg13g2_buf_8   0.157 pF   4.916 ns
    clock_split29144/X                                                  sg13g2_buf_16  0.305 pF   5.174 ns
    u_enh_merge.gen_skid[0].gen_entry[1].entry_value[46]$_DFF_P_/CLK   slew 0.378 ns, wire 0.192 ns, 5.365 ns

The buffer stands at x = 1,678 um and its four registers at x = 1,075 to 1,214 um, but the net is routed over 1,528 um, mostly on Metal3 (650 um) and Metal4 (585 um). Of the 4,535 clock nets with two or more pins, 28 are routed more than twice their pin span plus 50 um: 17 far-sink nets of the closure pass, leaf nets of the ``hclk`` staging registers, one h-tree run (``htree_run0_1``, 1,638 um over a 427 um span) and a few leaf nets of the top's own tree. The router's view of the clock nets gives only the port, root and h-tree nets the clock layer range (Metal5 and TopMetal1), so every leaf net, the far-sink nets included, is routed as a signal net through the crowded strip.

The edge is therefore set by the detoured wire and not by the driver, which is why the timing ECO's upsizing from ``sg13g2_buf_8`` to ``sg13g2_buf_16`` took the pin only from 432 to 315 ps at typical. A reroute of the 26 detoured leaf and far-sink nets on that database, their wires and guides removed between ``global_route -start_incremental`` and ``-end_incremental``, was tried twice, with and without the clock type. The incremental global route gave them no guides either time and detailed routing left them unrouted, so the attempt decided nothing. Not yet tried: the far-sink nets in the clock layer range of the router's view, and a second buffer at the far registers, so that no leaf wire is longer than about 300 um.

The capacitance pin
-------------------

``gen_bridge[1].u_bridge.word_select[20]`` carried 0.266 pF on the closure pass's extraction at slow, well under the 0.300 pF limit of its register's output, so the timing ECO's electrical repair did not touch it. In the timing ECO's reroute its wire grew from 0.245 to 0.279 pF (0.2997 to 0.3008 pF in all, ``report_net`` on the timing ECO's own extraction). Sign-off reads the same 300.8 fF. The timing ECO's own ``report_check_types`` on that extraction listed no capacitance pin, which was not explained. The fix is a check of the rerouted nets after the timing ECO's reroute, with a margin, and a second repair round where one comes close.
