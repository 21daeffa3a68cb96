# Mouflon-SIC

Mouflon-SIC is the layered-division-multiplexing successive-cancellation demapper of a four-channel ATSC 3.0 gateway demodulator, in IHP SG13G2 at 86.4 MHz. Each channel's cells are demapped in the core layer at once. When the shared LDPC decoder returns the core codeword, it is put back into cell order, remapped, scaled, subtracted from the stored cell, and the remainder is demapped in the enhanced layer. The partition `ldm_channel` holds one channel and is placed four times. The top `ldm_top` holds the reorder buffer, the LLR merges and the AHB-Lite registers. There are 20 SRAM macros: four 2048x64 in each partition and four 256x32 at the top.

![routed block](runs/ldm_top_final.png)

The routed block `ldm_top` of run T11 (Metal1 to Metal4 and the cell outlines): the four partitions along the north edge, each with its 2048x64 macros at its corners, and the south strip with the four 256x32 macros in two pairs 900 um apart about the clock entry.

The partition is signed off: `signoff run signoff/ldm_channel.toml` gives SIGNOFF PASS on the final database of every build of the current scripts from a clean checkout (runs P14 and P15, the same database to the picosecond as run P12). The top is not signed off. The last complete `make signoff` (runs P14 and T17, scripts of commit bb23c42) gives SIGNOFF FAIL at the top on hold, the clocks, slew and capacitance, and the die goal, and every other check passes, routing, DRC, LVS, IR drop and equivalence included. The die goal cannot be met with the strip sized as it is (four attempts at 54% are on record), so the top will stay unsigned until the strip is rearranged.

## Targets and results

Partition figures are from run P15 (`make signoff NUM_CORES=6 ROUTE_THREADS=14` from a clean checkout, scripts of commit 3802bee for the partition, `signoff` 1.6d). Top figures are from run T17, the top of the same command with the scripts of commit bb23c42, unless a row names run T11 (`make top-gds NUM_CORES=6`, scripts of commit 7d15001, RTL and benches as now). Bench figures are from the RTL of commit 5e4903b, which is the RTL of both runs. Runs are recorded in [runs/runs.rst](runs/runs.rst). Timing is with extracted parasitics, 5% OCV and the uncertainty, slow corner 1.08 V and 125 C for setup, every corner for hold.

| target | limit | measured | run | state |
|---|---|---|---|---|
| partition setup and hold, `func` and `shift` | met at slow, typical and fast | setup +0.292 ns, hold +0.032 ns (fast) | P15 | met |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, DRC 0 markers, LVS clean, router 0 violations | P15 | met |
| partition outline | die at most 3,325,000 um2 | 1,689.12 x 1,961.82 um, 3,313,749 um2 | P15 | met |
| top setup and hold (sign-off, Liberty views of the partition) | met | setup +0.015 ns; hold -0.331 ns (slow), -0.308 ns (fast), 22 to 48 endpoints, the worst a scan hop between `hclk` staging words | T17 | open |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks, electrical (2 slew pins at up to 3.014 ns against 2.507, 5 capacitance pins at up to 461 fF against 300), die goal. Routing, DRC, LVS, antennas, parasitics, equivalence, IR drop, power and the benches pass | T17 | open |
| flow against sign-off | within 50 ps | the closure pass's own extraction and sign-off agree on the worst setup (+0.015 ns) and hold (-0.331 ns) at slow; every mode and corner within 48 ps on run T11 | T17, T11 | met |
| top outline | die at most 15,610,000 um2 | 6,916.32 x 2,322.02 um, 16,059,835 um2 | T17 | open |
| flat timing across both levels | met | hold -0.331 ns (slow) and -0.308 ns (fast) in `func` and `shift` | T17, `make flat-timing` | open |
| sustained cycles per cell (`cell_cycles`) | at most 15.7 | 5 (partition), 12.83 (top, worst channel) | benches | met |
| enhanced latency (`enh_latency_cycles`) | at most 18 | 14 | partition bench | met |
| insertion delay, port to every sink | at most 5.1 ns | 5.214 ns flat at slow at a `u_enh_merge` skid register (5.475 ns late); partitions' mean sinks 4.798 to 4.906 ns, the top's own sinks 4.603 to 5.214 ns, 256x32 clock pins 4.722 to 4.852 ns | T17, `make flat-timing` | open |
| skew over all instances and the top | at most 0.7 ns | 0.962 ns with the derates (slow) | T17, `make flat-timing` | open |
| clock pins and port registers (sign-off) | clock pin slew at most 150 ps at typical, port registers within 0.6 ns of the mean | 432 ps at 33 of 7,863 pins; `hclk` port registers 0.656 ns after the mean (6 of 3,205) | T17 | open |
| partition clock spread | (part of the skew budget) | latency model 1.550 to 1.746 ns at slow (0.196 ns) | P15 | |
| latency model against flat insertion | within 150 ps | 54 ps at most, all four instances | T17, `make flat-timing` | met |
| hold buffers | under 10% of cell area | passes at both levels; partition 0.54%, top 3.20% on run T11 | T17, T11, `make hold-area` | met |
| static IR drop | 1.5% per level | partition 0.07% (0.86 mV); top passes, 0.09% (1.07 mV) on run T11 | P15, T17, T11 | met |
| partition utilization | 52% | 52.4% | P15, floorplan check | met |
| top utilization (south strip) | 54% | sized for 43%; at 54% the first global route overflowed by 7,572 (T4), 8,528 with the macros in pairs (T8), 612,708 with per-channel regions (T8) and 2,021 after placement and 6,107 after the tree with the pairs about the centre (T12) | T4, T8, T12 | open |
| partition cells | estimate 17,000, ceiling 34,000 (1.5 times at synthesis) | 40,262 logic cells, 79,404 cells at synthesis | P15 | over the estimate |
| top cells | estimate 11,000, ceiling 22,000 | 21,861 logic cells, 23,478 cells at synthesis | T17 | over the estimate |
| scan shift through every chain | every chain intact | both levels pass, 8 `core_clk` chains and 2 `hclk` chains at the top | T17, `make channel-scan-shift top-scan-shift` | met |
| four-state reset simulation | no control output unknown | both levels pass | T17, `make reset-x` | met |
| RTL coverage | 90% of lines and branches | 99.3% and 98.8% (partition), 99.3% and 98.9% (top) | P15; top T11, passed again on T17 with the same RTL and benches | met |
| mutants | 26 of 30, 14 of 20 in control logic | partition 30 of 30 and 19 of 20; top 26 of 30 and 18 of 20 | P15; top T11, passed again on T17 | met |

