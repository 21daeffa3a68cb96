Closure pass on run T11
=======================

Run T14 is the closure stage (``make top-closure NUM_CORES=6``, ``flow/ldm_top/closure.tcl`` of commit 16af600) on run T11's ECO database and its extraction. The stage answers T11's sign-off and flat-timing misses on the routed database, on the same extraction that sign-off reads.

Clock arrivals
--------------

After routing, the top's own sinks arrived 0.83 ns later than the tree stage estimated, against an allowance of 0.21 ns, and the partition pins 0.38 to 0.55 ns later, against 0.37 ns (run T11). The tree stage's padding buffers therefore sit on branches that no longer need them. The stage takes a padding buffer out of a top branch that is late against the partitions' mean sink by half its delay or more, pads the early partition pins up to the latest pin, and pads early top branches as the tree stage does. A removed padding buffer's loads are moved by hand, because ``remove_buffers``, and a net destroyed before the next ``insert_buffer``, made that command crash in ``dbTable::create``. The emptied nets are destroyed just before the database is written.

.. code-block:: text

    closure: 609 padding buffers out of late top branches, target 4.801 ns at slow
    closure: u_channel2 pin at 3.009 ns, 1 padding buffers
    closure: u_channel3 pin at 2.983 ns, 1 padding buffers
    closure: 10 padding buffers in, top sinks 4.727 4.851 5.306 ns at slow, partitions' mean sink 4.786 ns
    closure: hclk sinks 1.824 2.089 2.796 ns at slow, 289 padding buffers to 2.296 ns, then 2.092 2.229 2.747 ns
    closure: 52 clock nets with edges over 0.2 ns at slow, 103 buffers at their far sinks

These arrivals are the timer's on the ECO's extraction with the changed nets unannotated, so they are estimates. The top's latest sinks (5.3 ns, gated tables of the reorder) have no padding buffer on their path, so they stay late, and the insertion limit of 5.1 ns is not met on this estimate either.

The ``hclk`` port registers, held by sign-off within 0.6 ns of their mean, were padded to half a nanosecond short of the latest sink, which takes the latest from 0.707 to 0.518 ns after the mean. Leaf nets whose clock edges exceed 0.2 ns at slow (about 150 ps at typical, from the ratio of T11's sign-off figures) give each group of sinks beyond 150 um of the driver's group a buffer. On the same estimate 38 clock pins stay over 0.2 ns, against 243 before.

Data paths
----------

The extraction's slew and capacitance misses got a buffer at the driver (both ``u_channel2`` LLR outputs whose reroute had wandered, and two cells without a larger size) or the next size up (two cells). ``repair_design`` had reported the same misses and changed nothing, since it judges nets by its own estimates. Setup repair resized 7 cells for the 6 endpoints under its 0.2 ns margin, and hold repair took 87 buffers. The stage also renames the nets that kept the ``scan_out`` port names, which removes the second drivers of T11's structure check and its scan shift failure.

Routing
-------

3,114 nets were routed again, most of them the clock nets around the removed padding buffers. Detailed routing started at 19,725 violations, fell to 3,093 after the first iteration, and stood at 166 after 16 iterations (about 4.5 minutes each), mostly shorts on Metal3 to TopMetal1. The run was stopped there, since its antenna rounds, final database and sign-off could not finish before the session landed. No figure of this run replaces those of run T11. The slow convergence points at the many rerouted clock nets around the removed padding buffers, which are routed as plain signals and meet the h-tree's Metal5 and TopMetal1 wiring. That was not traced further.
