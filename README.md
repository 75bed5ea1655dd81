# Linnet-HTV

Linnet-HTV is the hash-tree verification engine on an SSD controller's read path. It hashes every 4 KB block read from flash with salted SHA-256 and checks the digest against a tree of hash pages under a root register, fetching and verifying missing pages itself. It is one flat ASAP7 block at 800 MHz (SS, 0.63 V, 100 C) with 17 SRAM macros at three data lanes, in an L-shaped outline whose north-east notch holds the flash back end's page DMA. Two revisions are kept: A0, and B0, which changes the bank arbiter by an ECO on the routed A0 database.

![Placed A0 design, run base-place](runs/base-place.png)

The picture is the placed A0 design of run `base-place` (cell density in blue, macros grey with their pin edge red, the notch light grey).

**Status: not signed off.** The design has reached detailed placement. Clock trees, routing, GDS and a complete `signoff` run have not been done, and no RTL freeze has been declared.

## Targets and results

Figures come from commit f3eee1d's RTL and the flow of commit 1f75696 with `DATA_LANES` = 3 (the RTL has not changed since), run by the commands named. Timing is at the slow corner in the functional mode with 5% OCV and 35 ps of setup uncertainty, before the clock tree, so it is an estimate. SRAM timing rests on typical-only fakeram views and is an estimate too.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns) at SS | WNS -57.0 ps, TNS -1.26 ns, placed, ideal clocks (within 5% of the period) | `base-place` |
| ring clock, scan shift | 50 MHz asynchronous, 100 MHz | constrained; not timed after a clock tree | `base-place` (early sign-off) |
| uncertainty | 35 ps setup, 8 ps hold | in both SDC files; worst hold -14.8 ps, ideal clocks | `base-place` |
| port budgets | 500, 560, 440, 440 ps; ring 10 ns | in the SDC from the mean clock arrival; `signoff run --early` passes every check it runs in both modes | `base-place` |
| throughput on hits | at most 1425 cycles a block | 1410 cycles (2.32 GB/s) | `make function`, bench `workload` |
| hit verdict latency | at most 6 cycles | 2 cycles; 5 queued verdicts leave in 5 cycles at 5 lanes | bench `workload`, `make lanes5` |
| SLVT share | at most 32% of cells | 6.2% of 71,616 placed cells | `base-place`, floorplan check |
| starting utilization | 52% of the L | 51.9% of the 80,384 um2 L core | `base-place` |
| cells | about 50,000 placed (estimate) | 68,281 synthesized, 71,616 placed | `base-place` |
| routing layers | signals M1 to M7, M8 and M9 power | held by the floorplan check; a trial global route had no overflow, not routed yet | `base-place` |
| static IR drop | 2% per rail | not measured | none |
| coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | `make function` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | `make function` |
| B0 ECO | at most 400 cells, signed off | RTL patch only: +96 cells and 16 flops in the arbiter | `make b0-synth` |

## What is closed and what is open

Closed: the specification and interface, the review table, the protocol models (`make model`), the full RTL, the testbench with all twelve runs passing, coverage and mutants in CI, the own five-lane and four-state simulations, the constraints of both modes, the L floorplan with macros, pins and power grid by query, and placement within 5% of the period.

Open, each listed in `signoff/pending`:

- Scan chains are not stitched (flops are swapped to scan flops; `scan_out` is tied low).
- No clock tree, routing, GDS, extraction or complete sign-off run; hold, skew, IR drop, DRC and LVS are unmeasured.
- The placed design has 71,616 cells against the plan's estimate of about 50,000, at the smallest lane count (3). The SHA lanes came out at about 7,300 cells against 4,300 planned.
- The B0 ECO on a routed database has not been done. The buffer on the arbiter's grant output is removed by the placer's buffer removal, so the ECO must reconnect four stall gates.
- Mutant survivors in the distributor's tag-busy logic and four in the cache and tracker have no test that reaches them yet.

## Using it

The project needs ORFS (in `$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff run signoff/linnet_htv.toml` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, then the flow through placement, the floorplan check and `signoff run --early` in both modes |
| `make function` | the function checks alone |
| `make place` | synthesis, floorplan and placement into `build/orfs` |
| `make model` | the protocol models (outside CI, needs the `rumur` package) |
| `make lanes5`, `make xcheck` | the five-lane latency simulation and the four-state reset simulation |
| `make b0-rtl`, `make b0-bench` | the B0 RTL copy and its bench run |

`build/` is where everything is written. The documents are in `doc/` (start with `doc/spec.rst`), and `runs/` keeps the table of flow runs and a record of each that decided something.
