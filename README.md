# Linnet-HTV

Linnet-HTV is the hash-tree verification engine on an SSD controller's read path. It hashes every 4 KB block read from flash with salted SHA-256 and checks the digest against a tree of hash pages under a root register, fetching and verifying missing pages itself. It is one flat ASAP7 block at 800 MHz (SS, 0.63 V, 100 C) with 17 SRAM macros at three data lanes, in an L-shaped outline whose north-east notch holds the flash back end's page DMA. Two revisions are kept: A0, and B0, which changes the bank arbiter by an ECO on the routed A0 database.

![Routed A0 design, run base-route](runs/base-route.png)

The picture is the routed A0 design of run `base-route`, drawn by `make picture`: SRAM macros grey with their pin edge dark red, M2 and M3 dark green, M4 and M5 blue, M6 cyan, M7 magenta, and the notch empty.

**Status: not signed off.** The RTL is frozen at commit f3eee1d. The A0 flow has run once to GDS (run `base-route`, flow of commit 7ffbead, final report of commit 6e87c0a), and the `signoff` checks were run on it in groups with `signoff 1.6d`. Setup, hold, removal, slew, clock-pin slew, port skew and equivalence fail, power and IR drop could not run, and DRC did not finish. The equivalence failure, and the wrong verdict that the workload gives on the final netlist, come from a fault of the scan reorder that is fixed in the scripts but not yet in a routed database. The B0 ECO has not been applied to a routed database.

## Targets and results

Figures come from the RTL of commit f3eee1d with `DATA_LANES` = 3 and the flow of the commit named in each run record under `runs/`. Timing is at the slow corner in the functional mode with 5% OCV and 35 ps of setup uncertainty, on the flow's own wire estimates, so it is an estimate until sign-off extracts the layout. SRAM timing rests on typical-only fakeram views and is an estimate too.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns) at SS | setup WNS -84.5 ps, TNS -1.46 ns (34 endpoints), SHA round adders and the hit compare; +264 ps at TT | `base-route`, sign-off |
| hold, removal | every corner and mode | hold -22.0 ps at FF (14 shift hops); removal -40.4 ps from `rst_n` in shift | `base-route`, sign-off |
| ring clock, scan shift | 50 MHz asynchronous, 100 MHz | shift setup +650 ps at SS; ring paths met | `base-route`, sign-off |
| port budgets | 500, 560, 440, 440 ps; ring 10 ns | in the SDC from the mean clock arrival, `sdc` and `constrained` pass; port registers up to 81 ps from the mean against 62.5 | `base-route`, sign-off |
| clock tree | clock-pin slew 60 ps at TT | 87.2 ps on 23 of 12,551 pins (ring word gates); skew 149 ps; insertion 511 ps at SS | `base-route`, sign-off |
| SRAM clocks | about 100 ps ahead of the registers | 74 to 149 ps ahead, no hold buffer at any SRAM input | `base-cts` |
| throughput on hits | at most 1425 cycles a block | 1410 cycles (2.32 GB/s) | `make function`, bench `workload` |
| hit verdict latency | at most 6 cycles | 2 cycles; 5 queued verdicts leave in 5 cycles at 5 lanes | bench `workload`, `make lanes5` |
| SLVT share | at most 32% of cells | 7.4% of 82,504 cells in the final netlist | `make final-slvt` |
| starting utilization | 52% of the L | 51.9% of the 80,384 um2 L core | `base-place` |
| cells | about 50,000 placed (estimate) | 68,281 synthesized, 82,504 in the final netlist | `base-route` |
| scan | 16 chains, 14 on `clk`, 2 on `ring_clk` | 818 or 819 flops on `clk`, 541 and 542 on `ring_clk`; shift simulation of the final netlist passes | `make scan-shift` |
| routing layers | signals M1 to M7, M8 and M9 power | routed on M2 to M7; 2 spacing violations to the notch obstruction; LVS passes; DRC not finished (12,178 items in 11 of 224 windows, mostly via enclosure) | `base-route`, sign-off |
| static IR drop | 2% per rail | not measured: the workload fails on the final netlist | none |
| equivalence | final netlist equals synthesis | 3 of 12,551 registers differ (scan reorder fault, fixed in the scripts) | `base-route`, sign-off |
| coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | `make function` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | `make function` |
| B0 ECO | at most 400 cells, signed off | trials on the A0 tree: 344 cells added or moved, equivalence and frozen checks pass; B0 grant misses setup by about 390 ps; not run on the routed database | `make b0-eco` trials |

Passing on `base-route`: size, structure, crossings, placement, grid, macros, LVS, corners, parasitics, sdc, constrained and exceptions; antennas are not applicable in this kit. Figures come from the RTL of commit f3eee1d with `DATA_LANES` = 3. SRAM timing rests on typical-only fakeram views and is an estimate.

## What is closed and what is open

Closed: the specification and interface, the review table, the protocol models (`make model`), the RTL (frozen), the testbench with all twelve runs passing, coverage and mutants in CI, the own five-lane, four-state and scan shift simulations, the constraints of both modes with their crossings listed, the L floorplan with macros, pins and power grid by query, scan stitching and reordering, the clock tree with the SRAM clocks ahead of the registers, and a first pass of the flow to GDS with LVS passing. `make views` wrote the A0 hand-off views of `base-route` (GDS, LEF, Liberty at the slow and fast corners from a session each, netlist, SPEF and SDC), which carry its open misses.

Open, each listed in `signoff/pending`:

- Setup misses by 85 ps at the slow corner, in the SHA round's `e` and `a` adders, the message schedule and the hit compare into the verdict queue. Hold misses by 22 ps on 14 shift hops at the fast corner, and the reset synchronizers' removal check misses by 40 ps in shift.
- 78 pins exceed the 320 ps slew limit at SS, three scan ports have no port buffer, 23 clock pins of the ring's gated registers exceed 60 ps, and 124 of the 581 port registers sit more than 62.5 ps from the mean clock arrival.
- The routed database predates the fix of the scan reorder, so its equivalence check fails and the workload gives a wrong verdict on its netlist, which also stops the power and IR drop checks. The flow must be rerun from the clock tree.
- DRC on the GDS did not finish in the session, and its first windows show many via-enclosure items. Two routed nets are too close to the notch obstruction. A single complete sign-off run has not been made.
- The design has 82,504 cells against the plan's estimate of about 50,000, at the smallest lane count (3). The SHA lanes came out at about 7,300 cells against 4,300 planned, and hold repair of the shift paths adds about 6,700 buffers.
- The B0 ECO has not run on a routed database, and its grant misses setup into the A0 fill engine.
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