`DISTANCE_UNITS` is 4. At 2 units the partition would be nearest its estimate (32,929 logic cells), but the top's throughput then misses its limit (25.3 cycles per cell at 2 units, 17.8 at 3, 12.83 at 4), because two reorder slots serve four channels. The partition lies well above its 17,000-cell estimate at every count, mainly in the datapath (exact distances, six CSI weightings a cycle and the cancel multipliers). See [runs/b1_distance_units.rst](runs/b1_distance_units.rst) and row 16 of the design review.

## Open

- The top is not signed off. Every failing check stands in [signoff/pending](signoff/pending) with its figure.
- Hold and the fabric clock. The closure pass put buffers at the far sinks of 57 clock nets with slow edges and repaired hold on estimates for the nets it had added. Sign-off then read hold -0.331 ns on scan hops between `hclk` staging words, whose capture clock came 0.656 ns after the mean of the `hclk` port registers, where the closure pass had seen the latest sink 0.463 ns after the mean (run T17, [runs/t17_release_build.rst](runs/t17_release_build.rst)). A timing ECO on the closure pass's own extraction now follows it, and the closure pass places its far-sink buffers ahead of its padding (run T18, [runs/t18_timing_eco.rst](runs/t18_timing_eco.rst)).
- Clock tree. The top's own sinks reach 5.214 ns at a merge skid register whose leaf net still has a slow edge (432 ps at typical), and the skew with the derates is 0.962 ns. The timing ECO upsizes the leaf drivers of slow edges and of top sinks more than 0.2 ns after the partitions' mean, and buffers clock gates with slow edges.
- Slew and capacitance. Two slew and five capacitance pins were left by the closure pass's own reroute. The timing ECO repairs them again from its extraction's report.
- The top's strip is sized for 43% against 54%. Four attempts at 54% are on record (T4, T8, T12), and the die-area goal is missed with it.
- The top's mutants pass at exactly the bar (26 of 30). Survivor "top 25" in a cancel unit's stall condition meets a directed stall phase of the bench and still survives, because no rule of the specification tells its later tuple entry apart ([runs/m1_mutants.rst](runs/m1_mutants.rst)).
- The scan shift simulation checks chain lengths and the data shifted, not the order of the flops against the listing, and runs without delays.
- Sign-off compares the synthesized netlists with the RTL only with `scan_en` at 0, and in the partition 6 of 12,124 compare points rest on 20,000 random cycles rather than a proof (run P15). The final netlists are proved equal to the synthesized ones.
- The top's DRC leaves out the kit's extra rules, as a release run of over 10,000 cells does ([decks] in `signoff/ldm_top.toml`).
- The two demappers have about 20 lines of the same shape, and the partition's ECO still routes globally in full.
- Release 1.0 is not declared. `make handoff` has not yet run on a complete build.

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
