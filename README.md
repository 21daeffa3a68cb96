# Mouflon-SIC

Mouflon-SIC is the layered-division-multiplexing successive-cancellation demapper of a four-channel ATSC 3.0 gateway demodulator, in IHP SG13G2 at 86.4 MHz. Each channel's cells are demapped in the core layer at once. When the shared LDPC decoder returns the core codeword, it is put back into cell order, remapped, scaled, subtracted from the stored cell, and the remainder is demapped in the enhanced layer. The partition `ldm_channel` holds one channel and is placed four times. The top `ldm_top` holds the reorder buffer, the LLR merges and the AHB-Lite registers. There are 20 SRAM macros: four 2048x64 in each partition and four 256x32 at the top.

![routed block](runs/ldm_top_final.png)

The routed block `ldm_top` of run T29 (commit 6ca79cd), Metal1 to Metal4 and the cell outlines: the four partitions along the north edge, each with its 2048x64 macros at its corners, and the south strip with the four 256x32 macros in two pairs 900 um apart about the clock entry.

The latest complete build is one `make signoff NUM_CORES=6 ROUTE_THREADS=14` of commit 6ca79cd from a clean checkout on an empty build folder (runs P20 and T29), followed by `make handoff`. It was stopped once in the top's closure pass and resumed from its saved stages with no file changed, so every stage ran at that one commit. It gave every figure of the build before it (runs P19 and T28) and the same layout. The partition is signed off: `signoff run signoff/ldm_channel.toml` gives SIGNOFF PASS (29 passed). **The top is not signed off**: `signoff run signoff/ldm_top.toml` gives SIGNOFF OPEN on the die-area goal alone, with the other 29 checks passed, and of the project's own checks only the floorplan check fails, on the top's utilization (43.52% against its 43.5% ceiling). The top meets setup and hold at sign-off and flat in both modes, meets insertion and skew across both levels, and passes routing, DRC, LVS, IR drop and equivalence. The throughput goal is judged on its own and met (12.83 cycles per cell, runs T29 and T30). The die goal cannot be met with the strip sized as it is (three attempts at 54% are on record), so the top stays unsigned until the strip is rearranged. Every open item is listed below and in [signoff/pending](signoff/pending) with its figure and cause.

The hand-off views are those that `make handoff` built from this build (commit 6ca79cd, runs P20 and T29). Every Liberty view of both levels is characterised at its corner with that corner's own parasitics. The commits after 6ca79cd change only documents.

## Targets and results

Partition figures are from run P16, the release 1.0 build of commit 2eb1425 (`signoff` 1.6d), which runs P17 to P20 repeated. Top figures are from run T29 (commit 6ca79cd, `make signoff` from a clean checkout) where the row names it, and otherwise from run T19, the release 1.0 build, whose stages up to the timing ECO runs T28 and T29 repeated to the picosecond. A row may name an earlier run that no later build measured again. Bench figures are from the RTL of commit 5e4903b, which is the RTL of every run named here. Runs are recorded in [runs/runs.rst](runs/runs.rst), the release build in [runs/t19_release_build.rst](runs/t19_release_build.rst). Timing is with extracted parasitics, 5% OCV and the uncertainty, slow corner 1.08 V and 125 C for setup, every corner for hold.

