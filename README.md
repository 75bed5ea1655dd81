# Linnet-HTV

Linnet-HTV is the hash-tree verification engine on an SSD controller's read path. It hashes every 4 KB block read from flash with salted SHA-256 and checks the digest against a tree of hash pages under a root register, fetching and verifying missing pages itself. It is one flat ASAP7 block at 800 MHz (SS, 0.63 V, 100 C) with 17 SRAM macros at three data lanes, in an L-shaped outline whose north-east notch holds the flash back end's page DMA. Two revisions are kept: A0, and B0, which changes the bank arbiter by an ECO on the routed A0 database. A second speed grade at 900 MHz is being closed on the same layouts.

![Routed A0 design, run priced-moves](runs/priced-moves.png)

The picture is the routed A0 design of run `priced-moves`, the present RTL, drawn by `make picture`: SRAM macros grey with their pin edge dark red, M2 and M3 dark green, M4 and M5 blue, M6 cyan, M7 magenta, and the notch empty.

**Status: the last signed-off layouts are release 1.1's (800 MHz, commit 21b8ba9), which lack commits 14a5a9c and 618847d below. No layout of the present RTL is signed off.** The latest A0 of the present RTL is run `priced-moves`: the clock ECO and later stages of commit 23bafe5's flow on the router database of run `leaf-sizing`, whose flow up to the detailed route is this commit's, in the build kept from that run. This commit's clock ECO makes the same choices and placements there (checked to its global route), and its hold delays differ only on a dont_touch net, which that run did not meet. Its sign-off runs with `--record` fail at both grades on port skew alone: the port registers below the repeater `wire15008` arrive 63.9 ps after the mean at SS, against a window of 62.5 ps at 800 MHz and 55.6 ps at 900 MHz. Setup (+150.3 and +11.3 ps at SS), hold (+5.2 ps at FF), routing, DRC, IR drop and every other group pass. The groups `routing` and `slack` failed there only on pending rows of items that now pass (the M6 marker and the scan hop's hold), which this commit removes. The B0 ECO on it stopped in its sizing on global routes, which the incremental global route had left congested and without routes to estimate from (EST-0005). It now sizes there on placement estimates. A full run then routed to 0 violations, and its new hold pass delayed the one input under 3 ps at FF. Its threshold swaps then stopped with 10 nets over 310 ps of slew at SS, which the placement-estimate sizing did not catch, so no finished B0 of the present RTL exists. No `make signoff` of the present files has run from a clean checkout. The figures in this README come from the runs that they name.

The RTL is frozen at commit f3eee1d, with five later changes, each for a report. Release 1.1 carries the first three, and lacks the last two:

| commit | change | carried by |
|---|---|---|
| 4aa9e0b | the SHA core and the lanes keep their hierarchy through synthesis | every layout since release 1.1 |
| dd3ea01 | the bank arbiter registers its choice a cycle ahead, so the fill engine's grant leaves a flop in A0 and B0 | every layout since release 1.1 |
| b0395ee | the miss tracker's wake leaves five cycles after a release, behind the longer answer path | every layout since release 1.1 |
| 14a5a9c | the lanes compare digest words 0 and 4 as sums of the core's chaining operands, so no carry chain runs ahead of the 256-bit compare | runs `grade-900-eco`, `tap-span` and `priced-moves` |
| 618847d | the distributor reports stream idle whatever its head and skid registers hold, so a stream into a disabled engine no longer keeps the core from going quiescent | runs `tap-span` and `priced-moves` |

## Targets and results

This table is release 1.1 at 800 MHz. Figures come from the two sign-off runs of `make signoff` in run `clean-signoff-2` (runs/clean-signoff-2.rst), recorded in runs/signoff.csv as of commit 9e1253a, unless a check of our own is named. Timing is from the sign-off command on the extracted layout with 5% OCV and 35 ps of setup uncertainty. SRAM timing and power rest on typical-only fakeram views and are estimates.

| target | specification | A0 | B0 |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns) at SS | setup met, +5.26 ps | setup met, +4.83 ps |
| hold, removal | every corner and mode | met, worst +1.84 ps (FF), +5.68 ps at SS | met, worst +2.21 ps (FF), +3.03 ps at SS |
| port budgets | 500, 560, 440, 440 ps; ring 10 ns | `sdc` and `constrained` pass; port registers within 49.8 ps of the mean arrival at SS (window 62.5) | pass; within 49.4 ps |
| clock tree | clock-pin slew 60 ps at TT | 38.5 ps at most; every sink on a leaf | 38.5 ps; the 16 age flops on existing leaves |
| signal slew | 320 ps | no pin over, worst 304.5 ps at SS | no pin over, worst 304.5 ps at SS |
| throughput on hits | at most 1424 cycles a block (2.3 GB/s) | 1410 cycles (2.32 GB/s), bench `workload` | 1410 cycles |
| hit verdict latency | at most 6 cycles | 2 cycles; 5 queued verdicts leave in 5 cycles at 5 lanes (`make lanes5`) | 2 cycles |
| SLVT share | at most 32% of cells | 8.21% of 82,144 (`make final-slvt`) | 8.27% of 82,258 (`make b0-final-slvt`) |
| starting utilization | 52% of the L | 52.4% of the 80,384 um2 L core (`make check-final`) | outline and macros frozen from A0 |
| cells | about 50,000 placed (estimate) | 72,633 synthesized, 82,144 in the final netlist | 361 added or moved against 400; 82,258 in the final netlist |
| die area | at most 109,076 um2 (bounding box of the L) | 109,076 um2 (342.36 by 318.60 um) | the same |
| scan | 16 chains, 14 on `clk`, 2 on `ring_clk` | 823 or 824 flops on `clk`, 541 and 542 on `ring_clk`; shift simulation passes (`make scan-shift`) | the age flops in chain 10 (840); shift simulation passes (`make b0-scan-shift`) |
| routing layers | signals M1 to M7, M8 and M9 power | routed on M2 to M7; 0 router violations; DRC 0 beyond the stock classes; LVS passes | the same |
| static IR drop | 2% per rail | 1.64% (11.5 mV), with 126.6 mW from the workload and the macros' estimated power | 1.33% (9.3 mV) |
| equivalence | final netlist equals synthesis | passes | passes, against the synthesized patched RTL |
| frozen A0 database | B0: clock tree and macros frozen | | ports, pins, outline, clock tree and placement unchanged outside the arbiter |
| coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | 99.6% of lines, 98.1% of branches |
| mutants | 85% of all, 70% in control | 30 of 30 and 20 of 20 killed | 30 of 30 and 20 of 20 killed |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | written by `make views`; `make check-views` passes | `make b0-views`; `make b0-check-views` passes |

