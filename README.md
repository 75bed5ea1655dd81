# Linnet-HTV

Linnet-HTV is the hash-tree verification engine on an SSD controller's read path. It hashes every 4 KB block read from flash with salted SHA-256 and checks the digest against a tree of hash pages under a root register, fetching and verifying missing pages itself. It is one flat ASAP7 block at 800 MHz (SS, 0.63 V, 100 C) with 17 SRAM macros at three data lanes, in an L-shaped outline whose north-east notch holds the flash back end's page DMA. Two revisions are kept: A0, and B0, which changes the bank arbiter by an ECO on the routed A0 database.

![Routed A0 design, run clock-eco](runs/clock-eco.png)

The picture is the routed A0 design of run `clock-eco`, drawn by `make picture`: SRAM macros grey with their pin edge dark red, M2 and M3 dark green, M4 and M5 blue, M6 cyan, M7 magenta, and the notch empty.

**Status: A0 is signed off, B0 is not.** The RTL is frozen at commit f3eee1d, with three later changes, each for a report: the SHA core and the lanes keep their hierarchy through synthesis (commit 4aa9e0b), the bank arbiter registers its choice a cycle ahead so that the fill engine's grant leaves a flop in A0 and B0 (commit dd3ea01), and the miss tracker's wake leaves five cycles after a release, behind the longer answer path (commit b0395ee). The A0 flow ran to its route as run `reg-route` (RTL of commit b0395ee, flow of commit dc7d725), and the clock ECO of commit 179aae1 on that routed database made run `clock-eco`. A complete `signoff run signoff/linnet_htv.toml --record` with `signoff 1.6d` gave `SIGNOFF PASS linnet_htv: 28 passed` on it (runs/signoff.csv), and the own checks of the final layout pass. The B0 ECO of commit e313ee9 on that database (run `b0-eco`, run C) passes every B0 sign-off group but `electrical`, where 9 pins are over the 320 ps slew limit at SS by at most 1 ps. Hold is met with 0.68 ps to spare in A0.

## Targets and results

Figures come from run `clock-eco` and its sign-off run (runs/signoff.csv) unless another run is named. Timing is from the sign-off command on the extracted layout with 5% OCV and 35 ps of setup uncertainty. SRAM timing and power rest on typical-only fakeram views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns) at SS | setup met, +16.1 ps at SS | `clock-eco`, sign-off |
| hold, removal | every corner and mode | met, worst +0.68 ps (FF) | `clock-eco`, sign-off |
| port budgets | 500, 560, 440, 440 ps; ring 10 ns | `sdc` and `constrained` pass; every port register within 54.1 ps of the mean arrival against 62.5 | `clock-eco`, sign-off |
| clock tree | clock-pin slew 60 ps at TT | 46.3 ps at most on 12,618 pins; every sink on a leaf | `clock-eco`, sign-off |
| SRAM clocks | ahead of the registers that write them | set per macro with 30 ps of hold margin; no hold buffer at any SRAM input after the tree stage (not counted after routing) | `reg-route` |
| signal slew | 320 ps | no pin over | `clock-eco`, sign-off |
| throughput on hits | at most 1424 cycles a block (2.3 GB/s) | 1410 cycles (2.32 GB/s) | bench `workload` |
| hit verdict latency | at most 6 cycles | 2 cycles; 5 queued verdicts leave in 5 cycles at 5 lanes | bench `workload`, `make lanes5` |
| SLVT share | at most 32% of cells | 8.23% of 82,288 cells in the final netlist | `make final-slvt` |
| starting utilization | 52% of the L | 52.4% of the 80,384 um2 L core | `make check-final` |
| cells | about 50,000 placed (estimate) | 72,633 synthesized, 82,288 in the final netlist | `clock-eco`, sign-off |
| die area | at most 109,076 um2 (bounding box of the L) | 109,076 um2 (342.36 by 318.60 um) | `clock-eco`, sign-off |
| scan | 16 chains, 14 on `clk`, 2 on `ring_clk` | 823 or 824 flops on `clk`, 541 and 542 on `ring_clk`; shift simulation of the final netlist passes | `make scan-shift` |
| routing layers | signals M1 to M7, M8 and M9 power | routed on M2 to M7; 0 router violations; DRC 0 beyond the stock classes; LVS passes | `clock-eco`, sign-off |
| static IR drop | 2% per rail | 1.64% (11.5 mV), with 126.6 mW from the workload and the macros' estimated power | `clock-eco`, sign-off |
| equivalence | final netlist equals synthesis | passes | `clock-eco`, sign-off |
| coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | `clock-eco`, sign-off |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 killed | `clock-eco`, sign-off |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | written by `make views`; `make check-views` passes | `clock-eco` |
| B0 ECO | at most 400 cells, signed off to the same limits | 358 cells added or moved; frozen table, equivalence, setup, hold, clocks, routing, DRC and LVS pass; 9 pins over 320 ps of slew at SS, worst 321.0 ps | `b0-eco` (run C), B0 sign-off |