| target | limit | measured | run | state |
|---|---|---|---|---|
| partition setup and hold, `func` and `shift` | met at slow, typical and fast | setup +0.292 ns, hold +0.032 ns (fast) | P16 | met |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (the lock check among them), DRC 0 markers, LVS clean, router 0 violations | P20 | met |
| partition outline | die at most 3,325,000 um2 | 1,689.12 x 1,961.82 um, 3,313,749 um2 | P16 | met |
| top setup and hold (sign-off, Liberty views of the partition) | met | setup +0.019 ns (slow); hold +0.003 ns (fast), both modes | T29 | met |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass (routing, DRC, LVS, antennas, parasitics, clocks, electrical, equivalence, IR drop, power, slack and the benches); open only on the die goal | T29 | open |
| flow against sign-off | within 50 ps | the timing ECO's own extraction and sign-off agree on setup (+0.011 ns) and hold (+0.053 ns at slow, +0.017 ns at fast) to the picosecond; every mode and corner within 48 ps on run T11 | T19, T11 | met |
| top outline | die at most 15,610,000 um2 | 6,916.32 x 2,322.02 um, 16,059,835 um2 | T19 | open |
| flat timing across both levels | met | `func` setup +0.019 ns, hold +0.050 ns (slow) and +0.003 ns (fast); `shift` setup +1.769 ns, hold +0.050 ns and +0.003 ns | T29, `make flat-timing` | met |
| sustained cycles per cell (`cell_cycles`) | at most 15.7 | 5 (partition), 12.83 (top, worst channel) | benches | met |
| enhanced latency (`enh_latency_cycles`) | at most 18 | 14 | partition bench | met |
| insertion delay, port to every sink | at most 5.1 ns | 4.986 ns with the late derate (4.748 ns without) at `u_enh_merge.gen_skid[0].gen_entry[0].entry_value[22]`; partitions' latest sinks 4.902 to 4.973 ns with the derate; partitions' mean sinks 4.570 to 4.637 ns, the top's own sinks 4.445 to 4.748 ns, 256x32 clock pins 4.522 to 4.693 ns | T29, `make flat-timing` | met |
| skew over all instances and the top | at most 0.7 ns | spread 0.303 ns, 0.663 ns with the derates (slow); 0.210 and 0.364 ns at fast | T29, `make flat-timing` | met |
| clock pins and port registers (sign-off) | clock pin slew at most 150 ps at typical, port registers within 0.6 ns of the mean | 147 ps at `u_ahb_regs.hrdata[6]`, no pin over; `hclk` port registers at most 0.532 ns from the mean at slow, `core_clk` port registers 0.167 ns (at most 0.5) | T29 | met |
| partition clock spread | (part of the skew budget) | latency model 1.550 to 1.746 ns at slow (0.196 ns) | P16 | |
| latency model against flat insertion | within 150 ps | 54 ps at most (`u_channel2` at slow), all four instances, three corners | T29, `make flat-timing` | met |
| hold buffers | under 10% of cell area | partition 0.62% (259 cells), top 2.98% (1,672 cells, 27,303 um2) | P20, T29, `make hold-area` | met |
| static IR drop | 1.5% per level | partition 0.07% (0.86 mV), top 0.09% (1.07 mV, 70 feed points a supply on a 500 um grid) | P16, T29 | met |
| partition utilization | 52% | 52.4% | P16, `make final-checks` | met |
| top utilization (south strip) | 54% | sized for 43%; at 54% the first global route overflowed by 7,572 (T4), 8,528 with the macros in pairs (T8), 612,708 with per-channel regions (T8) and 2,021 after placement and 6,107 after the tree with the pairs about the centre (T12) | T4, T8, T12 | open |
| top placement against its own sizing (floorplan check) | at most half a point over the strip's 43% | 43.52% (913,690 um2 of cells) after the timing ECO's 97 hold buffers, the margin pass's 2 upsized registers and the insertion pass's 17 padding buffers | T29, `make final-checks` | open |
| partition cells | estimate 17,000, ceiling 34,000 (1.5 times at synthesis) | 40,262 logic cells, 79,404 cells at synthesis | P16 | over the estimate |
| top cells | estimate 11,000, ceiling 22,000 | 21,861 logic cells, 23,478 cells at synthesis | T19 | over the estimate |
| scan shift through every chain | every chain intact, every flop in its listed place | both levels pass, 8 `core_clk` chains and 2 `hclk` chains at the top | P20, T29, `make channel-scan-shift top-scan-shift` | met |
| four-state reset simulation | no control output unknown | both levels pass | T29, `make reset-x` | met |
| RTL coverage | 90% of lines and branches | 99.3% and 98.8% (partition), 99.3% and 98.9% (top) | P16, T29 | met |
| mutants | 26 of 30, 14 of 20 in control logic | partition 30 of 30 and 19 of 20; top 26 of 30 and 18 of 20 | P16, T29 | met |

