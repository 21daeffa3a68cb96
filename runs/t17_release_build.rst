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
