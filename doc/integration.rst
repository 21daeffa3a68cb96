Integration notes
=================

Mouflon-SIC is delivered as the hard block ``ldm_top``, a die of 6,916.32 x 2,322.02 um that contains the four hardened ``ldm_channel`` partitions along its north edge and the shared logic in a strip along its south edge. It sits between the four time deinterleavers, which feed its north edge, and the shared LDPC decoder and the AHB fabric on its south side. Its ports and registers are specified in Interface and behaviour.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - neighbour
     - requirement
   * - time deinterleaver of each channel
     - sends cells on its port of ``cell0_*`` to ``cell3_*`` at most one every two cycles, with the block marks of Interface and behaviour, section Cell word, and is reset by ``core_rst_n``
   * - LDPC decoder
     - takes core and enhanced LLR beats without waiting on ``dec_ready``, returns each channel's codewords in the order in which their LLRs left, within the latency given in Interface and behaviour, section Decoder interface, and is reset by ``core_rst_n``
   * - AHB-Lite fabric
     - uses the subset below and releases ``hresetn`` synchronously to ``hclk``
   * - all ``core_clk`` neighbours
     - match the block's clock insertion within 0.3 ns

The decoder requirement avoids a deadlock. The reorder buffer holds at most two codewords, and a slot is freed only when the partition has taken its tuples. The partition takes tuples only while its enhanced LLRs can leave. A decoder that stops taking LLRs while it waits on ``dec_ready`` therefore stops the loop for good.

``core_rst_n`` is the reset of the whole ``core_clk`` domain of the subsystem. A core reset empties the block's datapaths, cell buffers and reorder slots, so the time deinterleavers and the decoder must be reset with it. A codeword or a cell block that survives on either side would otherwise be matched with the wrong block. ``hresetn`` can be asserted alone. The core domain then keeps running on its applied configuration.

Clock insertion
~~~~~~~~~~~~~~~

The port budgets below are taken against the mean clock arrival at the block's registers. They hold as stated only if the neighbours' insertion equals the block's within 0.3 ns. A larger difference comes out of the setup budget on one side of the port and out of the hold margin on the other.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - value
   * - mean insertion from the ``core_clk`` port to flops and SRAM clock pins
     - 4.6 ns (plan)
   * - insertion to any sink
     - at most 5.1 ns
   * - neighbours' insertion
     - equal to the block's within 0.3 ns

Port budgets
~~~~~~~~~~~~

The budget is the neighbour's part of the period, applied as the maximum input or output delay. Minimum delays are 0 ns. Inputs are driven by ``sg13g2_buf_4`` and outputs load 10 fF. The block's part is what remains of the period after the budget and the 3% setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget, in and out
     - block's part
   * - ``cell0_*`` to ``cell3_*``
     - north, above each partition
     - ``core_clk``
     - 6.4 ns
     - 11.574 - 6.4 - 0.347 = 4.83 ns
   * - ``core_llr_*``, ``enh_llr_*``, ``dec_*``
     - south
     - ``core_clk``
     - 4.6 ns
     - 11.574 - 4.6 - 0.347 = 6.63 ns
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hreadyout``, ``hrdata``, ``hresp``
     - south
     - ``hclk``
     - 9.0 ns
     - 20 - 9.0 - 0.6 = 10.4 ns
   * - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]`` in ``func``
     - south
     - ``core_clk``
     - 4.6 ns
     - 6.63 ns
   * - ``hresetn``, ``scan_in[9:8]``, ``scan_out[9:8]`` in ``func``
     - south
     - ``hclk``
     - 4.6 ns
     - 20 - 4.6 - 0.6 = 14.8 ns
   * - all ports in ``shift``
     - all
     - both, 40 ns
     - 16 ns
     - 40 - 16 - 1.2 = 22.8 ns

AHB-Lite subset
~~~~~~~~~~~~~~~

The block is an AHB-Lite slave on ``hclk`` with a 4 KB window (``haddr[11:0]``). It answers 32-bit accesses (``hsize`` = 2) at word addresses with OKAY, and any other size with ERROR. A write takes no wait state and a read exactly one, since ``hrdata`` comes from a register that the read's first data cycle loads. It has no ``hburst``, ``hprot`` or ``hmastlock`` input. A transfer taken in the first cycle after ``hresetn`` rises also waits until the register file leaves reset. Writes to a channel's staging registers or ``CTRL`` while its apply is busy get ERROR. The register map is in Interface and behaviour, section Registers.

