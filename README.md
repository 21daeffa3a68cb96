# Mouflon-SIC

Mouflon-SIC is the layered-division-multiplexing successive-cancellation demapper of a four-channel ATSC 3.0 gateway demodulator, in IHP SG13G2 at 86.4 MHz. Each channel's cells are demapped in the core layer at once. When the shared LDPC decoder returns the core codeword, it is put back into cell order, remapped, scaled, subtracted from the stored cell, and the remainder is demapped in the enhanced layer. The partition `ldm_channel` holds one channel and is placed four times. The top `ldm_top` holds the reorder buffer, the LLR merges and the AHB-Lite registers. There are 20 SRAM macros: four 2048x64 in each partition and four 256x32 at the top.

![routed block](runs/ldm_top_final.png)

The routed block `ldm_top` of run T11 (Metal1 to Metal4 and the cell outlines): the four partitions along the north edge, each with its 2048x64 macros at its corners, and the south strip with the four 256x32 macros in two pairs 900 um apart about the clock entry.

The partition is signed off. `signoff run signoff/ldm_channel.toml` gives SIGNOFF PASS on its final database (run P11, built again as run P12 from an empty build folder with the same figures). The top is not signed off. Its sign-off run on run T11, the current RTL on partition P12, gives SIGNOFF FAIL on the scan output drivers, setup, slew and capacitance, the clocks and the die goal, and every other check passes, routing, DRC, LVS and equivalence included. The closure stage that answers those misses is in `flow/ldm_top/closure.tcl` (run T14).

## Targets and results

Partition figures are from `signoff run` on run P11 (commit 5fac0ba, `make channel-gds channel-abstract NUM_CORES=6`), which run P12 repeated with the scripts of commit 515feb1. Top figures are from `make top-signoff` and `make flat-timing` on run T11, built by `make top-gds NUM_CORES=6` from the scripts of commit 7d15001 on partition P12 (its ECO ran in a later session, with no stage script changed). Bench figures are from the RTL of commit 5e4903b. Runs are recorded in [runs/runs.rst](runs/runs.rst). Timing is with extracted parasitics, 5% OCV and the uncertainty, slow corner 1.08 V and 125 C for setup, every corner for hold.

