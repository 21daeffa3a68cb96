# Mouflon-SIC

Mouflon-SIC is the layered-division-multiplexing successive-cancellation demapper of a four-channel ATSC 3.0 gateway demodulator, in IHP SG13G2 at 86.4 MHz. Each channel's cells are demapped in the core layer at once. When the shared LDPC decoder returns the core codeword, it is put back into cell order, remapped, scaled, subtracted from the stored cell, and the remainder is demapped in the enhanced layer. The partition `ldm_channel` holds one channel and is placed four times. The top `ldm_top` holds the reorder buffer, the LLR merges and the AHB-Lite registers. There are 20 SRAM macros: four 2048x64 in each partition and four 256x32 at the top.

![placed top](runs/ldm_top_place.png)

The placed top (run T2): the four partitions along the north edge and the south strip with the reorder SRAMs, coloured by placement density.

The design is not signed off. Both levels are placed at full size on their designed floorplans, and the partition has had a first, exploratory route. The top's clock tree and routing, GDS and the whole sign-off run are still to come.

## Targets and results

Layout figures are from commit f526de1 and bench figures from commit eb6e72f (the RTL is the same in both), in the runs named, which are recorded in [runs/runs.rst](runs/runs.rst). Timing before the clock tree has ideal clocks, 5% OCV and the setup uncertainty at the slow corner (1.08 V, 125 C).

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock | 11.574 ns (86.4 MHz) | setup WNS +0.05 ns (partition), +0.427 ns (top), placed, ideal clocks | P3, T2 | open until routed |
| hold, slow and fast corners | met | -0.39 ns (partition), -0.494 ns (top) before the tree, not repaired | P3, T2 | open |
| sustained cycles per cell (`cell_cycles`) | at most 15.7 | 5 (partition), 12.83 (top, worst channel) | partition and top bench workloads | met |
| enhanced latency (`enh_latency_cycles`) | at most 18 | 14 | partition bench latency run | met |
| partition cells | estimate 17,000, ceiling 34,000 | 40,352 logic cells at synthesis | P3 | well over the estimate, see below |
| top cells | estimate 11,000, ceiling 22,000 | 20,728 logic cells at synthesis | T2 | over the estimate |
| partition utilization | 52% | 45.9% placed (die 1,689.12 x 2,044.98 um) | P3 | open until the tree and repair |
| top utilization (south strip) | 54% | 49.4% placed (die 6,916.32 x 2,333.36 um, strip 260.82 um) | T2 | open until the tree and repair |
| insertion delay | at most 5.1 ns | no clock tree yet | | open |
| skew over all instances and the top | at most 0.7 ns | no clock tree yet | | open |
| hold buffers | under 10% of cell area | no hold repair yet | | open |
| static IR drop | 1.5% per level | not run | | open |
| latency model against flat insertion | within 150 ps | no model yet | | open |
| RTL coverage | 90% of lines and branches | passes at both levels | CI | met |
| mutants | 26 of 30, 14 of 20 in control logic | partition 30 of 30 and 19 of 20, top 26 of 30 and 19 of 20 | CI | met |

`DISTANCE_UNITS` is 4. At 2 units the partition would be nearest its estimate (32,929 logic cells), but the top's throughput then misses its limit (25.3 cycles per cell at 2 units, 17.8 at 3, 12.83 at 4), because two reorder slots serve four channels. The partition lies well above its 17,000-cell estimate at every count, mainly in the datapath (exact distances, six CSI weightings a cycle and the cancel multipliers). See [runs/b1_distance_units.rst](runs/b1_distance_units.rst) and row 16 of the design review.

## Open

- A first pass of the partition's clock tree and routing (run P4, [runs/p4_partition_route.rst](runs/p4_partition_route.rst)) routed with no router or antenna violation, setup +0.59 ns and hold -0.04 ns after extraction, but with 2.04 ns of insertion against the plan's 1.5 ns and logic in the macro channels. The placement changes it calls for (blockages over the channels, read registers at the SRAM pins) are not made yet.
- The top's clock tree (shared root segment and H-tree), the partition latency model, scan stitching with lockup latches, routing of the top, GDS and the hand-off views.
- The whole `signoff run` at both levels. Its checks that need a routed database are listed in [signoff/pending](signoff/pending).
- The top's mutants pass at exactly the bar (26 of 30). Of the four survivors, three change no output by the reasoning in [runs/m1_mutants.rst](runs/m1_mutants.rst) (not by a formal proof), and one (a stall condition in one channel's cancel unit) changes only when a tuple enters the stalled pipeline, which no port rule bounds.
- RTL freeze is not declared.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | the partition and top testbenches |
| `model/` | the bit-true Python model and the generators of the bench vectors |
| `tests/cases/` | vectors and check inputs that the project writes (generated files say by what) |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages for each level |
| `scripts/` | the floorplan check and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and their records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, OpenROAD-flow-scripts (in `$FLOW_HOME`), OpenROAD, Yosys with its built-in `read_slang`, Verilator, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `make -j3 ci` | the test command: the model's self-test, both benches with coverage and mutants under `signoff`, both levels through placement with `signoff run --early` and the floorplan check |
| `make channel-place`, `make top-place` | one level through placement (each stage is redone when its inputs' content changes) |
| `make channel-abstract` | the partition's LEF and Liberty views for the top |
| `python3 model/gen_channel_cases.py`, `python3 model/gen_top_cases.py` | regenerate the bench vectors |