`DISTANCE_UNITS` is 4. At 2 units the partition would be nearest its estimate (32,929 logic cells), but the top's throughput then misses its limit (25.3 cycles per cell at 2 units, 17.8 at 3, 12.83 at 4), because two reorder slots serve four channels. The partition lies well above its 17,000-cell estimate at every count, mainly in the datapath (exact distances, six CSI weightings a cycle and the cancel multipliers). See [runs/b1_distance_units.rst](runs/b1_distance_units.rst) and row 16 of the design review.

## Open

- The top is not signed off. Every failing check stands in [signoff/pending](signoff/pending) with its figure.
- The top's strip is sized for 43% against 54%. Three attempts at 54% are on record (T4, T8, T12), and the die-area goal is missed with it. After the timing ECO, the margin pass and the insertion pass the placement is 43.52% full, just over the half point above its sizing that the floorplan check allows (runs T28 and T29).
- The closure pass and the timing ECO each route about 1,000 to 3,400 nets again. A first version of the timing ECO padded the `hclk` branches with 329 buffers among the staging registers, and its detailed routing stalled at about 120 shorts (run T18).
- The top's mutants pass at exactly the bar (26 of 30). Survivor "top 25" in a cancel unit's stall condition meets a directed stall phase of the bench and still survives, because no rule of the specification tells its later tuple entry apart ([runs/m1_mutants.rst](runs/m1_mutants.rst)).
- The scan shift simulation runs without delays. Since commit 0306da5 it also checks every flop's place in its chain against the listing, and the bad input `tests/cases/scan_shift/swapped_flops.case` fails it. That version has passed on the final netlists of runs P17, T23, P19, T28, P20 and T29.
- Sign-off compares the synthesized netlists with the RTL only with `scan_en` at 0, and in the partition 6 of 12,124 compare points rest on 20,000 random cycles rather than a proof (runs P16 and P20), 64 in run P17 from the same RTL and scripts. The final netlists are proved equal to the synthesized ones.
- The top's DRC leaves out the kit's extra rules, as a release run of over 10,000 cells does ([decks] in `signoff/ldm_top.toml`).
- In the top's Liberty views the `core_clk` clock tree arcs that `write_timing_model` writes are not ordered as their names say (at slow, `min_clock_tree_path` 4.172 ns against `max_clock_tree_path` 2.771 ns for the falling edge, run T29), while the top's own sinks lie between 4.445 and 4.748 ns. The cause was not looked into ([runs/t29_corner_views.rst](runs/t29_corner_views.rst)).
- Hold at fast is +0.003 ns at sign-off on a staging scan hop, clock pin slew 147 ps against 150 and the skew with the derates 0.663 ns against 0.7 (runs T28 and T29), all thin. After routing the western half of the H-tree is 0.18 ns slower than the eastern half, and the closure pass pads the eastern partition pins to match instead of mending the western wire.
- The two demappers have about 20 lines of the same shape, the insertion pass's bypass of a buffer repeats eight lines of the closure pass's padding trim, and the partition's ECO still routes globally in full.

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
| `make top-gds` | the top through its clock tree, routing, ECO, closure pass, timing ECO, margin pass, insertion pass, final database and GDS (`ROUTE_THREADS=14` gives the detailed router 14 threads, as in the release build) |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on the partition (beside the top's build) and on the top (fed at points taken from its final grid), a comparison of those points with `signoff/ldm_top.sources.toml`, and the project's own checks and their bad inputs. Every step runs even after one has failed, a summary line per step follows, and make fails if any step failed |
| `make handoff` | the hand-off views of both levels in `build/handoff` from the final databases: GDS, LEF, netlist, Liberty and SPEF at slow, typical and fast, the SDC of each mode, the partition's clock latency model and port budgets, and a `README.txt` with each file's source, the commit and the date |
| `make reset-x`, `make channel-scan-shift top-scan-shift`, `make flat-timing hold-area final-checks` | the project's own checks, each also run on a bad input by `make own-check-cases` |
| `python3 model/gen_channel_cases.py`, `python3 model/gen_top_cases.py` | regenerate the bench vectors |
| `yosys -c scripts/unit_cells.tcl` | the cells of each unit of both levels from a hierarchical synthesis, for the specification's unit tables |