The specification estimated about 50,000 placed cells. Each SHA core synthesizes to about 7,200 cells against the 4,300 planned, so the design is 72,633 cells at the smallest lane count (3), and the flow adds its repair, clock and hold buffers. Nothing is padded and nothing is cut; the per-unit table is in the specification's Size section.

### Rebuild from a clean checkout

`make signoff JOBS=8` on a clean checkout with an empty `build/` runs every step, the A0 flow to GDS and the B0 ECO with their own checks and both sign-off runs with `--record`. In run `clean-signoff-2` (commit 21b8ba9) it took 3 h 57 min and every step passed. The placement and the tree database were byte for byte those of the runs before it. The first such run (`clean-signoff`, commit c74674c) failed on hold at SS on B0 by 0.11 ps and on 17 delay cells from the dont-use list in A0, and commits 82c7cda and 52b99a2 fixed both causes (runs/clean-signoff.rst, runs/b0-hold-swap.rst).

## Release 1.1

Release 1.1 hands over both revisions from the databases of run `clean-signoff-2`. `signoff run signoff/linnet_htv.toml --release`, which also holds the main figures to runs/signoff.csv, gave `SIGNOFF PASS linnet_htv: 29 passed` on A0, and the same with `signoff/linnet_htv_b0.toml` gave `SIGNOFF PASS linnet_htv_b0: 30 passed` on B0. Chip integration reads doc/integration.rst, which lists each view, its corner, and the differences between A0 and B0. The views are built by `make views` and `make b0-views` and are not kept in the repository.

Release 1.0 handed over the databases of runs `clock-eco` (A0) and `b0-eco` run D (B0), with setup at SS of +16.1 and +15.0 ps and hold at FF of +0.68 ps on both. The committed flow does not rebuild them, because run `reg-route`, and so `clock-eco`, took its placement from run `reg-keep-tree`, placed with a 20% slew margin before commit 96a5e3b raised it to 25% (runs/reg-route.rst). Release 1.1 replaces them with layouts that the committed files rebuild, at less setup margin and more hold margin.

## Release 1.2: the 900 MHz grade (open)

Release 1.2 is to carry both revisions at 800 and 900 MHz from one layout each. Nothing of it is signed off yet. The figures below come from the A0 sign-off runs of run `priced-moves` with `--record` (signoff 1.6d, recorded in runs/signoff.csv as of this commit), unless a check of our own is named.

