Design review
=============

The plan was checked before design work by working concrete cases through it. Each row gives a case that failed on the plan, its severity, the change that followed and the test or run that covers it. Rows 1 to 11 come from the first check of the plan and rows 12 to 15 from a second one. Row 16 comes from the first runs of the top bench, and rows 17 to 22 from a check of the strip, the clock targets and the routed ECO of the top after runs T3 and T4. Rows 23 to 25 come from a check of the read wait state of the AHB slave, the bridge pipeline, the scan order and the south port windows, all of which changed after RTL freeze. Row 26 comes from a check of the floorplan of the top with the reorder SRAMs in two pairs, which also changed after RTL freeze. The fixes of rows 12 to 15 are specified in Interface and behaviour.

.. list-table::
   :header-rows: 1
   :widths: 3 37 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With a 16-NUC core and a 64-NUC enhanced layer, a block of 4,050 cells gives 24,300 LLRs, or 3,037.5 beats. With beats packed across blocks, the last four LLRs waited for the next block's first cancelled cell, some 63,000 cycles later at the channel's peak rate, and were lost if the channel stopped. QPSK over 16-NUC (1,012.5 beats) failed alike.
     - serious
     - A beat carries whole cells only, and the last beat of a block leaves with the block's last cell with its unused lanes zero.
     - the partition bench's latency run on the last cell of a 16-NUC block, and the modulation pair runs of both benches
   * - 2
     - With dense packing a 64-NUC cell waited for the next cell's LLRs, which put the enhanced latency at 18 cycles on 4 units, 22 on 3 and 26 on 2, outside the limit for part of the accepted range.
     - serious
     - Whole-cell beats remove the wait. The budget is 14 cycles on 4 units and 18 on 2.
     - ``enh_latency_cycles`` in the partition bench's latency run
   * - 3
     - Both reorder slots held codewords of channels 0 and 1 while the decoder, unable to return channel 2 with ``dec_ready`` low, stopped taking LLRs. The core packer of channel 0 filled, a core cell in the shared engine could not leave, enhanced work stopped and the slots were not freed.
     - serious
     - A layer's cell is issued only when its packer has room. The decoder must take LLRs without waiting on ``dec_ready``, as the integration notes state.
     - the stall runs of both benches, with LLR readies and ``dec_valid`` held low for long stretches
   * - 4
     - A change from 16-NUC at one gain to QPSK at another, with up to four blocks waiting for decode, arrived word by word in the live configuration. The core demapper mixed settings, and the cancel unit and the reorder used the new ones on blocks demapped with the old.
     - serious
     - Two banks in the partition and in the reorder's group order table, a switch at a block's first cell, a bank bit carried by each block and returned as ``core_llr_bank``, and an apply that waits while its bank is in use.
     - the apply runs of both benches, with new modulations and gains while blocks are in flight
   * - 5
     - With toggle handshakes reset separately, a fabric reset after a completed apply made request and acknowledge differ and copied reset values into a running partition. A fabric reset during a copy fed reset or metastable words to the configuration.
     - serious
     - A four-phase level handshake that is idle when both sides are low, which is their reset state. Copies go to the idle bank, and staging writes get ERROR while an apply is busy. Row 13 tightens the test for a complete copy.
     - the top bench's core reset and fabric reset runs during an apply
   * - 6
     - A core reset in mid-codeword, with the decoder and the time deinterleavers running on, left the decoder holding part of a codeword while the block restarted at beat 0. Stale codewords then cancelled the wrong blocks or held a reorder slot indefinitely.
     - serious
     - ``core_rst_n`` resets the whole core domain, the neighbours included, as the integration notes state. The reorder drops a codeword whose channel has no block waiting for it.
     - the top bench's core reset run in mid-traffic, with the decoder model reset by ``core_rst_n`` and an access in the first cycle after
   * - 7
     - With a 4.0 ns mean insertion, a 0.5 ns spread and branches shared only at the root, 5% OCV gave 4.25 x 1.05 - 3.75 x 0.95 = 0.90 ns of skew against the 0.7 ns limit.
     - serious
     - Delay goes into a shared root segment ahead of the first split. The unshared part is at most 2.7 ns and the spread 0.35 ns, which gives 0.62 ns with derates. Skew is reported as spread and with derates.
     - the flat insertion and skew script at both corners
   * - 8
     - With the neighbours built to 5.1 ns of insertion and this block's port registers at 4.0 ns, an LLR output changed about 1.2 ns before the decoder's capture edge at slow, which failed the decoder's hold with 0 ns minimum port delays.
     - serious
     - Mean insertion is 4.6 ns at slow (4.83 ns with late derate), and the neighbours are taken to match within 0.3 ns, as the integration notes state.
     - the flat insertion and skew script, and the port budgets in the sign-off timing
   * - 9
     - The plan quoted the address hold of the 2048x64 macro (0.85 ns at slow). The Liberty of the PDK gives 1.05 / 0.41 ns on ``A_DIN`` and ``A_BM``, and 0.91 / 0.36 ns on the 256x32, which leaves about 1.0 ns to add on each data pin at slow.
     - moderate
     - The figures are corrected, and about two delay cells per data pin are planned at the pin edge, about 2% of the partition's cell area.
     - the hold buffer script (limit 10%) and hold at both corners in sign-off
   * - 10
     - At 21 um2 a cell, the 11,000 cells of the top fill 33% of a 150 um strip, and 54% would need a strip of 103 um, lower than the 118.78 um macros.
     - moderate
     - The top is register-heavy (about 6,900 flops), and the strip is sized from its measured area at 54%, about 175 um, with the macro row (about 130 um) as its floor. A binding floor is a listed miss.
     - the utilization script at the first synthesis and on each placed top, and the floorplan check in CI
   * - 11
     - The units of the partition summed to 15,450 cells at 4 units, and issuing whole cells takes ``ceil(16/u) + ceil(4/u)`` cycles (8 on 3 units, 5 on 5) instead of the stated ``ceil(20/u)``.
     - moderate
     - The estimates are re-based to 17,000 cells at 4 units (two banks, a larger enhanced demapper), and the engine issues distance slots so that ``ceil(20/u)`` holds.
     - the cell count of the first synthesis, and ``cell_cycles`` in the workload runs
   * - 12
     - The top could not tell when a partition was done with a configuration bank, because ``cfg_*`` had no return signal. With ``enh_llr_ready`` low near the end of a block, the block's last cells could still sit in the cancel stages after all credits had returned, and an apply then overwrote the bank they were about to be demapped with.
     - serious
     - The partition drives ``cfg_ready``, which is low while a block still uses the idle bank (from its first cell until its last enhanced LLRs are weighted) or a loaded bank waits to become active. The bridge starts a copy only while it is high.
     - the partition bench's apply run and the top bench's apply run, with the apply waiting while ``enh_llr_ready`` is held low near a block's end
   * - 13
     - The bridge tested the synchronized request only three cycles after the last word. A short ``hresetn`` pulse and a quick new apply within one copy therefore left a bank of old and new words marked valid.
     - serious
     - The synchronized request must stay high from the first word until three cycles after the last. Otherwise the copy is abandoned, nothing is loaded, and the next request starts again from word 0.
     - the top bench's fabric reset run, with a one-cycle ``hresetn`` pulse during a copy and an apply in the first cycle after the reset
   * - 14
     - The rule that no stored block uses the bank let a copy start into a bank that was loaded but not yet the input bank, so a second apply overwrote a bank that the input was about to switch to.
     - serious
     - ``cfg_ready`` is also low while a loaded bank waits to become the input bank, and a loaded bank becomes the input bank at once when the input is between blocks, so that an idle channel does not hold up the next apply.
     - the apply runs of both benches, with a second apply before the switch
   * - 15
     - With the slave's address-phase register still in the synchronized reset, a transfer accepted on the bus in the first cycle after ``hresetn`` (``hready`` high from another slave) was not captured and was lost with an OKAY response.
     - moderate
     - The address-phase register is reset by ``hresetn`` directly, which the system releases synchronously to ``hclk``. A transfer captured while the register file is still in reset is held with ``hreadyout`` low until it leaves reset.
     - the top bench's run with the first access after ``hresetn`` and ``hready`` driven by another slave
   * - 16
     - The plan accepted 2 to 6 distance units. With four channels busy, each of the two reorder slots is held until its partition has taken the block's last tuple, so each channel holds a slot about half of the time and its sustained cycles per cell approach twice the partition's. The top bench's workload gave 25.3 cycles per cell at 2 units and 17.8 at 3, against the limit of 15.7.
     - serious
     - ``DISTANCE_UNITS`` is 4 (12.8 cycles per cell in the same run), the smallest count that meets the limit. The partition's cell count then lies above its estimate, which the README records.
     - ``cell_cycles`` in the top bench's workload run
   * - 17
     - Placed at 54%, the top's first global route overflowed by 7,572, 91% of it between x = 2,500 and 4,500 um over and above the 256x32 row, where Metal5 is the only layer along the strip. The strip was raised in height over its whole length for a shortage along 1.8 mm, and neither a partial blockage over the row, a wider strap pitch over the macros nor skid buffers held under their partitions was tried.
     - moderate
     - The strip stays sized for 43% in this run, and the 54% target is a listed miss. The local fixes at 54% are listed as open work.
     - run T4's placement study, ``top_utilization`` in the pending list
   * - 18
     - With the strip sized for 42% and the floorplan check reading the same figure as its upper bound, a finished top at about 42.7% (run T3's growth after the tree) would fail the check for being closer to the specification.
     - moderate
     - The strip is sized for 43% finished, with 28% for the tree, the repair and the hold buffers (run T3 grew 27%). The strip height is unchanged at 325.08 um.
     - ``make final-checks`` and the floorplan check in CI
   * - 19
     - The tree stage aimed the means only. Its estimate put the latest sinks of the top 0.43 ns after the mean of the top at slow and 0.74 ns at fast, which with the routed lags gives 5.14 ns of insertion and 0.98 ns of derated skew. The late sinks hung on a leaf at the centre of the strip that drove a clock gate 2.5 mm away.
     - serious
     - Clock gates move to their registers, and the top's sinks are split into eight bins along the strip, each built by the tree builder from a separate tap on a balanced binary spine. The sinks of the top then spread over 0.22 ns at slow in the estimate.
     - the tree stage's insertion report and ``make flat-timing`` (insertion and skew table at both corners)
   * - 20
     - The lags of run T3 (0.37 ns to the partition pins, 0.21 ns to the top's sinks) came from another placement and another tree. An error of 0.12 ns in the pin lag alone adds 0.12 ns to the spread.
     - moderate
     - The ECO measures the routed tree and pads the early branches of the top to the mean of the partitions. The root segment is not corrected after routing, which stays open.
     - ``make flat-timing``
   * - 21
     - Padding is balanced at the slow corner, where a buffer counts 0.12 ns, and gives about 0.043 ns at fast, while the partition's insertion scales by 0.45. Each pad leaves its sink about 0.011 ns earlier at fast, and run T3's worst hold path read -0.006 ns in the flow against -0.082 ns flat.
     - serious
     - The ECO repairs hold with a margin of 0.1 ns. Padding at both corners is not done.
     - ``make flat-timing``, hold at fast on the LLR ports
   * - 22
     - No top stage times mode ``shift``, in which the reset ports reach the flops directly with a minimum input delay of 0. Run T3's flat shift hold was -0.075 ns at fast, on the same LLR output path as its functional miss.
     - moderate
     - The functional hold repair covers the paths that both modes share. A repair in mode ``shift`` is not done and is listed as open.
     - ``make flat-timing`` and sign-off in mode ``shift``
   * - 23
     - With the top's segment last in chains 0 to 7, ``scan_out[0]`` to ``scan_out[7]`` are driven by the lockup latches of the top and no longer through ``u_channel*/scan_out``, whose false path was their only cut in mode ``func``. The latch launches on the falling edge even with ``scan_en`` held at 0, so the 4.6 ns output delay leaves 5.787 - 4.6 - 0.347 = 0.84 ns for the latch, its wire and the late derate on the launch clock. The latch takes about 0.5 ns at slow and the derate 0.23 ns. A global placement of run T5's netlist with the changed port and stitching scripts, without timing-driven placement or repair, put the latches 0.23 to 4.0 mm from their ports. With ideal clocks seven of the eight ports failed setup by 0.14 to 5.37 ns, and the eighth kept 0.08 ns before the derate.
     - moderate
     - Mode ``func`` cuts every ``scan_out`` port with the partition's written reason, because ``scan_en`` gates each chain's end and the top bench holds ``scan_out`` low in every functional run. The comment on the cut through ``u_channel*/scan_out`` is corrected, since those pins now drive the top's first flops.
     - sign-off timing in mode ``func`` at the slow corner, and the top bench's check of ``scan_out`` on RTL and netlists
   * - 24
     - In mode ``shift`` the hop from the top's last latch to its port has 20 - 16 - 1.2 = 2.8 ns before the derate, while the hop from the partition's latch into the top's first flop has about 20 ns. The stitcher places the latch at the chain's last flop, and a chain can end on the far side of its slab. All terminals of chains 0 to 7 lie near x = 6,015 um under ``u_channel3``, and in the placement of row 23 the cut across x gave each chain a separate slab. Chains 1, 5 and 7 ended 3.5 to 4.0 mm from their ports, which failed setup in mode ``shift`` by 2.69 to 3.41 ns with ideal clocks. The hop into the top's first flop kept 11.2 to 12.5 ns of setup slack on the same chains.
     - serious
     - For a chain that passes the partitions, the stitcher places the lockup latch and its AND at the ``scan_out`` port, so that the long wire falls between the last flop and the latch, on a path of a whole shift cycle, and the latch drives only the short wire to the port.
     - sign-off timing in mode ``shift`` at the slow corner
   * - 25
     - The specification calls the bridge's capture register the only one that samples the ``hclk`` domain. The reorder also loads the entry word of each of its eight group order rings from ``staging_order`` through a mux on ``order_index``, and each bank's ``core_mod`` bit straight from the staging modes word, on every ``order_write`` of words 0 to 8. A crossing test written from that sentence would leave out these 248 flops.
     - minor
     - The sentence names the rings of the reorder and ``core_mod`` bits as the other readers of the staging registers. The staging constraint and the crossing rule already start at every staging flop, so timing and sign-off are unchanged.
     - the crossing check on the final netlist
   * - 26
     - The pairs were chosen from run T8's first global routes after placement. There the row held the decoder, LLR and AHB ports in 400 um windows beside it and overflowed by 37,896 at 43%, while the pairs overflowed by 581 with 800 um windows and by 319 with every port free. The flow as changed keeps windows for the two LLR outputs alone. With that setting the routing stage of run T7 overflowed by 2,396 at its first global route and kept 1,650 after the router's iterations (``GRT-0115``, between x = 4,000 and 5,250 um by the right pair), and with every port free it overflowed by 3,386, so no placement of the pairs reached detailed routing. The row with its south ports free, which run T5 routed (560 before the router's iterations, 0 after, strip at 42%), was not built again on commit 5e4903b and partition P11. Run T5 had the RTL before that commit (0.68 against 0.704 mm2 of synthesized cells) and partition P10. The specification gives 37,896 against 581 as the reason for the pairs, although that compares the row in windows with the pairs.
     - serious
     - The row must be built with its south ports free, and with the LLR outputs alone in windows, on commit 5e4903b and partition P11 through the routing stage's global route and the router's iterations, and the arrangement with the lower overflow is kept. The specification is to give that comparison with the port setting of each figure.
     - the routing stage of the top, which stops above ``ROUTE_OVERFLOW_LIMIT`` or on ``GRT-0115``, with ``SRAM_ARRANGEMENT`` at row and at pairs. The row with free ports overflowed by 119,449 at its first global route and the pairs with the LLR windows by 2,396 (run T7), so the pairs stay, and neither reached detailed routing. The pairs 900 um apart about the centre overflowed by 508 and by 0 after the router's iterations, and reached detailed routing (run T11)
