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