The specification estimated about 50,000 placed cells. Each SHA core synthesizes to about 7,200 cells against the 4,300 planned, so the design is 72,633 cells at the smallest lane count (3), and the flow adds its repair, clock and hold buffers. Nothing is padded and nothing is cut; the per-unit table is in the specification's Size section.

## What is closed and what is open

Closed: the specification and interface, the review table (with the review of the registered arbiter), the protocol models (`make model`), the RTL, the testbench with all twelve runs passing, coverage and mutants with no survivor, the own five-lane, four-state and scan shift simulations, the aged B0 grant at the ports at four and five data lanes (`make b0-aged`), the constraints of both modes, the L floorplan with macros, pins and power grid by query, scan stitching and reordering, the clock tree with every sink on a leaf and the SRAM clocks set per macro, the clock ECO on the routed database, and A0 with `SIGNOFF PASS`. The hand-off views of A0 and B0 match their databases.

Open, each listed in `signoff/pending` where the sign-off command judges it:

- B0 is not signed off. Its sign-off run fails only `electrical`: 9 pins on new arbiter nets are over the 320 ps slew limit at SS, the worst at 321.0 ps. The first routed B0 had 92 such pins up to 481 ps, and sizing the new gates before buffering them brought it there within the 400-cell budget (runs/b0-eco.rst). The B0 views are written and match their database.
- `make signoff` has not been run end to end from a clean checkout as one command. Its steps ran one by one for these runs.
- At the delivered three data lanes the top-level bench cannot make a fill lose three requests in a row (doc/verification.rst), so the aged grant is reached at the ports only in the four- and five-lane builds of `make b0-aged`, and in the unit benches.
- Hold at FF is met by 0.68 ps in A0 and in B0 (a ring scan hop), and by about 12 ps at SS.
- Three clock-tree nets are driven by SLVT repeaters that the flow's repair put in (`wire15785`, `wire15786` and `wire15788`, `BUFx16f` and `BUFx12f`), where the specification's budget has clock buffers in LVT. Sign-off does not judge it, and the SLVT share stays at 8.23%.
- No release 1.0 section yet, because B0 is not signed off.

## Using it

The project needs ORFS (in `$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff run signoff/linnet_htv.toml` (A0) or `signoff run signoff/linnet_htv_b0.toml` (B0) counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, then the flow through placement, the floorplan check and `signoff run --early` in both modes |
| `make function` | the function checks alone |
| `make place`, `make cts`, `make route`, `make finish` | the flow into `build/orfs`, one stage at a time; `make cts` includes the shift-mode hold repair, and `make finish` the clock ECO on the routed database |
| `make route-diff` | the nets whose wires differ between two routed databases |
| `make picture` | the layout picture of the routed design |
| `make views`, `make check-views` | GDS, LEF, Liberty at both corners, netlist, SPEF and SDC into `build/views`, and the check of each view against its database |
| `make signoff` | everything from a clean checkout: the flow to GDS, the own checks, the B0 ECO and both sign-off runs |
| `make scan-shift`, `make check-final`, `make final-slvt` | the own checks of the final layout |
| `make model` | the protocol models (outside CI, needs the `rumur` package) |
| `make lanes5`, `make xcheck` | the five-lane latency simulation and the four-state reset simulation |
| `make b0-rtl`, `make b0-bench`, `make b0-aged`, `make b0-eco` | the B0 RTL copy, its bench run, its four- and five-lane runs that reach the aged grant, and the ECO on the routed A0 database |

`build/` is where everything is written. The documents are in `doc/` (start with `doc/spec.rst`), and `runs/` keeps the table of flow runs and a record of each that decided something.
