Release build from a clean checkout
===================================

Runs P14 and T17 are one ``make signoff NUM_CORES=6 ROUTE_THREADS=14`` in a fresh clone of the repository, with a build folder that started empty. The build started at commit f5a0774. Before the top's tree stage the clone was brought to commit 09179ab, whose changes after f5a0774 touch only the top's tree stage, the closure stage and documents, so every stage that had run by then had the same inputs at both commits. A stopped stage was started again by ``make``, which skipped the stages whose inputs had not changed.

Partition P14
-------------

The partition's final database, its Liberty views at the three corners, its LEF and its clock latency model are bit-identical to those of run P12, so run P11's sign-off figures stand for the scripts of this build. The two GDS files have the same size and differ in 1,680 bytes, all of them inside the library and structure date records. The partition's own ``signoff run`` is a later step of the same ``make signoff``.

Top T17
-------

The top's placement is bit-identical to run T15's. The tree stage is that of commit 09179ab (padding of the earlier fabric branches, no gate copies), and its database is bit-identical to the one of the same script run beforehand in a scratch folder.

.. code-block:: text

    hclk sinks 1.783 2.038 2.677 ns at slow, 207 padding buffers to 2.221 ns, then 2.076 2.206 2.645 ns
    [INFO RSZ-0032] Inserted 491 hold buffers.
    corner slow: setup wns 0.136 tns 0.000 hold wns -0.028 tns -0.113
    corner fast: setup wns 3.691 tns 0.000 hold wns 0.018 tns 0.000

The routing stage's global route overflowed by 506 before its own iterations and by 0 after them. Its repair added 414 hold buffers in two rounds, and it read setup +1.051 ns and hold +0.050 ns at slow on global-route parasitics.