Clock and reset entry
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - notes
   * - ``core_clk``
     - south center
     - 86.4 MHz, the root of the block's H-tree
   * - ``hclk``
     - south
     - 50 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - south
     - low active, asserted asynchronously, release synchronized inside the block
   * - ``hresetn``
     - south
     - low active, asserted asynchronously, released synchronously to ``hclk`` by the system
   * - ``scan_en``, ``test_mode``
     - south
     - both low in functional operation, both high in scan shift, where both clocks run at 25 MHz and the reset ports act without synchronizers

Placement of the partitions
---------------------------

The four instances of ``ldm_channel`` (1,689.12 x 1,961.82 um) are placed in R0 on one row with 39.84 um between them, and the south strip below them is 332.64 um high. Their supply pins are TopMetal1 straps, which the top's TopMetal2 straps cross.

.. list-table::
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
   * - ``u_channel0``
     - 20.16, 340.20
     - R0
   * - ``u_channel1``
     - 1,749.12, 340.20
     - R0
   * - ``u_channel2``
     - 3,478.08, 340.20
     - R0
   * - ``u_channel3``
     - 5,207.04, 340.20
     - R0

The four 256x32 reorder macros stand in two pairs, 900 um apart about the die's centre, against the south edge of the strip and mirrored so that their pins face north. ``core_clk`` enters between the pairs at the centre of the south edge.

Reset order
-----------

``core_rst_n`` and ``hresetn`` are independent. Either can be asserted and released at any time and in any order, and each is asserted asynchronously and released through its own synchronizer. A core reset alone, a fabric reset alone and the first access after each are specified in Interface and behaviour, section Resets. The time deinterleavers and the decoder must be held in reset whenever ``core_rst_n`` is low, as stated above.

Scan
----

Scan shift runs with ``scan_en`` and ``test_mode`` high and both clocks at 25 MHz. Each chain ends in a lockup latch, so ``scan_out`` changes on the falling edge of the shift clock and holds its bit through the next rising edge.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - path
   * - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - ``core_clk``
     - chain k of ``u_channel0`` to ``u_channel3`` in turn (about 450 flops each), then a segment of the top's ``core_clk`` flops
   * - ``scan_in[8]``, ``scan_in[9]``, ``scan_out[8]``, ``scan_out[9]``
     - ``hclk``
     - the top's ``hclk`` flops

The chain listing of each level is written beside its database (``scan_chains.txt``) and is handed over with the netlists.

Clock latency model
-------------------

The partition's latency model gives the insertion from its ``core_clk`` pin to its flops and SRAM clock pins, as minimum, mean and maximum, at each corner. It is written by the partition's view stage from the routed partition with its extracted parasitics. At slow it is 1.550, 1.648 and 1.746 ns, at typical 0.970, 1.036 and 1.100 ns, and at fast 0.650, 0.695 and 0.743 ns (runs P11, P15 and P16).

The top's clock tree places each partition pin at the block's mean insertion less the model's mean, and pads the top's own branches to the partitions' mean sink. A chip that instantiates ``ldm_channel`` elsewhere, or times the block flat, must do the same: the arrival at the partition pin plus the model is the insertion of every sink inside it. The model must match flat extracted insertion at all four instances within 150 ps. In run T29 it matched within 54 ps at every instance and corner, the largest gap at ``u_channel2`` at slow (1.702 ns flat against 1.648 ns).

Hold at the ports
-----------------

The minimum port delays are 0 ns against the mean clock arrival, so hold at a port depends on the neighbour's insertion matching the block's within 0.3 ns. The LLR output registers sit at the merges in the strip and the decoder input goes straight into the reorder's input register, so a neighbour clock that arrives late comes out of their hold margin first. Inside the block, hold is tightest on the tuple hop from the reorder's read register to ``u_channel1`` and ``u_channel2``, whose wires are short, and the top's hold repair covers it in both modes.

Partition port budgets
----------------------

