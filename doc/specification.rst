Mouflon-SIC specification
=========================

Mouflon-SIC is the layered-division-multiplexing (LDM) successive-cancellation demapper of a four-channel ATSC 3.0 gateway demodulator. It is built in IHP SG13G2 and runs at 86.4 MHz, which is 12.5 times the 6.912 MHz sample rate. Each of the four 6 MHz channels delivers cells (I, Q and CSI) from its time deinterleaver. The core layer of each cell is demapped on arrival, and its LLRs go to the shared LDPC decoder outside the block. When the decoded core codeword returns, it is put back into cell order, remapped to core points, scaled by the injection-level gain and subtracted from the stored cell. The remainder is renormalized and demapped in the enhanced constellation.

The ports, registers, number formats and the arithmetic of the demappers and of the cancellation are specified in Interface and behaviour and are not repeated here. The RTL is frozen (see Sign-off). The figures in this document are plan figures and estimates. Measured results are recorded with the runs.

Levels and units
----------------

The block has two levels. The partition ``ldm_channel`` holds one channel. It is hardened once and placed four times, as ``u_channel0`` to ``u_channel3``. The top ``ldm_top`` holds what the channels share. The four instances are identical and take no parameter override, and the channel number is added at the top, in the LLR merge.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - SRAM macros
   * - partition
     - ``ldm_channel``
     - ``u_channel0`` to ``u_channel3``
     - 17,000 each
     - four ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` each
   * - top
     - ``ldm_top``
     - 1
     - 11,000
     - four ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   * - block
     -
     -
     - 79,000
     - 20

Partition units:

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - cells (estimate)
     - cells (synthesized)
   * - ``ldm_cell_input``
     - cell port register, block marks and cell count, bank of each block
     - 300
     - 761
   * - ``ldm_cell_buffer``
     - ring of 16,384 cells in the four 2048x64 SRAMs, write pairing, prefetch of the next stored cell, read registers at the macros
     - 1,500
     - 1,449
   * - ``ldm_distance_engine``
     - ``DISTANCE_UNITS`` copies of ``ldm_distance_unit``, each giving the distances of one point in a two-stage pipeline, and the slot issue logic
     - 1,200 a unit, 4,800 at 4 units
     - 13,360
   * - ``ldm_core_demapper``
     - QPSK or 16-NUC max-log LLRs from the engine's distances, CSI weighting, saturation to 6 bits
     - 1,500
     - 4,708
   * - ``ldm_cancel``
     - tuple to core point, scaling by the cancel gain, subtraction, renormalization
     - 2,200
     - 5,049
   * - ``ldm_enh_demapper``
     - QPSK, 16-NUC or 64-NUC running bitwise minima, LLR differences, CSI weighting
     - 3,500
     - 12,021
   * - ``ldm_llr_packer`` (two)
     - whole cells per beat, output buffer, free-space count for the issue logic
     - 700 each
     - 830 and 845
   * - ``ldm_tuple_input``
     - four-entry tuple FIFO and credit return
     - 150
     - 114
   * - ``ldm_channel_config``
     - two banks of the channel's constellation points, gains and modes, loaded over ``cfg_*``
     - 1,600
     - 1,236
   * - total
     -
     - 16,950
     - 40,373

Top units:

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - cells (estimate)
     - cells (synthesized)
   * - ``ldm_ahb_regs``
     - AHB-Lite slave and the staging register file (``hclk`` domain)
     - 5,500
     - 6,695
   * - ``ldm_config_bridge``
     - apply handshake for each channel, copy of the staging registers into the idle banks of the partition and of the reorder
     - 700
     - 1,040 each, 4,162 for four
   * - ``ldm_reorder``
     - two banks of the group order table for each channel, slot allocation, scatter writes, column reads, tuple registers, credits, bank queues
     - 3,200
     - 8,791
   * - ``ldm_llr_merge`` (two)
     - skid buffer for each channel, round-robin per beat, channel tag
     - 800 each
     - 1,049 each
   * - ``ldm_sync``, ``ldm_reset_sync``
     - synchronizers and reset release
     - 100
     - 6 (the reset synchronizers; the 17 ``ldm_sync`` are counted in their units)
   * - total
     -
     - 11,100
     - 21,753

The synthesized counts come from a hierarchical synthesis of each level at commit 5e4903b (``yosys -c scripts/unit_cells.tcl``) with the flow's cells and area script, without the buffers that the flow removes. The totals lie within 1% of the flat flow's logic cells (40,262 and 21,861). The partition is 2.4 times its estimate, and the difference lies in the arithmetic, which the estimates counted as small. Each distance unit squares the differences and sums of 12-bit coordinates exactly, for three 26-bit distances a point, and the engine has four. The enhanced demapper keeps the bitwise minima of 64-NUC and weights six LLRs by CSI in each cycle. The core demapper weights its LLRs in the same way, and the cancel unit multiplies by the gain and renormalizes. The top is twice its estimate, mainly in the reorder and in the four bridges. The scatter writes of the reorder rotate 64-bit beats, and its eight group order rings hold 2,160 flops. Each bridge has a select over 528 staging bits and its capture and port registers.

SRAMs, clock gates and synchronizers are instantiated only through the wrappers ``ldm_sram_2048x64``, ``ldm_sram_256x32``, ``ldm_clock_gate`` (``sg13g2_slgcp_1``), ``ldm_sync`` and ``ldm_reset_sync``. The SRAM wrappers tie the BIST inputs low and ``A_DLY`` high.

Distance units
~~~~~~~~~~~~~~

``DISTANCE_UNITS`` is set in ``ldm_pkg``. It is planned at 4 and accepted from 2 to 6. Both layers of one cell need at most 20 distance slots (4 for the 16-NUC core and 16 for the 64-NUC enhanced layer). Because the engine issues slots rather than whole cells, a cycle can carry the end of one cell and the start of the next, and a cell takes ``ceil(20 / DISTANCE_UNITS)`` cycles for both layers. In the plan, the value is set after the first synthesis, within its range, to bring the partition nearest 17,000 cells. The throughput of the partition and the enhanced latency hold over the whole range:

.. list-table::
   :header-rows: 1

   * - units
     - cycles per cell
     - Mcells/s per partition
     - enhanced latency (cycles)
   * - 2
     - 10
     - 8.64
     - 18
   * - 3
     - 7
     - 12.3
     - 16
   * - 4 (plan)
     - 5
     - 17.28
     - 14
   * - 5
     - 4
     - 21.6
     - 14
   * - 6
     - 4
     - 21.6
     - 13

A channel peaks at 5.5 Mcells/s, which is 86.4 / 5.5 = 15.7 cycles per cell. The latency column is the budget below with ``ceil(16 / DISTANCE_UNITS)`` issue cycles.

The top narrows the range. Its two reorder slots serve four channels, and a slot is held until its partition has taken the last tuple of the block, which is sent at the enhanced rate of the partition. With all channels busy, each channel therefore holds a slot about half of the time, and its sustained cycles per cell approach twice the partition's. The top bench's workload measured 25.3 cycles per cell at 2 units, 17.8 at 3 and 12.8 at 4, against the limit of 15.7. ``DISTANCE_UNITS`` is therefore 4, the smallest count at which the top meets its throughput, although the partition then lies well above its 17,000-cell estimate (see the README for the measured count).

Data flow
---------

Core path
~~~~~~~~~

A cell is registered at the north port of its partition, where ``ldm_cell_input`` counts it into its block and records the block's bank. The cell is written to the cell buffer (two cells to a 64-bit word) and queued for the distance engine. The engine folds the cell into the first quadrant and computes its distances to the first-quadrant points of the core constellation. The core demapper forms the max-log LLRs, weights them by CSI and saturates them to 6 bits. The core packer puts whole cells into 48-bit beats, and the last beat of a block leaves with its last cell. A core block is 2,025 beats in either core modulation.

At the top, the core and enhanced merges each take beats from the four partitions through a two-beat skid buffer per channel, grant one beat at a time round-robin and add the channel tag.

Cancellation path
~~~~~~~~~~~~~~~~~

The decoder returns each core codeword as 64-bit beats in decoder order. The information groups of 360 bits come in order and the parity groups follow in the quasi-cyclic order of the code's double-diagonal parity part (Conflict Resolution by Matrix Reordering for DVB-S2, -T2, -C2 LDPC Decoders, section Matrix structure). The reorder buffer scatters each beat into block-interleaver columns by the group order table of the block's bank, so that one read gives one column bit of 64 consecutive cells. From these reads it sends one tuple per cell (2 bits for QPSK, 4 for 16-NUC) to the partition over a one-cycle hop. Credits keep the four-entry tuple FIFO of the partition from overflowing.

The partition pairs each tuple with its stored cell, which the cell buffer has already read ahead. The cancel unit maps the tuple to its core point, scales it by the cancel gain, subtracts it from the cell and renormalizes the residual. The enhanced demapper then uses the same engine, and the enhanced packer forms the enhanced beats.

The engine serves both layers. A cell of one layer is issued only when the packer of that layer has room, so a stalled LLR port does not hold the engine for the other layer. The order of issue is given in Interface and behaviour, section Engine arbitration.

Configuration banks
~~~~~~~~~~~~~~~~~~~

Each partition keeps two banks of its constellation points, gains and modes in ``ldm_channel_config``, and the reorder keeps two banks of the group order table for each channel. An apply is started by a register write in the ``hclk`` domain. ``ldm_config_bridge`` then copies the staging registers into the idle banks, one word a cycle over ``cfg_*``, and a copy starts only while the partition holds ``cfg_ready`` high. Each block carries the bank that was the input bank at its first cell. The partition sends that bank with its core beats (``core_llr_bank``), and the top queues one bank bit per core block for each channel and pops it when the codeword of that channel returns. The reorder and the cancel unit therefore use the bank that the block was demapped with. The rules are in Interface and behaviour, sections Configuration banks and Apply.

The bridge copies through three register stages. A one-hot word select, shifted once per word, gates one 24-bit staging word into an AND-OR tree with no decoder in front of it. The output of the tree is registered in a capture register. This register samples the ``hclk`` domain, as do the group order rings of the reorder and its ``core_mod`` bits when they load from the staging registers. Each such path is bounded by one core period in the constraints. A second register drives ``cfg_valid``, ``cfg_addr`` and ``cfg_data`` to the partition and ``order_write`` and ``order_index`` to the reorder. The reorder picks its group order words from the staging registers by ``order_index`` in the following cycle, in which the pin registers of the partition take ``cfg_*``. A word therefore reaches ``cfg_*`` one cycle after it is selected. The load word follows three cycles after the last word, so the last capture is four cycles ahead of the load. The synchronized request is checked at every edge from the start of the copy up to the load. A whole copy takes 25 cycles from the start to the load word.

The one-hot select and the capture register were added after RTL freeze. In the routed top of run T5 the copy ran from a binary word index through its decoder and the mux over the strip into ``cfg_data`` within one cycle, and it missed setup at the slow corner by 0.97 ns.

Register access
~~~~~~~~~~~~~~~

The AHB-Lite slave registers the address phase (``phase_valid``, ``phase_word``, the write flag and the size check) and answers from that register in the data phase. A write is taken in its one data-phase cycle, and the gated clock of the staging word loads it at the end of that cycle. A read takes two data-phase cycles. In the first, ``hreadyout`` is low and the read mux over all staging and status registers is registered into ``hrdata``. In the second, ``hreadyout`` is high and ``hrdata`` drives the port straight from that register. An ERROR response takes its usual two cycles and no read cycle is added. A transfer taken before the register file has left reset first waits for it. ``hrdata`` holds its value between reads.

The read cycle was added after RTL freeze. In the routed top of run T5 the read mux ran from the address-phase register across the staging registers of the whole strip to the ``hrdata`` port against its 9 ns output delay, and it missed setup at the slow corner by 0.97 ns.

Latency budget
~~~~~~~~~~~~~~

The enhanced latency is counted as defined in Interface and behaviour, section Timing figures, from the load of the tuple register at the top. The budget below is for a 64-NUC enhanced cell on 4 units without contention.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - hop to the partition's tuple register
     - 1
   * - tuple FIFO to the cancel unit, stored cell already prefetched
     - 1
   * - core point and gain multiply, subtraction, renormalizing multiply
     - 3
   * - issue of 16 distance slots on 4 units
     - 4
   * - distance unit pipeline
     - 2
   * - minima update and LLR difference
     - 1
   * - CSI weighting and saturation
     - 1
   * - packer and output register
     - 1
   * - total
     - 14

A 64-NUC cell fills a beat by itself and does not wait for the next cell. A 16-NUC or QPSK cell waits for at most one or three further cells, each issued in one cycle on 4 units, and stays within 14 cycles. On 2 units the issue takes 8 cycles and the total is 18, which is the limit.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro (w x h, um)
     - count
     - organization
     - read access, slow / typical / fast (ns)
     - hold, address and controls, slow / fast (ns)
     - hold, ``A_DIN`` and ``A_BM``, slow / fast (ns)
   * - cell buffer
     - ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` (784.48 x 626.70)
     - 4 per partition
     - 4 x 2,048 words of two 30-bit cells, a ring of 16,384 cells (two QPSK blocks of 8,100 or four 16-NUC blocks of 4,050)
     - 9.0 / 5.4 / 3.3
     - 0.85 / 0.34
     - 1.05 / 0.41
   * - reorder buffer
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (416.64 x 118.78)
     - 4 at the top
     - two codeword slots, each a pair of macros used as 256 x 64 = 16,384 bits (16,200 used)
     - 5.1 / 3.1 / 1.9
     - 0.85 / 0.34
     - 0.91 / 0.36