| target | specification | A0, 800 MHz | A0, 900 MHz |
|---|---|---|---|
| setup at SS | met | +150.3 ps | +11.3 ps |
| hold and removal | met in every mode | +5.2 ps at FF, +6.3 ps at SS | the same |
| port registers | within 5% of the period of the mean | 63.9 ps at SS against 62.5, 8 of 581 over | 63.9, 58.8 and 56.1 ps at SS, TT and FF against 55.6 |
| clock tree | clock-pin slew 60 ps at TT | 34.8 ps at most | the same |
| static IR drop | 2% per rail | 1.64% (11.5 mV) | 1.84% (12.9 mV) |
| power from the workload | | 126.7 mW | 142.3 mW |
| routing, DRC | 0 violations, no class beyond a stock block's | 0 router violations; `routing` and `drc` pass | the same |
| SLVT share, LVT clock cells | at most 32%; clock cells, registers and gates LVT | 8.73% of the final netlist, all LVT (`make final-slvt`) | the same |
| other groups | pass | the other 27 pass; `routing` and `slack` only after the removal of their pending rows | the same |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | written by `make views`; `make check-views` passes | the same views, SDC of both grades |
| B0 | signed off | not finished: routed to 0 violations, hold pass done, threshold swaps stopped on 10 nets over 310 ps of slew; not signed off | |

## What is closed and what is open

Closed: the specification and interface, the review table (with the review of the registered arbiter), the protocol models (`make model`), the RTL, the testbench with all twelve runs passing, coverage and mutants with no survivor, the own five-lane, four-state and scan shift simulations, the aged B0 grant at the ports at four and five data lanes (`make b0-aged`), the constraints of both modes, the L floorplan with macros, pins and power grid by query, scan stitching and reordering, the clock tree with every sink on a leaf and the SRAM clocks set per macro, the clock ECO on the routed database, and in release 1.1 A0 and the B0 ECO with `SIGNOFF PASS`, the hand-off views of both revisions, which match their databases, and one `make signoff` from a clean checkout in which every step passed on both revisions (run `clean-signoff-2`).

Open:

- Port skew on the present RTL's A0, at both grades (rows `*:clocks:port_skew/func/*/clk`). Thirteen leaves of the pending array's return registers hang on `net15007` below the repeater `wire15008`, and extraction before the clock ECO puts their port registers 50 to 71 ps after the mean at SS. Run `priced-moves` reads 63.9 ps at SS (8 registers over 62.5 ps at 800 MHz; 50 over 55.6 ps at 900 MHz, and 58.8 and 56.1 ps at TT and FF). Three attempts in the clock ECO have missed it. Feeding the late leaves from the net above the repeater, 26 to 44 um away and unpriced, gave 57.5 ps (`make signoff` of commit 96b369d, which passed 800 MHz). Larger buffers on the leaves' chains, timed exactly, gain about 11 ps on the whole subtree and no more. With the load of each move priced, every move around the repeater delays the leaves left below it, so the ECO made none, and taking the repeater out would break setup into bank 0 (runs/leaf-sizing.rst, runs/priced-moves.rst). The ECO judges each move by the worst of the other registers that it shifts, so a series of moves that would bring the whole group in is never begun, even when the load that a move takes off the repeater's net is counted (a trial in run `priced-moves`), and the group has not been rebuilt at the tree stage.
- No B0 of the present RTL exists (row `b0_eco`), so the only signed-off B0 is release 1.1's, without commits 14a5a9c and 618847d. On the A0 of run `grade-900-eco` the ECO's route reached 0 violations and its threshold swaps stopped at -7.0 ps of hold at FF, where a new age flop joined a leaf 83 ps ahead of the register it feeds. `make b0-eco` now runs a hold pass on the extraction of its route (`make b0-hold`, eco/README.rst), On the A0 of run `priced-moves` it delayed the one input under 3 ps (1.88 ps) and routed to 0 violations. The threshold swaps after it then stopped the stage with 10 nets over 310 ps of slew at SS, so the B0 sign-off runs did not run.
- The B0 route that keeps every A0 clock wire (row `b0_route_lock`). `make b0-eco` routes in a scratch session with every clock net held as special wires, the leaves of the 16 age flops keeping their A0 wires and gaining branches, and `make b0-route-diff` fails on any changed clock net (it fails on release 1.1's B0, as it should). On release 1.1's A0 the held route stalled at 341 violations and on the layout of commit 0fda733 at 384, or 337 with the ECO's new cells padded, where the unheld route reaches 0. Half of the violations lie in one 20 by 10 um area of the bank channel at the arbiter's new cells, where the held clock wires leave the ECO's nets too few tracks (runs/b0-route-lock.rst). When the held route fails, `make b0-eco` routes as release 1.1 did, so that B0 is still built and signed off while `make b0-route-diff` fails.
- No complete `make signoff` of the present files has run from a clean checkout (row `make_signoff`). Run `priced-moves` started from the router database of run `leaf-sizing`, which `make route` had built from an empty build, and ran the later stages one at a time. The hand-off views of its A0 are written and pass `make check-views`, and B0 has none.
- In release 1.1, setup on A0 is +5.26 ps at SS (+4.83 ps on B0), against +16.1 ps in release 1.0, and hold on A0 is +1.84 ps at FF (into `u_config_shadow.cfg_clear`) and +2.21 ps on B0 (the input `pret_beat[1]`), which leaves little margin for flat timing at the top (runs/tree-balance.rst).
- Release 1.1's B0 route moved A0 clock wires near the changed nets, and took a bank 4 read to about -0.1 ps of hold at SS before the threshold swaps mended it (runs/b0-hold-swap.rst).
- At the delivered three data lanes the top-level bench cannot make a fill lose three requests in a row (doc/verification.rst), so the aged grant is reached at the ports only in the four- and five-lane builds of `make b0-aged`, and in the unit benches.
- Release 1.1 carries SLVT cells on its clock network, where the specification's budget has clock buffers in LVT: two repeaters from the flow's repair (`wire15797` and `wire15798`) and 516 of the tree builder's dummy loads. Sign-off does not judge it. `make final-slvt` fails on any such cell and on any SLVT register or clock gate (on release 1.1's A0 with 518), and passes on run `priced-moves` (8.73% SLVT, every clock cell, register and gate LVT).