Every port of ``ldm_channel`` is registered at the pin, and its budgets are the input and output delays of its own constraints, taken against the mean arrival of its clock. They are 60% of the period, which leaves the partition 11.574 - 6.944 - 0.347 = 4.283 ns from pin to register. The top's own part of the hop to a partition pin, the longest of which is the tuple hop of up to 2.8 mm to ``u_channel0`` and ``u_channel3``, must fit in the 6.944 ns. The budgets are handed over as SDC (``ldm_channel.budgets.sdc``).

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - maximum delay outside
     - minimum delay outside
   * - ``cell_data``, ``cell_valid``
     - in
     - 6.944 ns
     - 0 ns
   * - ``cell_ready``
     - out
     - 6.944 ns
     - 0 ns
   * - ``core_llr_*``, ``enh_llr_*`` data, bank and valid
     - out
     - 6.944 ns
     - 0 ns
   * - ``core_llr_ready``, ``enh_llr_ready``
     - in
     - 6.944 ns
     - 0 ns
   * - ``tuple_bits``, ``tuple_valid``, ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 6.944 ns
     - 0 ns
   * - ``tuple_credit``, ``cfg_ready``, ``mark_error``
     - out
     - 6.944 ns
     - 0 ns
   * - ``core_rst_n``, ``scan_en``, ``scan_in``
     - in
     - 6.944 ns
     - 0 ns
   * - ``scan_out``
     - out
     - 6.944 ns
     - 0 ns

Hand-off views
--------------

The views below are built for ``ldm_channel`` and for ``ldm_top`` from the final databases by ``make handoff``, into ``build/handoff``. Its ``README.txt`` lists each file with its source, the script that made it, the commit and the date. The views handed over were built from commit 6ca79cd (runs P20 and T29). Every Liberty view of both levels is characterised at its corner with that corner's own parasitics.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - variants
   * - GDS
     - partition, top
     - one
   * - LEF abstract
     - partition, top
     - one
   * - Liberty timing model
     - partition, top
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
   * - Verilog netlist
     - partition, top
     - one
   * - SPEF
     - partition, top
     - slow with maximum RC, typical, fast with minimum RC
   * - SDC
     - partition, top
     - ``func`` and ``shift``
   * - partition latency model
     - partition
     - clock pin to sink insertion, minimum and maximum, at each corner

The port budgets and a table of insertion and skew per instance and per macro group at the slow and fast corners are handed over with the views.

Insertion and skew
------------------