The figures are the Liberty values of the PDK at the smallest slew and load.

The cell buffer read binds the timing of the partition. At the slow corner it leaves 11.574 - 0.347 (uncertainty) - 9.0 x 1.05 (late derate) = 1.78 ns for the wire to the read register, its setup and the clock OCV inside the partition. The read register is therefore placed at the ``A_DOUT`` pins with no logic in between, and the SRAM clock pins are balanced to the flops' mean.

Hold on the data inputs is about 1.0 ns at the slow corner. About two ``sg13g2_dlygate4sd3_1`` (0.54 ns each at slow) are planned on each data pin, placed at the pin edge. Because the cell buffer writes full words with ``A_BM`` tied high, only its ``A_DIN`` pins need them. That is 4 x 64 x 2 = 512 cells of 16.3 um2, or 8,360 um2 and 2.0% of the partition's 0.428 mm2. The reorder writes with bit masks, and there both ``A_DIN`` and ``A_BM`` need them, which is again 512 cells and 1.5% of the top's 0.54 mm2. Both stay well under the 10% limit on hold buffers.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ports
     - period
     - domain
     - uncertainty, setup / hold
   * - ``core_clk``
     - ``core_clk`` at the top and at each partition
     - 11.574 ns (86.4 MHz)
     - datapaths, SRAMs, configuration banks, bridge
     - 0.347 / 0.05 ns
   * - ``hclk``
     - ``hclk`` at the top
     - 20 ns (50 MHz), and ``hclk`` may stop while no apply is busy
     - AHB slave and staging registers
     - 0.6 / 0.05 ns

