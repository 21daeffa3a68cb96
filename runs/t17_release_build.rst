Release build from a clean checkout
===================================

Runs P14 and T17 are one ``make signoff NUM_CORES=6 ROUTE_THREADS=14`` in a fresh clone of the repository, with a build folder that started empty. The build started at commit f5a0774. Before the top's tree stage the clone was brought to commit 09179ab, whose changes after f5a0774 touch only the top's tree stage, the closure stage and documents, so every stage that had run by then had the same inputs at both commits. A stopped stage was started again by ``make``, which skipped the stages whose inputs had not changed.

Partition P14
-------------

The partition's final database, its Liberty views at the three corners, its LEF and its clock latency model are bit-identical to those of run P12, so run P11's sign-off figures stand for the scripts of this build. The two GDS files have the same size and differ in 1,680 bytes, all of them inside the library and structure date records. In the build's second part, ``make signoff`` ran the partition's ``signoff run signoff/ldm_channel.toml -j 8 --record`` beside the top's routing stage, with ``signoff`` 1.6d: SIGNOFF PASS, 28 checks passed (DRC 52 minutes, LVS 22 minutes) and six not applicable. The build was stopped in the top's routing stage after that run, so ``make signoff`` runs it again when the build goes on.

Top T17
-------

The top's placement is bit-identical to run T15's. The tree stage is that of commit 09179ab (padding of the earlier fabric branches, no gate copies), and its database is bit-identical to the one of the same script run beforehand in a scratch folder.

.. code-block:: text

    hclk sinks 1.783 2.038 2.677 ns at slow, 207 padding buffers to 2.221 ns, then 2.076 2.206 2.645 ns
    [INFO RSZ-0032] Inserted 491 hold buffers.
    corner slow: setup wns 0.136 tns 0.000 hold wns -0.028 tns -0.113
    corner fast: setup wns 3.691 tns 0.000 hold wns 0.018 tns 0.000

The routing stage's global route overflowed by 506 before its own iterations and by 0 after them. Its repair added 414 hold buffers in two rounds, and it read setup +1.051 ns and hold +0.050 ns at slow on global-route parasitics.

Detailed routing on 14 threads followed run T11's course (violations after each iteration: 49,474, 16,715, 15,918, 1,749, 458, 219, 175, 111, 85, 14, 8, 8, 1, 1, 1, 0) and ended clean after about 70 minutes. The first antenna round put diodes on 91 nets and the second on 10. The stage then stopped, before its database was written::

    antenna round 2, diodes on 10 nets
    Error: route.tcl, 153 error renaming "/var/cache/mouflon/release/repo/èPU": no such file or directory

The incremental global route had written its congestion report under a garbled name in the working folder, as the router does (it keeps only a pointer to the name of an earlier call). The stage moves such a file to the report's name, but this name (bytes 90 08 E8 50 9D 55) is not valid UTF-8, and Tcl read it from the folder in a form that no longer named the file. The procedure now reads file names as Latin-1, which maps each byte to one character and back. A stub of the global route that writes a file under those bytes showed the file renamed and the encoding restored. The garbled file was removed from the clone, and the routing stage runs again in the next part of the build. The log of the stopped stage was overwritten by the new one, so the figures above are those printed while it ran.

``make signoff`` now runs the partition's sign-off beside the top's build, which reads only the partition's views. With that, the rest of the build (routing, ECO, closure, final database, both sign-off runs and the project's own checks) is estimated at about six hours.

Routed top, ECO and closure pass
--------------------------------

The routing stage ran again from the start, routed clean after its iterations and passed both antenna rounds. On its extraction it read setup -1.083 ns at slow and hold -0.052 ns at fast. The routed clock lags were larger than the tree stage's allowances:

.. list-table::
   :header-rows: 1

   * - sinks (slow, extracted)
     - first / mean / last (ns)
   * - partition ``core_clk`` pins
     - 3.017, 3.017, 2.838, 2.829 (channels 0 to 3)
   * - the top's own ``core_clk`` sinks
     - 4.229 / 4.428 / 4.688
   * - ``hclk`` sinks
     - 2.209 / 2.330 / 2.726

