# Linnet-HTV

Linnet-HTV is the hash-tree verification engine on an SSD controller's read path. It hashes every 4 KB block read from flash with salted SHA-256 and checks the digest against a tree of hash pages under a root register, fetching and verifying missing pages itself. It is one flat ASAP7 block at 800 MHz (SS, 0.63 V, 100 C) with 17 SRAM macros at three data lanes, in an L-shaped outline whose north-east notch holds the flash back end's page DMA. Two revisions are kept: A0, and B0, which changes the bank arbiter by an ECO on the routed A0 database.

![Routed A0 design, run keep-route](runs/keep-route.png)

The picture is the routed A0 design of run `keep-route`, drawn by `make picture`: SRAM macros grey with their pin edge dark red, M2 and M3 dark green, M4 and M5 blue, M6 cyan, M7 magenta, and the notch empty.

**Status: not signed off.** The RTL is frozen at commit f3eee1d, with one later change that keeps the SHA core and the lanes as modules through synthesis (commit 4aa9e0b, for the setup report of run `base-route`). The A0 flow ran to GDS as run `keep-route` (flow of commit 79454bf), and one complete `signoff run --record` with `signoff 1.6d` judged it. Setup now meets at the slow corner, and equivalence, the gate-level bench, power, IR drop, DRC and LVS pass. Hold at the slow corner on 61 cache bank reads, one slew pin, port skew, clock-pin slew on five registers and two router violations are open. The B0 ECO has not been applied to a routed database.

## Targets and results

Figures come from run `keep-route`: the RTL of commit 4aa9e0b with `DATA_LANES` = 3, the flow of commit 79454bf and the sign-off run recorded in `runs/signoff.csv`. Timing is from the sign-off command on the extracted layout with 5% OCV and 35 ps of setup uncertainty. SRAM timing and power rest on typical-only fakeram views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns) at SS | setup met, +1.6 ps at SS, +276 ps at TT | `keep-route`, sign-off |
| hold, removal | every corner and mode | hold -15.7 ps at SS on 61 bank reads into `answer_digest`, -2.6 ps at FF on 2 shift hops; removal met | `keep-route`, sign-off |
| ring clock, scan shift | 50 MHz asynchronous, 100 MHz | shift setup +832 ps at SS; ring paths met | `keep-route`, sign-off |
| port budgets | 500, 560, 440, 440 ps; ring 10 ns | `sdc` and `constrained` pass; port registers up to 120.6 ps from the mean arrival against 62.5 (84 of 581) | `keep-route`, sign-off |
| clock tree | clock-pin slew 60 ps at TT | 233.9 ps on 5 of 12,557 pins (fill engine registers on an upper tree net); mean insertion 449 ps at SS | `keep-route`, sign-off |
| SRAM clocks | about 100 ps ahead of the registers | 32 to 170 ps ahead on the tree stage's estimate, no hold buffer at any SRAM input | `keep-route` |
| throughput on hits | at most 1425 cycles a block | 1410 cycles (2.32 GB/s) | bench `workload` |
| hit verdict latency | at most 6 cycles | 2 cycles; 5 queued verdicts leave in 5 cycles at 5 lanes | bench `workload`, `make lanes5` |
| SLVT share | at most 32% of cells | 8.1% of 83,572 cells in the final netlist | `make final-slvt` |
| starting utilization | 52% of the L | 52.3% of the 80,384 um2 L core | `keep-place` |
| cells | about 50,000 placed (estimate) | 72,351 synthesized, 83,572 in the final netlist | `keep-route` |
| scan | 16 chains, 14 on `clk`, 2 on `ring_clk` | 819 or 820 flops on `clk`, 541 and 542 on `ring_clk`; shift simulation of the final netlist passes | `make scan-shift` |
| routing layers | signals M1 to M7, M8 and M9 power | routed on M2 to M7; 2 router violations at bank 3; DRC 0 beyond the stock classes in 224 windows; LVS passes | `keep-route`, sign-off |
| static IR drop | 2% per rail | 1.64% (11.5 mV), with 126.4 mW from the workload and the macros' estimated power | `keep-route`, sign-off |
| equivalence | final netlist equals synthesis | passes | `keep-route`, sign-off |
| coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | `keep-route`, sign-off |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 15 of 20 killed | `keep-route`, sign-off |
| B0 ECO | at most 400 cells, signed off | trials on the A0 tree: 344 cells added or moved, equivalence and frozen checks pass; B0 grant misses setup by about 390 ps; not run on a routed database | `make b0-eco` trials |