The two clocks are asynchronous. The crossings are listed below, and each keeps a maximum-delay bound in the constraints.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - method
   * - apply request of each channel
     - ``hclk`` to ``core_clk``
     - ``ldm_sync``, four-phase level handshake, idle when request and acknowledge are both low
   * - apply acknowledge of each channel
     - ``core_clk`` to ``hclk``
     - ``ldm_sync``
   * - staging registers
     - ``hclk`` to ``core_clk``
     - held while the request is high and read by the bridge only while the synchronized request is high
   * - core reset state (``CORE_STATE``)
     - ``core_clk`` to ``hclk``
     - ``ldm_sync``
   * - status bits (applied, mark error)
     - ``core_clk`` to ``hclk``
     - levels, ``ldm_sync``

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - release
     - scope
   * - ``core_rst_n``
     - ``core_clk``
     - ``ldm_reset_sync`` at the top, which also drives the partitions' ``core_rst_n``
     - the whole core domain of the block, and outside it the time deinterleavers and the decoder
   * - ``hresetn``
     - ``hclk``
     - ``ldm_reset_sync``, except the AHB address-phase register, which ``hresetn`` resets directly
     - AHB slave, staging registers, apply requests

Both resets are asserted asynchronously. What a reset of one domain alone does is specified in Interface and behaviour, section Resets.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 11.574 ns, ``hclk`` 20 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns (25 MHz)

