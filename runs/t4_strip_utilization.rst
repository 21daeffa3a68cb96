Top strip utilization
=====================

Run T4 placed the top at several strip sizes and judged each placement by a first global route without the router's own overflow iterations, with the routing stage's layer adjustments (Metal2 0.3, Metal3 0.15, Metal4 0.1, Metal5 0.05, TopMetal1 0.1). Every placement used the synthesized top and the partition views of run P10. The 54% placement is the one that ``make top-place`` built from the settings of commit 5f43062, the 40% one is run T3's, and the others used the placement script of this commit, with the synchronizer nets kept whole and the fanout limit of 8.

.. list-table::
   :header-rows: 1

   * - strip sized at
     - strip height (um)
     - placement density
     - Metal3 overflow
     - Metal5 overflow
     - total overflow
     - wire (m)
   * - 54%
     - 260.82
     - 0.62
     - 2,491
     - 4,425
     - 7,572
     - 5.66
   * - 50%
     - 275.94
     - 0.62
     - 3,026
     - 4,803
     - 8,627
     - 5.71
   * - 50%
     - 275.94
     - 0.56
     - 6,067
     - 8,716
     - 16,573
     - 5.35
   * - 47%
     - 294.84
     - 0.62
     - 3,130
     - 3,694
     - 7,478
     - 5.66
   * - 47%
     - 294.84
     - 0.52
     - 4,317
     - 5,213
     - 10,603
     - 5.36
   * - 46%
     - 298.62
     - 0.66
     - 2,183
     - 2,903
     - 5,651
     - 5.49
   * - 44%
     - 309.96
     - 0.62
     - 274
     - 306
     - 630
     - 4.95
   * - 44%
     - 309.96
     - 0.50
     - 778
     - 998
     - 1,970
     - 5.21
   * - 44%
     - 309.96
     - 0.70
     - 361
     - 345
     - 750
     - 4.68
   * - 42%
     - 325.08
     - 0.62
     - 41
     - 98
     - 166
     - 4.87
   * - 40% (run T3's placement)
     - 340.20
     - 0.62
     - 45
     - 72
     - 175
     - 4.75

The overflow sits over and above the right pair of reorder macros and around the partition pins of ``u_channel2``. Over the macro row only Metal5 runs along the strip, and the 130 um above it carries the reorder's nets to the macro pins besides the traffic along the strip. In the 1,400 x 130 um above the macros, the placed nets at 54% need about 914,000 um of horizontal wire against about 780,000 um of Metal3 and Metal5 tracks. A lower placement density made it worse, although the wire got shorter, and a higher one at 44% changed little.

The strip is therefore 325.08 um high, and the 54% target stays a listed miss. The top's settings size it for 43% when finished, with 28% added for the tree, the repair and the hold buffers (run T3 grew by 27% from synthesis to its final database), which gives the same strip as the 42% placement above. Sized for 44%, the first route would have stayed under the routing stage's limit of 5,000 before the router's own iterations. Run T3's placement read 175 in this probe and 2,682 at its routing stage, after the clock tree and the hold buffers, so 630 could have come near that limit, and the strip was not tried above 42% in routing. Timing-driven placement buffers long nets for good, and at 46% it put a buffer between the two stages of a bridge synchronizer, which stopped the scan stitching. The net after each synchronizer's first stage is now kept untouched through placement.