``make flat-timing`` (``scripts/flat_timing.tcl``) times both levels flat from their sign-off netlists and parasitics, and writes the table below of insertion per instance and per macro group at the slow and fast corners, with the arrival spread and the skew with the 5% derates after pessimism removal. The table is generated by that script (its ``clock_table.txt``) and copied here unchanged. It comes from run T29 on partition P20 (commit 6ca79cd), the build of the views handed over. The latest sink is 4.748 ns at slow (4.986 ns with the late derate) and the skew with the derates 0.663 ns, both within the specification's limits. Each partition's spread and the latency model are as handed over.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Corner
     - Pins
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Spread (ns)
     - Late max (ns)
     - Early min (ns)
     - Skew with OCV (ns)
   * - u_channel0
     - slow
     - 3595
     - 4.472
     - 4.570
     - 4.668
     - 0.196
     - 4.902
     - 4.248
     - 0.319
   * - u_channel0
     - fast
     - 3595
     - 1.940
     - 1.985
     - 2.033
     - 0.093
     - 2.135
     - 1.843
     - 0.135
   * - u_channel0 2048x64 SRAMs
     - slow
     - 4
     - 4.534
     - 4.569
     - 4.609
     - 0.076
     - 4.840
     - 4.307
     - 0.176
   * - u_channel0 2048x64 SRAMs
     - fast
     - 4
     - 1.970
     - 1.984
     - 2.009
     - 0.039
     - 2.110
     - 1.872
     - 0.080
   * - u_channel1
     - slow
     - 3595
     - 4.478
     - 4.575
     - 4.674
     - 0.196
     - 4.908
     - 4.254
     - 0.319
   * - u_channel1
     - fast
     - 3595
     - 1.943
     - 1.988
     - 2.036
     - 0.093
     - 2.137
     - 1.846
     - 0.135
   * - u_channel1 2048x64 SRAMs
     - slow
     - 4
     - 4.540
     - 4.574
     - 4.615
     - 0.076
     - 4.846
     - 4.313
     - 0.176
   * - u_channel1 2048x64 SRAMs
     - fast
     - 4
     - 1.973
     - 1.987
     - 2.012
     - 0.039
     - 2.113
     - 1.874
     - 0.080
   * - u_channel2
     - slow
     - 3595
     - 4.510
     - 4.607
     - 4.706
     - 0.196
     - 4.941
     - 4.284
     - 0.319
   * - u_channel2
     - fast
     - 3595
     - 1.923
     - 1.968
     - 2.016
     - 0.093
     - 2.116
     - 1.827
     - 0.135
   * - u_channel2 2048x64 SRAMs
     - slow
     - 4
     - 4.571
     - 4.606
     - 4.647
     - 0.076
     - 4.880
     - 4.343
     - 0.176
   * - u_channel2 2048x64 SRAMs
     - fast
     - 4
     - 1.953
     - 1.967
     - 1.992
     - 0.039
     - 2.092
     - 1.855
     - 0.080
   * - u_channel3
     - slow
     - 3595
     - 4.540
     - 4.637
     - 4.736
     - 0.196
     - 4.973
     - 4.313
     - 0.319
   * - u_channel3
     - fast
     - 3595
     - 1.922
     - 1.967
     - 2.014
     - 0.093
     - 2.115
     - 1.826
     - 0.135
   * - u_channel3 2048x64 SRAMs
     - slow
     - 4
     - 4.601
     - 4.636
     - 4.677
     - 0.076
     - 4.911
     - 4.371
     - 0.176
   * - u_channel3 2048x64 SRAMs
     - fast
     - 4
     - 1.952
     - 1.965
     - 1.991
     - 0.039
     - 2.090
     - 1.854
     - 0.080
   * - ldm_top own sinks
     - slow
     - 4629
     - 4.445
     - 4.538
     - 4.748
     - 0.303
     - 4.986
     - 4.223
     - 0.648
   * - ldm_top own sinks
     - fast
     - 4629
     - 1.908
     - 1.970
     - 2.118
     - 0.210
     - 2.224
     - 1.813
     - 0.364
   * - ldm_top 256x32 SRAMs
     - slow
     - 4
     - 4.522
     - 4.602
     - 4.693
     - 0.171
     - 4.927
     - 4.296
     - 0.446
   * - ldm_top 256x32 SRAMs
     - fast
     - 4
     - 1.977
     - 2.005
     - 2.024
     - 0.047
     - 2.125
     - 1.878
     - 0.190
   * - all sinks
     - slow
     - 19009
     - 4.445
     - 4.583
     - 4.748
     - 0.303
     - 4.986
     - 4.223
     - 0.663
   * - all sinks
     - fast
     - 19009
     - 1.908
     - 1.975
     - 2.118
     - 0.210
     - 2.224
     - 1.813
     - 0.364

Not checked
-----------

- The top is not signed off, because its die is over the goal, and the skew with the derates leaves 37 ps to its limit (run T29).
- The scan shift simulation runs without delays. It checks every flop's place in its chain against the listing and passes every chain of both levels on the netlists of runs P20 and T29.
- The top's DRC leaves out the kit's extra rules, as its release run does for a block of over 10,000 cells.
- The ``core_clk`` clock tree arcs (``min_clock_tree_path`` and ``max_clock_tree_path``) of the top's Liberty views are not ordered as their names say, and the cause was not looked into. The insertion of the block's sinks is given by the table above and by the latency model.
- No ATPG has been run.

Power connection
----------------

The supplies are ``VDD`` and ``VSS``. At the top they are TopMetal2 straps over the whole die, and the block expects to be fed at points on those straps on a 500 um grid, as the chip's bumps would land. The SRAM array supply is joined to ``VDD`` inside the block, and no other supply is needed. The 3% static IR drop limit of the block is measured from these feed points, so the drop of the chip's supply network up to them is outside it. TopMetal2 over the block is taken by the grid, and signals of the chip cannot cross the block on it.
