First partition route
=====================

Run P4 took the placed partition of run P3 through ``make channel-cts NUM_CORES=4`` and ``make channel-route NUM_CORES=8``: a clock trunk up the south channel, the tree, repair, global route, antenna repair, detailed route and fill. It is an exploratory first pass. ``signoff`` was not run on it.

Clock tree. Five ``sg13g2_buf_16`` form the trunk from the south edge to the band centre (tap at 0.71 ns, slow, late), and the tree builder did the rest with clusters of 8 and 200 um between buffers. The 44 clock gates came out on an early branch of their own, so six buffers were put ahead of it. The SRAM clock pins were taken off before the tree and hung afterwards on the leaf net nearest the register mean. 77 delay cells went to the ``A_DIN`` pin edges, fewer than the plan's two a pin, because most write data already met hold.

.. list-table::
   :header-rows: 1

   * - sinks
     - corner
     - min (ns)
     - mean (ns)
     - max (ns)
   * - 3,591 registers
     - slow
     - 1.804
     - 2.041
     - 2.299
   * - 4 SRAM ``A_CLK``
     - slow
     - 1.974
     - 1.990
     - 1.998
   * - 3,591 registers
     - fast
     - 0.795
     - 0.895
     - 1.004

Global route. The layer adjustments of the closing notes (0.65, 0.5, 0.15, 0.15 on Metal2 to Metal5) overflowed at the north channel's south mouth::

    overflow 1782, WNS -5.10 ns

.. list-table::
   :header-rows: 1

   * - adjustment Metal2 / 3 / 4 / 5
     - overflow
     - WNS (ns)
   * - 0.65 / 0.5 / 0.15 / 0.15
     - 1,782
     - -5.10
   * - 0.45 / 0.35 / 0.1 / 0.1
     - 20
     - -1.22
   * - 0.3 on all
     - 127
     - -0.97
   * - 0.35 / 0.3 / 0.1 / 0.1 (kept)
     - 0
     - -0.97, then 0.00 after two rounds of repair and reroute

Detailed route converged in 21 min 55 s on 8 threads (18,772, 7,421, 7,073, 164, 4, 0 violations). Antenna repair ran at global route (117 violations, 48 diodes) and twice more on the routed nets (30 nets, then 2), each with a short reroute. The router's own check and ``check_antennas`` end at 0.

.. list-table::
   :header-rows: 1

   * - figure
     - after routing and extraction
   * - setup WNS, TNS (ns)
     - +0.59, 0
   * - hold WNS, TNS (ns)
     - -0.04, -0.12 (``gen_macro[2]`` ``A_DIN``)
   * - hold cells
     - 175, about 0.4% of the standard-cell area
   * - wire length (um)
     - 2,489,529 (Metal2 897,415, Metal3 1,043,762, Metal4 391,841, Metal5 156,509)
   * - router violations
     - 0

The cause of the overflow and of the worst paths is in placement. The two macro channels hold 3,252 cells (48,472 um2), and four nets crossed over a macro. The read registers of the cell buffer sit a median 178 um from their ``A_DOUT`` pins (maximum 1,008 um), and after routing five ``A_DOUT`` pins exceed the macro's 0.06 pF limit. The next placement needs soft blockages over both channels (port buffers aside) and the read registers placed at their pins before the other cells.

Unmet or unchecked: insertion is 2.04 ns against the plan's 1.5 ns for the partition (a scratch tree with three trunk buffers and 300 um spacing gave 1.658 ns but was not routed); the register spread is 0.50 ns against 0.35; a slew of 2.96 ns (limit 2.51) on the ``cell_data[10]`` input buffer's net and five nets of fanout over 8; extracted timing used one RC rule set for both corners; no signoff run, IR drop, DRC, LVS, shift mode or routed timing views.
