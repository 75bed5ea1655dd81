# Linnet-HTV

Linnet-HTV is the hash-tree verification engine on an SSD controller's read path. It hashes every 4 KB block read from flash with salted SHA-256 and checks the digest against a tree of hash pages under a root register, fetching and verifying missing pages itself. It is one flat ASAP7 block at 800 MHz (SS, 0.63 V, 100 C) with 17 SRAM macros at three data lanes, in an L-shaped outline whose north-east notch holds the flash back end's page DMA. Two revisions are kept: A0, and B0, which changes the bank arbiter by an ECO on the routed A0 database.

![Placed A0 design, run base-place](runs/base-place.png)

The picture is the placed A0 design of run `base-place` (cell density in blue, macros grey with their pin edge red, the notch light grey).

**Status: not signed off.** The RTL is frozen at commit f3eee1d. The A0 flow runs from synthesis through scan stitching, the clock tree and global routing, and detailed routing is the stage in progress. No complete `signoff` run has been made, and the B0 ECO has not been applied to a routed database.

## Targets and results

Figures come from the RTL of commit f3eee1d with `DATA_LANES` = 3 and the flow of the commit named in each run record under `runs/`. Timing is at the slow corner in the functional mode with 5% OCV and 35 ps of setup uncertainty, on the flow's own wire estimates, so it is an estimate until sign-off extracts the layout. SRAM timing rests on typical-only fakeram views and is an estimate too.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns) at SS | setup WNS -80.5 ps, TNS -2.02 ns after the tree and the repair at global route | `base-route` |
| hold | 8 ps uncertainty, every corner | met at the 10 ps margin after the tree, -12.9 ps left after the repair at global route | `base-cts`, `base-route` |
| ring clock, scan shift | 50 MHz asynchronous, 100 MHz | constrained; `signoff run --early` passes in both modes on the placed design | `base-place` repeated with scan |
| port budgets | 500, 560, 440, 440 ps; ring 10 ns | in the SDC from the mean clock arrival | early sign-off |
| throughput on hits | at most 1425 cycles a block | 1410 cycles (2.32 GB/s) | `make function`, bench `workload` |
| hit verdict latency | at most 6 cycles | 2 cycles; 5 queued verdicts leave in 5 cycles at 5 lanes | bench `workload`, `make lanes5` |
| SLVT share | at most 32% of cells | 6.2% of the placed cells | `base-place`, floorplan check |
| starting utilization | 52% of the L | 51.9% of the 80,384 um2 L core | `base-place` |
| cells | about 50,000 placed (estimate) | 68,281 synthesized, 71,910 placed, 81,547 after the tree and hold repair | `base-cts` |
| scan | 16 chains, 14 on `clk`, 2 on `ring_clk` | 818 or 819 flops on `clk`, 541 and 542 on `ring_clk`; shift simulation passes | `make scan-shift` |
| SRAM clocks | about 100 ps ahead of the registers | 74 to 149 ps ahead, no hold buffer at any SRAM input | `base-cts` |
| routing layers | signals M1 to M7, M8 and M9 power | global route with 5 overflowed edges on M2 to M7 | `base-route` |
| static IR drop | 2% per rail | not measured | none |
| coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | `make function` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | `make function` |
| B0 ECO | at most 400 cells, signed off | RTL patch: +96 cells and 16 flops in the arbiter; ECO script written, not run on a routed database | `make b0-synth` |

## What is closed and what is open

Closed: the specification and interface, the review table, the protocol models (`make model`), the RTL (frozen), the testbench with all twelve runs passing, coverage and mutants in CI, the own five-lane, four-state and scan shift simulations, the constraints of both modes with their crossings listed, the L floorplan with macros, pins and power grid by query, scan stitching and reordering, and the clock tree with the SRAM clocks ahead of the registers.

Open, each listed in `signoff/pending`:

- Setup misses by 80 ps at the slow corner, in the SHA round's `e` and `a` adders, the message schedule and the hit compare into the verdict queue.
- Detailed routing, fill, GDS, extraction and a complete sign-off run have not finished, so DRC, LVS, antennas, IR drop and extracted timing are unmeasured.
- The design has about 81,500 cells against the plan's estimate of about 50,000, at the smallest lane count (3). The SHA lanes came out at about 7,300 cells against 4,300 planned, and hold repair of the shift paths adds about 6,700 buffers.
- The B0 ECO on the routed database and its sign-off have not run.
- Mutant survivors in the distributor's tag-busy logic and four in the cache and tracker have no test that reaches them yet.

## Using it

The project needs ORFS (in `$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff run signoff/linnet_htv.toml` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, then the flow through placement, the floorplan check and `signoff run --early` in both modes |
| `make function` | the function checks alone |
| `make place`, `make cts`, `make route`, `make finish` | the flow into `build/orfs`, one stage at a time |
| `make views` | GDS, LEF, Liberty at both corners, netlist, SPEF and SDC into `build/views` |
| `make signoff` | everything from a clean checkout: the flow to GDS, the own checks, the B0 ECO and both sign-off runs |
| `make scan-shift`, `make check-final`, `make final-slvt` | the own checks of the final layout |
| `make model` | the protocol models (outside CI, needs the `rumur` package) |
| `make lanes5`, `make xcheck` | the five-lane latency simulation and the four-state reset simulation |
| `make b0-rtl`, `make b0-bench`, `make b0-eco` | the B0 RTL copy, its bench run and the ECO on the routed A0 database |

`build/` is where everything is written. The documents are in `doc/` (start with `doc/spec.rst`), and `runs/` keeps the table of flow runs and a record of each that decided something.