In ``shift`` the setup uncertainty is 1.2 ns (3% of 40 ns) and the hold uncertainty 50 ps. ``test_mode`` bypasses the reset synchronizers, and the reset ports then act directly.

Floorplan
---------

Utilization is the standard-cell area (fill, decap and tap cells aside) over the level's placement region less its macro footprints. The region of the partition is its core, and that of the top is the south strip.

Partition
~~~~~~~~~

The outline is a rectangle of 1,690 x 1,680 um. The four 2048x64 macros sit at the corners of the core, the northern pair in R0 and the southern pair in MX. The macro pins are all on one long edge, and in this arrangement each pin edge faces a logic band across the middle of the partition. A 100 um channel separates the two macros of each row. The south channel carries the south ports and the clock trunk to the band, and the north channel carries the cell port. Because the macros block Metal1 to Metal4, signals reach the band through the channels.

The core width is set by the macros and the channel, and the core height by the cell area at 52%. The core is inset from the outline by 10.08 um (21 sites) at the west and east and by 3.78 um (one row) at the north and south.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - cell area
     - 17,000 cells at 21 um2, plus 20% for the clock tree and repair
     - 0.428 mm2
   * - placement region at 52%
     - 0.428 / 0.52
     - 0.824 mm2
   * - macro footprints
     - 4 x 784.48 x 626.70 um
     - 1.967 mm2
   * - core width
     - 2 x 784.48 + 100 = 1,668.96 um, on the site grid
     - 1,669.84 um
   * - core height
     - (0.824 + 1.967) mm2 / 1,669.84 um
     - 1,671 um
   * - outline
     - 1,669.84 + 2 x 10.08 by 1,671 + 2 x 3.78, rounded up
     - 1,690 x 1,680 um
   * - logic band
     - 1,680 - 2 x 3.78 - 2 x 626.70
     - 419 um
   * - utilization at the estimate
     - 0.428 / (1.66984 x 1.67244 - 1.967)
     - 51.9%

