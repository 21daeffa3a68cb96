First partition floorplan
=========================

Runs P1 and P2 took the partition from synthesis to placement at two distance units.

P1 used the plan's outline of 1,690 x 1,655 um, which was sized for 17,000 cells at about 21 um2 each. Global placement stopped at once::

    [INFO GPL-0019] Utilization:                   128.040 %
    [INFO GPL-0020] Standard cells area:        867938.276 um^2
    [ERROR GPL-0301] Utilization 128.040 % exceeds 100%.

The RTL synthesizes to about twice the planned cell count (32,929 logic cells at two units, 40,352 at four). The cause is the datapath: exact distances need four 13-bit squares in each unit, the enhanced layer weights six LLRs a cycle with 26-bit by 6-bit products, and the cancel unit has four multipliers. Nothing in the plan's function can be cut to recover this.

The floorplan script now derives the height from the synthesized area by the plan's own rule (flops at their scan size, plus 20% for the tree and repair, at 52%), with the width fixed at two macros and the 100 um channel. P2 placed at 1,689.12 x 1,916.46 um with no setup violation.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - utilization
     - WNS (ns)
   * - P1
     - 1,690 x 1,655
     - 128.9% (placement stopped)
     -
   * - P2
     - 1,689.12 x 1,916.46
     - 45.7%
     - 0.00 (+0.55 with ``scan_en`` held at 0)

Open after these runs: logic spreads into the 100 um channels between the macros, which carry the south ports and the clock trunk. Soft blockages there are to be judged at global routing.
