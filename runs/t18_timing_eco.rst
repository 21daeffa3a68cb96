Second build from a clean checkout, with the timing ECO
=======================================================

Runs P15 and T18 are one ``make signoff NUM_CORES=6 ROUTE_THREADS=14`` in a fresh clone of the repository, on a new machine with an empty build folder. The build started at commit 3802bee, the scripts of run T17. Before the top's stages ran, the clone was brought to later commits that add the timing ECO after the closure pass, move the extraction-based slew and capacitance repair into a shared procedure, put the closure pass's far-sink clock buffers ahead of its padding, and commit the feed points of the current grid. None of them touches a stage of the partition, so every stage ran on the scripts it names in its hash.

Partition P15
-------------

The partition took 50 minutes from synthesis to its Liberty views. Its latency model is that of runs P12 and P14 to the picosecond (1.550 / 1.648 / 1.746 ns at slow, 0.650 / 0.695 / 0.743 ns at fast), and its sign-off figures are those of run P12::

    SIGNOFF PASS ldm_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.29202 hold_slack_ns=0.032217 ...

The sign-off run with ``-j 8`` finished about half an hour after it started, its DRC taking 33 minutes. Sign-off proved the final netlist equal to the synthesized one on all 3,591 registers and 103 outputs, and the synthesized netlist equal to the RTL on all but 6 of 12,124 compare points, which rest on 20,000 random cycles.

Top T18 up to the ECO
---------------------

The top's placement, tree stage, routing stage and ECO gave run T17's figures to the picosecond: tree stage setup +0.136 ns and hold -0.028 ns at slow, routed setup -1.083 ns and hold -0.052 ns at fast, the same detailed-route course, 3 h-tree nets open after the ECO's first reroute and none after the second, and the ECO's own extraction at setup -0.225 ns and hold +0.174 ns in ``func`` at slow. The routing stage took 61 minutes on 14 threads and the ECO 47 minutes.

The closure pass first stopped on its electrical report, whose fanout section prints a violator with a blank slack::

    Error: closure.tcl, 196 build/ldm_top/reports/closure_before.rpt: unparsed violator line: place17909/X   8   9   (VIOLATED)

The earlier parser skipped such lines without notice. The procedure now reads the report by section, leaves the fanout section to ``repair_design``, and stops on a slew or capacitance line that it cannot read. Since the procedure is defined in ``flow/ldm_top/route_procs.tcl``, which the routing stage and the ECO also source but never call it from, their hash files were brought to the file's new content by hand so that ``make`` did not route the top again. Their databases are those of the scripts before the change.

Closure pass
------------