The outline is refit from the first synthesis in the same way.

As built (run P11), the partition has 0.624 mm2 of synthesized cells, counted with scan flops, which grew by 8.3% to 0.679 mm2 through the tree, the repair and the hold buffers in run P10. The outline is held to the locked die-area goal of 3,325,000 um2, so the core is 1,668.96 x 1,954.26 um (517 rows) and the die 1,689.12 x 1,961.82 um, or 3,313,749 um2. The finished partition is at 52.4%, since one more row would break the goal. The logic band is 700.86 um high.

Top
~~~

The four partitions sit in a row along the north edge, all in R0, 40 um apart and 20 um from the die edges. A 20 um band above them holds the north port buffers. The south strip holds the four 256x32 macros with their pins facing the logic of the strip. The reorder and merge logic sit around the macros and the AHB logic near the south ports. The merge skid buffers and tuple repeaters of each channel sit under its partition.

As built, the macros sit in two pairs at the south edge of the strip, 900 um apart about the centre, with the pair of slot 0 on the west. The clock enters between them. The shared logic of the reorder then lies within about 1 mm of both slots. With each pair under the channel between the two outer partitions on its side, the logic of the reorder gathered by one pair and reached the other across the staging registers. The first global route after the tree then overflowed by 4,118 against 431 (run T9). In one row at the centre, with the south ports held beside it, the first global route of the placed top overflowed by 37,896 at 43% (run T8). The Metal5 straps of the macro grid stand 40 um apart over the macros, because only Metal5 is left there for wires along the strip. The core LLR outputs sit in an 800 um window west of the west pair and the enhanced LLR outputs in one east of the east pair, so that the output registers of each merge stay together. The other south ports are free along the edge, clear of the macros.

The strip height follows from the cell area of the top at 54%. The top is register-heavy, with about 6,900 flops in the staging registers and the group order tables, and its area is estimated from the flops rather than from an average cell. The estimate is replaced by the first synthesis, and the outline is fixed from it.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - die width
     - 2 x 20 (edges) + 4 x 1,690 (partitions) + 3 x 40 (channels)
     - 6,920 um
   * - top cell area
     - 6,900 scan flops at 69 um2 (0.476 mm2) and about 4,100 other cells at 15 um2 (0.062 mm2)
     - 0.54 mm2
   * - strip region at 54%
     - 0.54 / 0.54
     - 1.00 mm2
   * - reorder macro footprints
     - 4 x 416.64 x 118.78 um
     - 0.198 mm2
   * - strip height
     - (1.00 + 0.198) mm2 / 6,880 um (die width less the edges) = 174 um, rounded up
     - 175 um
   * - strip floor
     - 118.78 um macro row with halos above and below
     - about 130 um
   * - die height
     - 20 (north band) + 1,680 (partitions) + 20 (channel above the strip) + 175 (strip)
     - 1,895 um
   * - die area
     - 6,920 x 1,895 um
     - 13.11 mm2

If the floor binds, the strip stays at the floor and the utilization miss is listed with its figure. The outline becomes a goal on ``die_area_um2`` at RTL freeze.

