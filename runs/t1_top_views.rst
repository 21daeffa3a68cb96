Top views
=========

Run T1 placed the top against partition views written from the placed partition before its clock tree. All 140 failing endpoints were partition input pins::

    corner slow: setup wns -4.803 tns -568.3
    cell0_data[10] reaches u_channel0/cell_data[10] at 6.574 ns, required at 1.770 ns

The views' clock pin carried a clock tree path of 8.00 to 9.89 ns, the delay of the unbuffered clock net (7.36 pF) that feeds every register of the partition. Every setup arc moved earlier by that much, and the clock-to-output arcs became negative (-7.80 ns on ``core_llr_data[24]`` at the fast corner). An ideal input edge and zero clock wire load in the view session did not change the figure.

The view script now builds a clock tree in its own session (not written back to the database) before it writes the views. The clock tree path is then 1.90 to 2.14 ns, near the plan's 1.5 ns for the partition, and it stays an estimate until the routed partition writes the views.

.. list-table::
   :header-rows: 1

   * - run
     - partition clock tree path (ns)
     - top setup WNS (ns)
     - top setup TNS (ns)
   * - T1
     - 8.00 to 9.89
     - -4.803
     - -568.3
   * - T2
     - 1.90 to 2.14
     - +0.427
     - 0