## Using it

The project needs ORFS (in `$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff run signoff/linnet_htv.toml` (A0) or `signoff run signoff/linnet_htv_b0.toml` (B0), or from their 900 MHz grades `signoff/linnet_htv_900.toml` and `signoff/linnet_htv_b0_900.toml`, counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, then the flow through placement, the floorplan check and `signoff run --early` in both modes and both grades |
| `make function` | the function checks alone |
| `make place`, `make cts`, `make route`, `make finish` | the flow into `build/orfs` at 1111 ps, one stage at a time; `make cts` includes the shift-mode hold repair, the clock balance on global routes and a hold repair after it, and `make finish` the clock ECO and the threshold swaps on the routed database |
| `make clock-families` | the clock arrival of the register families at SS, on the tree database's placement wires and on the final extraction |
| `make route-diff`, `make b0-route-diff` | the nets whose wires differ between two routed databases; the B0 form fails if a clock net of A0 changed, and gives the hold of the age flops' leaves |
| `make picture` | the layout picture of the routed design |
| `make views`, `make check-views` | GDS, LEF, Liberty at both corners, netlist, SPEF and stand-alone SDC of each mode, grade and corner into `build/views`, and the check of each view against its database, with every SDC read in OpenSTA alone |
| `make signoff` | everything from a clean checkout: the flow to GDS, the own checks, the B0 ECO and the four sign-off runs (both revisions at both grades) with `--record`, the RTL checks beside the A0 flow, the A0 checks beside the B0 ECO and the two grades' runs side by side; a log per step in `build/make_signoff` |
| `make scan-shift`, `make check-final`, `make final-slvt` | the own checks of the final layout; `final-slvt` also fails on an SLVT cell on the clock network or an SLVT register or clock gate |
| `make model` | the protocol models (outside CI, needs the `rumur` package) |
| `make lanes5`, `make xcheck` | the five-lane latency simulation and the four-state reset simulation |
| `make b0-rtl`, `make b0-bench`, `make b0-aged`, `make b0-eco` | the B0 RTL copy, its bench run, its four- and five-lane runs that reach the aged grant, and the ECO on the routed A0 database with its hold pass and threshold swaps after routing (`B0_ROUTE=open` skips the held route) |
| `make b0-views`, `make b0-check-views`, `make b0-final-slvt`, `make b0-scan-shift` | the B0 views and the own checks of the B0 layout |

`build/` is where everything is written. The documents are in `doc/` (start with `doc/spec.rst`), and `runs/` keeps the table of flow runs and a record of each that decided something.