As built, the strip is sized for 43% when finished, and the 54% target is listed as a miss. The synthesized top of commit 5e4903b has 0.704 mm2 of cells with its flops counted as scan flops. A further 28% is added for the tree, the repair and the hold buffers (run T3 grew by 27%), so 54% would give a strip of 272.16 um and 43% gives 332.64 um. At 54% the first global route after placement overflowed by 7,572 with the macros in one row (run T4), by 8,528 with them in pairs under the outer channels, by 612,708 with the logic of each channel held under its partition (run T8), and by 2,021 with the pairs about the centre, 6,107 after the tree (run T12). With the partitions of run P11 (1,961.82 um), the die is 6,916.32 x 2,322.02 um, or 16,059,835 um2 against the goal of 15,610,000 um2, and at 54% it would still be 15,641,000 um2.

Pins and layers
~~~~~~~~~~~~~~~

The cell port of the partition is at the center of its north edge, and all other partition pins, the clock included, are at the center of its south edge. At the top, the cell port of each channel is on the north edge above its partition, and all other ports are on the south edge with ``core_clk`` at the south center.

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
   * - partition
     - Metal1 to Metal5
   * - top
     - up to TopMetal1 outside the partitions, with TopMetal2 left to the power grid

Clock plan
----------

``core_clk`` enters at the south center and runs through a shared root segment to a split in the strip. From the split a placed H-tree runs 1,730 um to the center of each pair of partitions and then 865 um to the clock pin of each partition. These lengths follow from the partition pitch of 1,690 + 40 = 1,730 um, and all four branches have the same length and the same buffers. The H-tree is routed on Metal5 and TopMetal1 with double width and spacing. The flops and SRAMs of the top hang on a separate branch from the split, with delay cells to match the partitions. In the partition a trunk runs up the south channel to the center of the band, and clock tree synthesis builds the rest in clusters of at most 8, the fanout limit in the Liberty of the PDK. SRAM clock pins are balanced to the mean of the flops, not on an early macro tree.

.. list-table::
   :header-rows: 1

   * - segment
     - target at slow
   * - ``core_clk`` port through the shared root segment
     - 1.9 ns
   * - H-tree branch from the split to each partition clock pin
     - 1.2 ns
   * - partition clock pin to its flops and SRAM clock pins
     - 1.5 ns
   * - split to the top's flops and SRAMs
     - 2.7 ns
   * - arrival spread over the sinks of all four instances and the top
     - 0.35 ns

Delay is added in the root segment, ahead of the split, because all sinks share it and clock reconvergence pessimism removal credits it. It adds insertion without adding OCV skew. The unshared part of any path is then at most 1.2 + 1.5 = 2.7 ns. The figures derive as follows, with 5% OCV:

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - value
     - limit
   * - mean insertion
     - 1.9 + 2.7
     - 4.6 ns
     -
   * - mean insertion, late derate
     - 4.6 x 1.05
     - 4.83 ns
     - 5.1 ns
   * - latest sink, late derate
     - (4.6 + 0.175) x 1.05
     - 5.01 ns
     - 5.1 ns
   * - skew with derates
     - (2.7 + 0.175) x 1.05 - (2.7 - 0.175) x 0.95
     - 0.62 ns
     - 0.7 ns

The insertion margin is 0.09 ns at the latest sink and the skew margin 0.08 ns. Skew is reported both as the arrival spread at each corner and with the derates, and both must be within 0.7 ns. The pair segments of the H-tree are shared by two instances, and pessimism removal credits them too. The figures above are therefore bounds.

The partition latency model gives the insertion from the partition clock pin to its sinks (minimum and maximum) at each corner, taken from the routed partition. The clock tree and timing of the top read it, and it must match the flat extracted insertion at all four instances within 150 ps.

Hold is tightest on the tuple hop to ``u_channel1`` and ``u_channel2``, whose wires are short, and on the LLR ports. The hop from the read register of the reorder to the tuple register of a partition takes one cycle by the read schedule. It runs up to 2.7 mm to ``u_channel0`` and ``u_channel3`` in the plan (2,595 um along the strip and the rise to the pin) and about 2.8 mm in the strip as built. Between the top and a partition the unshared clock paths carry 2 x 0.05 x 2.7 = 0.27 ns of OCV.

Partition port budgets are 60% of the period (6.94 ns) for inputs and outputs at first. They are replaced by figures from the placed top.

