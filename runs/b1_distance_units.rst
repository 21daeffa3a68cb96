Distance units
==============

Run B1 set ``DISTANCE_UNITS``. The plan asks for the value within 2 to 6 that brings the partition nearest 17,000 cells, which is 2. Both benches were run at 2, 3 and 4 units (``signoff run --only bench``, RTL of commit 0b6a193 with ``ldm_pkg`` edited in a scratch copy).

.. list-table::
   :header-rows: 1

   * - units
     - partition ``cell_cycles``
     - partition ``enh_latency_cycles``
     - top ``cell_cycles`` (limit 15.7)
     - partition logic cells at synthesis
   * - 2
     - 10
     - 18
     - 25.3
     - 32,929
   * - 3
     - 7
     - 16
     - 17.8
     - not synthesized
   * - 4
     - 5
     - 14
     - 12.83
     - 40,352

The partition alone meets its limits at every count, but the top does not below 4. Its two reorder slots serve four channels, and a slot is held until its partition has taken the block's last tuple, which leaves at the partition's enhanced rate. With every channel busy, each channel holds a slot about half of the time, so its sustained cycles per cell approach twice the partition's. In the 2-unit run ``dec_ready`` was low 97% of the time and each slot waited on tuple credits 89% of the time.

``DISTANCE_UNITS`` is 4, the smallest count that meets the top's limit. The partition then lies at 40,352 logic cells against its 17,000-cell estimate. The case is row 16 of the design review.

The enhanced latency was first measured to the edge at which the top takes the beat, which gave one cycle more than the plan's budget at every count (19 at 2 units). The specification now counts to the edge at which the beat leaves the partition, as the plan's budget does, and the bench measures that edge.