| target | limit | measured | run | state |
|---|---|---|---|---|
| partition setup and hold, `func` and `shift` | met at slow, typical and fast | setup +0.292 ns, hold +0.032 ns (fast) | P11 | met |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, DRC 0 markers, LVS clean, router 0 violations | P11 | met |
| partition outline | die at most 3,325,000 um2 | 1,689.12 x 1,961.82 um, 3,313,749 um2, 52.4% finished | P11 | met |
| top setup and hold (sign-off, Liberty views of the partition) | met | setup -0.300 ns (channel 3's core skid buffer to `u_core_merge.merged_data`), hold -0.0002 ns (fast, one endpoint) | T11 | open |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: structure (`scan_out[0]` to `[7]` written with two drivers), slack, electrical (8 slew pins at up to 4.336 ns against 2.507, 3 capacitance pins at up to 356 fF against 300), clocks, die goal. Routing, DRC, LVS, antennas, parasitics, equivalence, IR drop and power pass | T11 | open |
| flow against sign-off, every mode and corner | within 50 ps | within 48 ps (setup at fast), 0 to 2 ps elsewhere | T11 | met |
| top outline | die at most 15,610,000 um2 | 6,916.32 x 2,322.02 um, 16,059,835 um2 | T11 | open |
| flat timing across both levels | met | `func` setup -0.300 ns, hold -0.098 ns (fast); `shift` hold -0.107 ns (fast) | T11, `make flat-timing` | open |
| sustained cycles per cell (`cell_cycles`) | at most 15.7 | 5 (partition), 12.83 (top, worst channel) | benches | met |
| enhanced latency (`enh_latency_cycles`) | at most 18 | 14 | partition bench | met |
| insertion delay, port to every sink | at most 5.1 ns | 4.551 to 5.563 ns flat at slow, the top's own sinks 5.038 to 5.563 ns | T11, `make flat-timing` | open |
| skew over all instances and the top | at most 0.7 ns | spread 1.012 ns, 1.342 ns with the derates (slow) | T11, `make flat-timing` | open |
| clock pins and port registers (sign-off) | clock pin slew at most 150 ps at typical, port registers within 0.6 ns of the mean | 404 ps at 46 pins; `hclk` port registers 0.707 ns after the mean | T11 | open |
| partition clock spread | (part of the skew budget) | latency model 1.550 to 1.746 ns at slow (0.196 ns) | P11 | |
| latency model against flat insertion | within 150 ps | 20 ps at most, all four instances, three corners | T11, `make flat-timing` | met |
| hold buffers | under 10% of cell area | partition 0.54% (224 cells at the tree stage), top 3.20% (1,775 cells, 28,985 um2) | P11, T11, `make hold-area` | met |
| static IR drop | 1.5% per level | partition 0.07% (0.86 mV), top 0.09% (1.07 mV, 70 feed points a supply on a 500 um grid) | P11, T11 | met |
| partition utilization | 52% | 52.4% | P11, floorplan check | met |
| top utilization (south strip) | 54% | sized for 43%; at 54% the first global route overflowed by 7,572 (T4), 8,528 with the macros in pairs (T8), 612,708 with per-channel regions (T8) and 2,021 after placement and 6,107 after the tree with the pairs about the centre (T12) | T4, T8, T12 | open |
| partition cells | estimate 17,000, ceiling 34,000 (1.5 times at synthesis) | 40,262 logic cells | P11 | within the ceiling's 1.5 times, well over the estimate |
| top cells | estimate 11,000, ceiling 22,000 | 21,861 logic cells, 23,478 cells at synthesis | T11 | over the estimate |
| scan shift through every chain | every chain intact | partition 8 chains pass; top: the 2 `hclk` chains pass, the 8 `core_clk` chains come out 578 flops short, bypassing the top's segment through the `scan_out` net name | P10, T11, `make channel-scan-shift top-scan-shift` | open |
| four-state reset simulation | no control output unknown | both levels pass | `make reset-x` | met |
| RTL coverage | 90% of lines and branches | 99.3% and 98.8% (partition), 99.3% and 98.9% (top) | P11, T11 | met |
| mutants | 26 of 30, 14 of 20 in control logic | partition 30 of 30 and 19 of 20; top 26 of 30 and 18 of 20 | P11, T11 | met |

`DISTANCE_UNITS` is 4. At 2 units the partition would be nearest its estimate (32,929 logic cells), but the top's throughput then misses its limit (25.3 cycles per cell at 2 units, 17.8 at 3, 12.83 at 4), because two reorder slots serve four channels. The partition lies well above its 17,000-cell estimate at every count, mainly in the datapath (exact distances, six CSI weightings a cycle and the cancel multipliers). See [runs/b1_distance_units.rst](runs/b1_distance_units.rst) and row 16 of the design review.

## Open

- The top is not signed off ([runs/t11_top_inner_pairs.rst](runs/t11_top_inner_pairs.rst)). Every failing check stands in [signoff/pending](signoff/pending) with its figure.
- Clock tree. After routing, the top's own sinks came 0.83 ns later than the tree stage estimated and the partition pins 0.38 to 0.55 ns later, against allowances of 0.21 and 0.37 ns, so the top's sinks sit half a nanosecond behind the partitions, and channels 0 and 1 0.15 ns behind channels 2 and 3. Flat insertion reaches 5.563 ns and the skew with the derates 1.342 ns. The closure stage takes padding buffers out of the top's late branches and pads early ones and the early partition pins (run T14). The tree stage's allowances are now run T11's measured lags, and the routed lags of that tree are not yet measured, since the first build of it to finish detailed routing (run T17) stopped before writing its database.
- Fabric clock. On run T11, four gated staging words of 24 registers each, spread over 1.1 mm, got a third level of tree and arrive 0.707 ns after the mean of the `hclk` port registers, and leaf nets of up to 1.8 mm give clock edges of up to 404 ps at typical. The tree stage now pads the earlier `hclk` branches to 0.45 ns short of the latest sink (207 buffers, the latest sink 0.434 ns after the mean on the stage's estimate), and the closure stage buffers the far sinks of the leaf nets whose edges the extraction shows over 0.2 ns at slow. Copies of the clock gates among their registers were tried at the tree stage and crowded the staging registers, so that detailed routing did not converge (run T16, [runs/t16_fabric_tree.rst](runs/t16_fabric_tree.rst)). The routed result of the new tree stage is not yet known.
- The core merge's setup path (-0.300 ns) runs from channel 3's skid buffer across about 4 mm of strip. Holding the LLR windows between the reorder pairs moved the merges to the centre but overflowed global routing (run T13), so the closure stage repairs the path on the routed database.
- The top's strip is sized for 43% against 54%. Four attempts at 54% are on record (T4, T8, T12), and the die-area goal is missed with it.
- The scan stitch left the last partition's scan output net with the port's name, so the written netlist shows a second driver on `scan_out`. The stitch now renames that net, and the closure stage renames it on a database built before (not yet through a build from placement).
- The top's mutants pass at exactly the bar (26 of 30). Survivor "top 25" in a cancel unit's stall condition meets a directed stall phase of the bench and still survives, because no rule of the specification tells its later tuple entry apart ([runs/m1_mutants.rst](runs/m1_mutants.rst)).
- The scan shift simulation checks chain lengths and the data shifted, not the order of the flops against the listing, and runs without delays. On run T11's netlist it fails the eight `core_clk` chains, for the cause of the structure failure above.
- Sign-off compares the partition's netlist with its RTL only with `scan_en` at 0, and 6 of 12,124 compare points rest on 20,000 random cycles rather than a proof (run P12).
- The top's DRC leaves out the kit's extra rules, as a release run of over 10,000 cells does ([decks] in `signoff/ldm_top.toml`).
- Since run T11's build, the stage scripts have gained the closure stage, shared procedures for the ECO's reroute and reports, the tree stage's new lag allowances and fabric padding, the stitch's net rename and shorter comments. Built again from an empty folder, they give partition P12's final database and views bit for bit (run P14) and run T11's top placement with only the `scan_out` nets renamed (runs T15 and T17). The top's detailed routing on the new tree stage ended clean in about 70 minutes on 14 threads (run T17), but no routed database of these scripts exists yet, since that routing stage stopped before writing it. The ECO and the closure stage have not run on them, and the closure stage has never finished a run.
- Release build (runs P14 and T17, `make signoff NUM_CORES=6 ROUTE_THREADS=14` in a clean clone, scripts of commit bb23c42) ran to the end. Partition: SIGNOFF PASS (28 passed, 6 not applicable). Top: SIGNOFF FAIL on one stale pending row only (structure now passes, so its row is removed), open on slack (setup +0.015 ns, hold -0.331 ns at slow and -0.308 ns at fast, 22 to 48 endpoints, the worst a scan hop between `hclk` staging words after the closure stage's far-sink clock buffers), clocks (`hclk` port registers 0.656 ns after the mean, clock pin slew 432 ps at typical on 33 pins), electrical (2 slew and 5 capacitance pins, the worst 461 fF) and the die goal. Routing, DRC, LVS, equivalence, IR drop and the benches pass. Own checks: scan shift of both levels, four-state reset, hold area, floorplan checks and every bad-input case pass; flat timing fails on the hold above, insertion 5.214 ns (the top's own sinks) and skew with the derates 0.962 ns, with the latency model within 54 ps; `top-sources-check` fails because the committed feed points are not yet those of this grid. The table above still shows run T11 and is to be replaced by these figures. Release 1.0 is not yet declared.
- The two demappers have about 20 lines of the same shape, and the partition's ECO still routes globally in full.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | the partition and top testbenches |
| `model/` | the bit-true Python model and the generators of the bench vectors |
| `tests/cases/` | vectors and check inputs that the project writes (generated files say by what) |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages for each level |
| `scripts/` | the floorplan check, the project's own sign-off scripts (flat timing, hold area, scan shift, feed points), the layout and congestion pictures and the cell count of each unit |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and their records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, OpenROAD-flow-scripts (in `$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `make -j3 ci` | the test command: the model's self-test and the four-state reset simulation, both benches with coverage and mutants under `signoff`, both levels through placement with `signoff run --early` and the floorplan check |
| `make channel-gds channel-abstract` | the partition through routing, ECO, final database, GDS and its views for the top (LEF, Liberty one corner a session, clock latency model) |
| `make top-gds` | the top through its clock tree, routing, ECO, closure pass, timing ECO, final database and GDS (`ROUTE_THREADS=14` gives the detailed router 14 threads, as in the release build) |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on the partition (beside the top's build) and on the top (fed at points taken from its final grid), a comparison of those points with `signoff/ldm_top.sources.toml`, and the project's own checks and their bad inputs. Every step runs even after one has failed, a summary line per step follows, and make fails if any step failed |
| `make handoff` | the hand-off views of both levels in `build/handoff` from the final databases: GDS, LEF, netlist, Liberty and SPEF at slow, typical and fast, the SDC of each mode, the partition's clock latency model and port budgets, and a `README.txt` with each file's source, the commit and the date |
| `make reset-x`, `make channel-scan-shift top-scan-shift`, `make flat-timing hold-area final-checks` | the project's own checks, each also run on a bad input by `make own-check-cases` |
| `python3 model/gen_channel_cases.py`, `python3 model/gen_top_cases.py` | regenerate the bench vectors |
| `yosys -c scripts/unit_cells.tcl` | the cells of each unit of both levels from a hierarchical synthesis, for the specification's unit tables |