The ``hclk`` tree of the top is built by clock tree synthesis from the port. Sign-off holds every register on an AHB port path within 0.6 ns of their mean arrival. Each staging word has one clock gate in the RTL, and the 24 registers of a word are placed over up to a millimetre of the strip, so some gates get a tree of their own one level deeper than the rest. The tree stage therefore pads the earlier fabric branches to within 0.45 ns of the latest sink, mostly ahead of the clock gates, so that a whole word shares each padding buffer.

As built, flat at slow on run T28 with partition P19, the segments measure as follows. The top's register trees come out later after routing than the tree stage allows for, so the ECO, the closure pass and the timing ECO pad and upsize its branches on extracted parasitics until its own sinks sit at the partitions' mean. Once routed, the western half of the H-tree is 0.18 ns slower than the eastern half, and the closure pass pads the eastern partition pins up to the western pair. The insertion pass, the last stage before the final database, then takes two buffers out of the shared root segment, which moves every sink 0.25 ns earlier, pads the top's branches that are earlier than the partitions' earliest sink and takes padding out above the top's latest sinks.

.. list-table::
   :header-rows: 1

   * - point
     - planned at slow
     - measured at slow (mean)
   * - end of the shared root segment
     - 1.9 ns
     - 0.88 ns (the flow's extraction), followed by 0.60 ns of delay buffers on the partitions' branch alone
   * - partition clock pins
     - 3.1 ns
     - 2.90 to 2.94 ns
   * - partition pin to its sinks
     - 1.5 ns
     - 1.67 to 1.70 ns (latency model 1.65 ns)
   * - partition sinks
     - 4.6 ns
     - 4.57 to 4.64 ns
   * - the top's own sinks
     - 4.6 ns
     - 4.54 ns (4.45 to 4.75 ns)

Power
-----

The supplies are ``VDD`` and ``VSS``. The SRAM pins ``VDD!`` and ``VDDARRAY!`` are on ``VDD``, and ``VSS!`` is on ``VSS``.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - static IR drop limit
   * - partition
     - Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply pins, TopMetal1 straps that are the partition's supply pins
     - 1.5%
   * - top
     - TopMetal2 straps over the whole die, joined to the partitions' TopMetal1 straps by vias alone, TopMetal1 and Metal5 straps and Metal1 rails over the strip
     - 1.5%

The top is fed at points on its TopMetal2 straps on a 500 um grid, where the bumps of the chip would land. Because the drop in the partition adds to the drop at the top, the 3% limit on each rail is shared as 1.5% in the partition and 1.5% at the top.

The measured static drop is 0.07% (0.86 mV) in the partition (run P16) and 0.09% (1.07 mV) at the top (run T19), 0.16% in all.

Scan
----

The design is full scan with ``sg13g2_sdfrbp_1``, and the clock gates take their test enable from ``scan_en``. Shift runs at 25 MHz on both clocks.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - content
   * - partition
     - 8 (``scan_in[7:0]``, ``scan_out[7:0]``)
     - the partition's flops, each chain ending in a lockup latch (``sg13g2_dllrq_1``)
   * - top, chains 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chain k of ``u_channel0``, ``u_channel1``, ``u_channel2`` and ``u_channel3`` in turn, then a segment of the top's ``core_clk`` flops
   * - top, chains 8 and 9
     - ``scan_in[9:8]``, ``scan_out[9:8]``
     - the ``hclk`` flops

The instances sit on different branches of the clock tree, so each chain segment (each partition chain, the ``core_clk`` segment of the top after ``u_channel3`` and both ``hclk`` chains) ends in a lockup latch that holds its last bit for half a shift cycle. The latch takes the last flop's output through an AND with ``scan_en``, so that ``scan_out`` and the links between the partitions are constant in functional mode. The latch launches on the falling edge and would otherwise need half a cycle at the port.

The segment of the top follows the partitions, so that ``scan_in[k]`` reaches ``u_channel0`` directly and each partition scan input keeps the driver that the RTL gives it. With the segment ahead of ``u_channel0`` (run T5), the equivalence check found the eight scan inputs of ``u_channel0`` driven by the last latch of the segment instead of the port.

The chains are stitched by location after global placement (``flow/scan_stitch.tcl``), and the chain listing of each level is written beside its database. The first stage of a synchronizer stands directly ahead of its second stage in the same chain, so that its output reaches no other flop, and no chain ends on it.

Verification and sign-off
-------------------------

Reference model
~~~~~~~~~~~~~~~

A bit-true Python model (``model/ldm_model.py``) follows Interface and behaviour. It writes the vectors for both benches into ``tests/cases/``.

Benches
~~~~~~~

The partition bench (``ldm_channel_tb``) drives cells, tuples and configuration words directly and measures the enhanced latency. The top bench (``ldm_top_tb``) programs the registers over AHB and runs all four channels. Its decoder model returns the transmitted core codeword in decoder order, shares ``core_rst_n`` and takes LLRs without waiting on ``dec_ready``. Each bench has at most twelve runs, and all runs together take under 40 s.

.. list-table::
   :header-rows: 1

   * - run
     - partition bench
     - top bench
   * - workload: sustained traffic, gives ``cell_cycles`` and the activity for power
     - one channel
     - all four channels
   * - all six pairs of core and enhanced modulation
     - yes
     - yes
   * - latency: ``enh_latency_cycles`` on each cell, the last cell of a 16-NUC block included
     - yes
     -
   * - apply with new modulations and gains while blocks are in flight, with the apply held off while ``enh_llr_ready`` is low near a block's end, and a second apply before the switch
     - loads over ``cfg_*``
     - over AHB
   * - core reset alone, in mid-traffic and during an apply, then an access in the first cycle after
     - yes
     - yes
   * - fabric reset alone, in mid-traffic and as a one-cycle ``hresetn`` pulse during a copy, then an apply in the first cycle after
     -
     - yes
   * - first AHB access after ``hresetn``, with ``hready`` driven by another slave
     -
     - yes
   * - stall: ``core_llr_ready``, ``enh_llr_ready`` and ``dec_valid`` low for long stretches
     - LLR readies and tuples
     - yes
   * - full and empty cell buffers
     - yes
     - yes

.. list-table::
   :header-rows: 1

   * - figure
     - bench
     - run
     - limit
     - plan
   * - ``cell_cycles``: sustained engine cycles per cell and partition, both layers, worst channel
     - both
     - workload
     - at most 15.7
     - 5
   * - ``enh_latency_cycles``: worst enhanced latency
     - partition
     - latency run only
     - at most 18
     - 14

Sign-off
~~~~~~~~

Sign-off is the ``signoff`` command, configured in ``signoff/`` for ``ldm_channel`` and for ``ldm_top``. ``ldm_channel`` is signed off first and ``ldm_top`` after it, each in ``func`` and ``shift`` at the slow and fast corners with extracted parasitics and 5% OCV. The limits are the specification's and are not relaxed. At RTL freeze the outline joins them as a goal, and coverage joins the CI checks. Until the design is signed off, each miss stands in ``signoff/pending`` with its figure.

RTL freeze is declared with the first whole sign-off runs of both levels. Line and branch coverage are then above 98% at both levels, against the 90% required, and coverage runs in CI. A later change of the RTL needs a reason from a sign-off or flow report, a review finding or a failing test, and is recorded in the design review.

CI runs ``signoff run --only lock,design,bench``, with mutants from the first landing whose bench passes, and ``signoff run --early`` on each level. It also runs the flow through global placement of ``ldm_channel`` and a script that holds the placed design and the flow settings to this floorplan and scan plan (utilization, keep-outs, pin sides, macro orientation, chains and routing layers). ``make signoff`` rebuilds both levels from a clean checkout to GDS and runs ``signoff`` and the scripts below. It takes hours and runs outside CI. The design is signed off when one such run gives SIGNOFF PASS at both levels and the scripts pass.

Scripts of the project cover what ``signoff`` does not measure:

.. list-table::
   :header-rows: 1

   * - script
     - measures
     - limit
   * - reset simulation (``make reset-x``)
     - four-state simulation (Icarus) of each level from reset
     - no control output unknown after reset
   * - scan shift (``make channel-scan-shift top-scan-shift``)
     - a pattern shifted through each chain of both levels
     - each chain delivers its pattern intact
   * - flat timing (``make flat-timing``)
     - setup and hold across both levels with extracted parasitics, slow and fast, ``func`` and ``shift``
     - no violation
   * - insertion and skew (``make flat-timing``)
     - insertion and skew per instance and per macro group at slow and fast, flat
     - insertion at most 5.1 ns, skew at most 0.7 ns as spread and with derates
   * - latency model (``make flat-timing``)
     - the partition latency model against flat extracted insertion at each instance
     - within 150 ps
   * - hold buffers (``make hold-area``)
     - hold buffer area over standard-cell area, per level
     - under 10%
   * - utilization (``make final-checks``)
     - standard-cell area over the placement region less macros
     - 52% partition, 54% top