Passing on `keep-route`: lock, design, bench, coverage, mutants, gatesim, rtl, size, structure, equiv, crossings, placement, grid, macros, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions and goals; antennas are not applicable in this kit, and no view is frozen or rebuilt in A0.

## What is closed and what is open

Closed: the specification and interface, the review table, the protocol models (`make model`), the RTL (frozen), the testbench with all twelve runs passing, coverage and mutants, the own five-lane, four-state and scan shift simulations, the constraints of both modes with their crossings listed, the L floorplan with macros, pins and power grid by query, scan stitching and reordering, the clock tree with the SRAM clocks ahead of the registers, and the flow to GDS with setup, equivalence, power, IR drop, DRC and LVS passing. `make views` writes the A0 hand-off views (GDS, LEF, Liberty at the slow and fast corners from a session each, netlist, SPEF and SDC), which carry the open misses below.

Open, each listed in `signoff/pending`:

- Hold misses by 15.7 ps at the slow corner on 61 reads of the cache banks: the clock leaf of `answer_digest` arrives 266 ps after the banks' clock instead of the planned 100. Two shift hops miss hold by 2.6 ps at the fast corner.
- 84 of the 581 port registers sit more than 62.5 ps from the mean clock arrival (worst 120.6 ps), five fill engine registers hang on an upper tree net with 234 ps of clock slew, and one pin has 327 ps of slew against 320.
- The detailed router left two M2 spacing violations at the right edge of cache bank 3.
- A timing ECO on the routed database is not possible as an incremental step: in a new session the detailed router reroutes the whole block, so the last hold and slew misses need a run from the clock tree or a full reroute.
- The design has 83,572 cells against the plan's estimate of about 50,000, at the smallest lane count (3). Each SHA core synthesizes to about 7,200 cells against 4,300 planned, and the netlist holds 8,522 hold buffers.
- The B0 ECO has not run on a routed database, and its grant misses setup into the A0 fill engine.
- Mutant survivors in the distributor's tag-busy logic and four in the cache and tracker have no test that reaches them yet.

## Using it

The project needs ORFS (in `$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff run signoff/linnet_htv.toml` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, then the flow through placement, the floorplan check and `signoff run --early` in both modes |
| `make function` | the function checks alone |
| `make place`, `make cts`, `make route`, `make finish` | the flow into `build/orfs`, one stage at a time; `make cts` includes the shift-mode hold repair |
| `make picture` | the layout picture of the routed design |
| `make views` | GDS, LEF, Liberty at both corners, netlist, SPEF and SDC into `build/views` |
| `make signoff` | everything from a clean checkout: the flow to GDS, the own checks, the B0 ECO and both sign-off runs |
| `make scan-shift`, `make check-final`, `make final-slvt` | the own checks of the final layout |
| `make model` | the protocol models (outside CI, needs the `rumur` package) |
| `make lanes5`, `make xcheck` | the five-lane latency simulation and the four-state reset simulation |
| `make b0-rtl`, `make b0-bench`, `make b0-eco` | the B0 RTL copy, its bench run and the ECO on the routed A0 database |

`build/` is where everything is written. The documents are in `doc/` (start with `doc/spec.rst`), and `runs/` keeps the table of flow runs and a record of each that decided something.