With its far-sink clock buffers ahead of the padding, the closure pass put in 113 buffers on 57 slow clock nets, 393 padding buffers (top sinks 4.641 / 4.755 / 4.877 ns at slow against the partitions' mean sink of 4.779 ns) and 3 at the partition pins, and left ``hclk`` unpadded (2.097 / 2.232 / 2.685 ns on its estimates). It routed 3,400 nets again, detailed routing converged to 0, and one h-tree net found open after the antenna rounds was routed again in the second round. On its own extraction:

.. code-block:: text

    closure, func_slow: setup wns 0.014 hold wns 0.012
    closure, func_fast: setup wns 3.789 hold wns -0.046
    closure, shift_slow: setup wns 1.856 hold wns 0.012
    closure, shift_fast: setup wns 2.449 hold wns -0.046

Run T17's closure pass, which padded first, read hold -0.331 ns at slow and -0.308 ns at fast on the same database up to the ECO. The extraction still showed 30 slew and capacitance pins (the worst ``wire24063/A`` at 2.95 ns against 2.51) and the latest ``hclk`` sink 0.572 ns after the mean of all ``hclk`` sinks.

Timing ECO, first attempt
-------------------------

The first version of the timing ECO upsized 28 leaf drivers, padded the earlier ``hclk`` branches with 329 buffers (sinks 2.103 / 2.256 / 2.828 ns before, 2.194 / 2.303 / 2.828 ns on its estimates after), resized 6 drivers for slew and capacitance, and routed 2,207 nets again. Detailed routing did not converge::

    violations after each iteration: 17466 2680 2466 238 163 152 147 139 138 137 135 135 135 135 131 127 127 176 165 129 126 125 123
    Short               23     36     18     32     12

Most of the padding sat among the ``hclk`` staging registers, the same crowded area where copies of the clock gates had stalled detailed routing in run T16. The run was stopped after 24 iterations. The ``hclk`` step now upsizes the leaf drivers of the sinks more than 0.45 ns after the mean instead of padding the others.

Timing ECO
----------

The timing ECO then ran from the closure pass's database again (``make top-gds``, commit 76f9890). It upsized 29 leaf drivers: those of slow edges, of the 12 top sinks more than 0.2 ns after the partitions' mean sink (4.805 ns) and of the 5 ``hclk`` sinks more than 0.45 ns after the ``hclk`` mean. The latest ``hclk`` sink moved only from 2.868 to 2.828 ns on its estimates. It resized 6 drivers for slew and capacitance, swapped the pins of one cell for setup, added 97 hold buffers and routed 1,136 nets again. Detailed routing converged to 0 violations, and after one antenna round (10 nets) no net was open. The stage took 23 minutes.

.. code-block:: text

    timing_eco, func_slow: setup wns 0.011 hold wns 0.053
    timing_eco, func_fast: setup wns 3.795 hold wns 0.017
    timing_eco, shift_slow: setup wns 1.718 hold wns 0.053
    timing_eco, shift_fast: setup wns 2.405 hold wns 0.017

Its extraction shows no slew or capacitance pin over the limit. The only violators left are 8 drivers with a fanout of 9 against the flow's own limit of 8.

.. list-table:: the top on its own extraction, slow unless noted
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold slow (ns)
     - hold fast (ns)
     - slew and capacitance pins
   * - ECO (T17 and T18)
     - -0.225
     - +0.174
     - +0.043
     - 14
   * - closure pass, T17
     - +0.015
     - -0.331
     - -0.308
     - 7 at sign-off
   * - closure pass, T18
     - +0.014
     - +0.012
     - -0.046
     - 30
   * - timing ECO, T18
     - +0.011
     - +0.053
     - +0.017
     - 0

Sign-off and the project's own checks
-------------------------------------

After ``make top-gds``, the sign-off steps ran by hand in the clone: ``make top-signoff`` beside the project's own checks that do not read its outputs, then ``make flat-timing``. ``signoff run signoff/ldm_top.toml -j 8 --record`` took 28 minutes:

.. code-block:: text

    SIGNOFF FAIL ldm_top (not signed off): 25 passed; failed: slack; open: clocks, electrical, goals
    fail pending/*: nothing fails under the pending row ldm_top:slack: remove the row
    fail slew/func/typ_1p20V_25C: 315.34 ps (at most 150), u_enh_merge.gen_skid[0].gen_entry[1].entry_value[46]$_DFF_P_/CLK; 11 of 7863 pins over
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst gen_bridge[1].u_bridge.word_select[20]$_DFFE_PN0P_/Q 300.8 fF (at most 300)
    figures: ... setup_slack_ns=0.011212 hold_slack_ns=0.017124 ...

Slack now passes in every mode and corner, and its pending row is removed. The ``hclk`` port registers are within 0.6 ns of their mean. ``make flat-timing`` met setup and hold in both modes and failed on insertion (5.110 ns, 5.365 ns late, at the same skid register as the slowest clock edge) and on skew with the derates (0.805 ns). The latency model stayed within 54 ps of flat insertion. Both scan shift simulations, the four-state reset simulation, the hold-area check (top 2.98%) and every bad-input case passed. ``make final-checks`` failed on the top's utilization, 43.51% against its 43% sizing with half a point allowed, after the timing ECO's hold buffers.

``top-sources-check`` first failed on a race, not on its content. Run beside ``make top-signoff``, both makes rewrote the partition's floorplan hash at once, and make deleted the file after a failed move, so the next make ran the partition's floorplan stage again. Its database came out bit-identical, so no later stage ran, and ``top-sources-check`` then passed on its own. ``make signoff`` runs these steps one after another, so it does not meet the race.

.. list-table:: run T17 against run T18 (sign-off and ``make flat-timing``, slow unless noted)
   :header-rows: 1

   * - figure
     - T17
     - T18
   * - setup
     - +0.015 ns
     - +0.011 ns
   * - hold, slow and fast
     - -0.331 and -0.308 ns
     - +0.053 and +0.017 ns
   * - ``hclk`` port registers after their mean
     - 0.656 ns
     - within 0.6 ns
   * - clock pins over 150 ps at typical
     - 33, worst 432 ps
     - 11, worst 315 ps
   * - slew and capacitance pins
     - 2 and 5, worst 461 fF
     - 0 and 1, 300.8 fF
   * - flat insertion, latest sink
     - 5.214 ns
     - 5.110 ns
   * - skew with the derates
     - 0.962 ns
     - 0.805 ns
   * - top utilization (floorplan check)
     - within its sizing
     - 43.51%, over by 0.01 point