228 clock pins saw edges over 0.2 ns at slow. The ECO left the root segment as built (the partitions' mean insertion read 4.573 ns against 4.6), put 512 buffers ahead of early top branches, resized 29 cells for setup and added 579 hold buffers, and routed 5,161 nets again. Its first open-net round found 3 h-tree nets open, the second none. On its extraction it read setup -0.225 ns and hold +0.174 ns in ``func`` at slow, and hold +0.043 ns at fast.

The closure pass then finished for the first time. It took 8 padding buffers out of late top branches (target 4.780 ns), padded the partition pins (one and two buffers, pins then 3.114, 3.132, 2.978, 2.949 ns) and 386 early top branches, and left ``hclk`` unpadded (sinks 2.097 / 2.225 / 2.688 ns, within 0.5 ns of their mean). It put 113 buffers at the far sinks of 57 clock nets with slow edges, resized 6 drivers, added 2 hold buffers and routed 3,407 nets again, with detailed routing down to 0 violations.

.. code-block:: text

    closure, func_slow: setup wns 0.015 hold wns -0.331
    closure, func_fast: hold wns -0.308

Sign-off of the top
-------------------

``signoff run signoff/ldm_top.toml -j 8 --record`` gave SIGNOFF FAIL. The only check that failed outright was the stale pending row of ``structure``, since the second drivers of ``scan_out`` were gone, so the row was removed. The open checks:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup +0.015 ns at slow; hold -0.331 ns at slow, -0.325 ns at typical, -0.308 ns at fast (22, 30 and 48 endpoints). The worst is the scan hop from ``u_ahb_regs.gen_staging[1].gen_cfg_word[6].word_value[1]`` to ``gen_staging[2].gen_cfg_word[10].word_value[3]``
   * - clocks
     - ``hclk`` port registers 0.656 ns after their mean against 0.6 (the clock pin of ``gen_staging[2].gen_cfg_word[10]`` at 2.923 ns against a mean of 2.267 ns, 6 of 3,205 registers); clock pin edges of 432 ps at typical against 150 on 33 of 7,863 pins, the worst at ``u_enh_merge.gen_skid[0].gen_entry[1].entry_value[46]``
   * - electrical
     - 2 slew pins (``wire24063/A`` at 3.014 ns against 2.507) and 5 capacitance pins (``place18747/X`` at 461 fF, ``place17094/X`` at 375 fF, against 300)
   * - goals
     - die 16,059,835 um2 against 15,610,000

Routing, DRC, LVS, antennas, equivalence, IR drop, the benches on RTL and netlist, coverage and mutants passed. Cell area 914,290 um2, wire 5.265 m, power 134 mW.

The closure pass's hold repair ran on estimates for the nets it had just added. The late capture clock of the worst hop (0.656 ns after the ``hclk`` mean, where the closure pass had seen its latest sink 0.463 ns after the mean) points at the far-sink buffers, whose routed wires were longer than their estimates. A timing ECO on the closure pass's own extraction now follows the closure pass (``flow/ldm_top/timing_eco.tcl``): it pads the earlier ``hclk`` branches, upsizes the leaf buffers whose registers still see slow edges, repairs slew and capacitance from the extraction's report, and repairs setup and hold to 50 ps in both modes.

Project's own checks
--------------------

Both scan shift simulations, the four-state reset simulation, the hold-area check, the floorplan checks and every bad-input case passed. ``make flat-timing`` failed on hold (-0.331 ns at slow, -0.308 ns at fast, in ``func`` and ``shift``), on insertion (5.214 ns, 5.475 ns late, at a ``u_enh_merge`` skid register) and on skew (0.962 ns with the derates). The partitions' mean sinks were 4.798, 4.812, 4.864 and 4.906 ns, the top's own sinks 4.603 / 4.739 / 5.214 ns and the 256x32 clock pins 4.722 to 4.852 ns at slow, and the latency model stayed within 54 ps of flat insertion at every instance. ``top-sources-check`` failed, since the committed feed points were those of an earlier grid.

The build's logs and reports were lost with the machine they ran on, so the figures above are those kept when the run ended.
