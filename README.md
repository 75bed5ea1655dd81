# Linnet-HTV

Linnet-HTV is the hash-tree verification engine on an SSD controller's read path. It hashes every 4 KB block read from flash with salted SHA-256 and checks the digest against a tree of hash pages under a root register, fetching and verifying missing pages itself. It is one flat ASAP7 block at 800 MHz (SS, 0.63 V, 100 C) with 17 SRAM macros at three data lanes, in an L-shaped outline whose north-east notch holds the flash back end's page DMA. Two revisions are kept: A0, and B0, which changes the bank arbiter by an ECO on the routed A0 database. A second speed grade at 900 MHz is being closed on the same layouts.

![Routed A0 design, run clean-signoff-2](runs/clean-signoff-2.png)

The picture is the routed A0 design of run `clean-signoff-2`, rebuilt from a clean checkout of commit 21b8ba9 and drawn by `make picture`: SRAM macros grey with their pin edge dark red, M2 and M3 dark green, M4 and M5 blue, M6 cyan, M7 magenta, and the notch empty.

**Status: the last signed-off layouts are release 1.1's (800 MHz, commit 21b8ba9), and no layout of the present RTL is signed off.** Release 1.1's layouts were built by one `make signoff` from a clean checkout of commit 21b8ba9 (run `clean-signoff-2`), which gave `SIGNOFF PASS linnet_htv: 28 passed` and `SIGNOFF PASS linnet_htv_b0: 29 passed`. The flow has since moved on to the 900 MHz grade: it lays out, repairs and routes at 1111 ps, the clock balance shifts whole gated families by their gates and holds the port registers to the window, the clock ECO feeds a late branch from the net above it, and the hand-off views and checks cover both grades.

The RTL is frozen at commit f3eee1d, with five later changes, each for a report. Release 1.1 carries the first three, and lacks the last two:

| commit | change | carried by |
|---|---|---|
| 4aa9e0b | the SHA core and the lanes keep their hierarchy through synthesis | every layout since release 1.1 |
| dd3ea01 | the bank arbiter registers its choice a cycle ahead, so the fill engine's grant leaves a flop in A0 and B0 | every layout since release 1.1 |
| b0395ee | the miss tracker's wake leaves five cycles after a release, behind the longer answer path | every layout since release 1.1 |
| 14a5a9c | the lanes compare digest words 0 and 4 as sums of the core's chaining operands, so no carry chain runs ahead of the 256-bit compare | runs `grade-900-eco` and `tap-span` |
| 618847d | the distributor reports stream idle whatever its head and skid registers hold, so a stream into a disabled engine no longer keeps the core from going quiescent | run `tap-span` only |

The latest A0 layout of the present RTL is run `tap-span` (flow of commit bd256a7, RTL with 618847d). It reached ORFS's finish with a clean route, and both A0 sign-off runs with `--record` found hold 2.5 ps short at FF on one scan hop (into `u_config_shadow.cfg_level_base[127]`) in both modes, at both grades. Its port registers were not brought within the window by the clock ECO on four leaves (+62.9 to +64.6 ps from the mean on the extraction before the ECO, against 62.5 ps at 800 MHz and 55.6 ps at 900 MHz), and the `clocks` verdict was not read before the run's databases and logs were lost with the machine. No B0 was built on it and no views were written. Run `quiescent-rebuild` ran the same flow from an empty build, matched every figure of run `tap-span` through the clock ECO's choices, and its clock ECO's route was stopped once the ECO had changed. A `make signoff` of commit 96b369d on a clean checkout, whose clock ECO fed late branches from up to 45 um, failed on one M6 spacing marker (`net25700` against the notch obstruction) at both grades and on port skew at 900 MHz (57.5 ps at SS against 55.6 ps, 26 of 581 port registers over, the worst on `clknet_leaf_349_clk_regs`). Run `leaf-sizing` traced both to the clock ECO, and the flow now routes again the nets of a full ECO route's markers, sizes a late leaf's clock chain before any move, and moves branches within 20 um only. Those changes have not been through a detailed route or sign-off. Figures in this README come from runs of commit bd256a7 and earlier and from run `leaf-sizing` (commit 96b369d's flow to the router's database, with this commit's clock ECO stopped after its global route), as each names its run.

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

Release 1.2 is to carry both revisions at 800 and 900 MHz from one layout each. Nothing of it is signed off yet. The figures below come from the A0 sign-off runs with `--record` (runs/signoff.csv as of this commit holds run `tap-span`'s) and from the runs' own records.

| target | specification | run `grade-900-eco`, 800 / 900 MHz | run `tap-span`, 800 / 900 MHz |
|---|---|---|---|
| RTL | present | without commit 618847d | present RTL |
| setup at SS | met | +158.4 / +19.4 ps | +149.3 / +10.3 ps |
| hold and removal | met in every mode | -3.2 ps at FF, 5 endpoints | -2.5 ps at FF, 1 endpoint (a scan hop) |
| port registers | within 5% of the period of the mean | `clocks` passes at both grades | four leaves +62.9 to +64.6 ps before the clock ECO; verdict not read |
| static IR drop | 2% per rail | 1.64% / 1.84% | verdict not read |
| power from the workload | | 126.5 / 142.2 mW | 126.6 / 142.3 mW |
| routing, DRC | 0 violations, no class beyond a stock block's | 0; `routing` and `drc` pass | 0 router violations; sign-off verdicts not read |
| SLVT share, LVT clock cells | at most 32%; clock cells, registers and gates LVT | 8.8% of 84,825 cells, all LVT | 8.74%, all LVT (`make final-slvt`) |
| other groups | pass | every other group passes, 25 in all | lock, size, structure, placement, design, crossings, grid, equiv, parasitics, electrical, corners, lvs, coverage and bench pass at both grades; the rest were not read |
| B0 | signed off | the ECO stops at its hold gate, -7.0 ps at FF | not run |

A `make signoff` of commit 96b369d, the flow of run `tap-span` with the 45 um branch reach and the hold pass change, failed at both grades on one M6 spacing marker from a clock ECO route, and at 900 MHz on port skew, 57.5 ps at SS (57.8 at TT, 58.3 at FF), with 26 to 28 of 581 port registers over. The rows of both stand in signoff/pending with those figures (runs/leaf-sizing.rst).

In run `tap-span` the clock ECO moved 20 leaves and added 52 hold buffers, and its hold pass, which reads the endpoints of a session of the fast corner alone, added 20 more (runs/tap-span.rst). The scan hop into `cfg_level_base[127]` was on that pass's list at -2.24 ps and left. Run `quiescent-rebuild` found why: the pass's repair touched the output net of `sync_out` without changing its pins, that net's wire then read the placement estimate (10.5 fF) in place of its extraction (6.8 fF), and the hop read 9 ps better with no cell added on its path. The pass now keeps a gain only for an endpoint with a new cell on its path. Run alone on the router database of run `quiescent-rebuild` to its global route, it then delays the hop by 8.1 ps, where the pass of commit c1c68c0 left it (runs/quiescent-rebuild.rst).

## What is closed and what is open

Closed: the specification and interface, the review table (with the review of the registered arbiter), the protocol models (`make model`), the RTL, the testbench with all twelve runs passing, coverage and mutants with no survivor, the own five-lane, four-state and scan shift simulations, the aged B0 grant at the ports at four and five data lanes (`make b0-aged`), the constraints of both modes, the L floorplan with macros, pins and power grid by query, scan stitching and reordering, the clock tree with every sink on a leaf and the SRAM clocks set per macro, the clock ECO on the routed database, and in release 1.1 A0 and the B0 ECO with `SIGNOFF PASS`, the hand-off views of both revisions, which match their databases, and one `make signoff` from a clean checkout in which every step passed on both revisions (run `clean-signoff-2`).

Open:

- In release 1.1, setup on A0 is +5.26 ps at SS (+4.83 ps on B0), against +16.1 ps in release 1.0. Its worst path runs from a tree lane's core into the miss tracker, and the balance left the tree lanes' cores about 24 ps later than the ungated registers on the global routes (runs/tree-balance.rst). Hold on A0 is +1.84 ps at FF (into `u_config_shadow.cfg_clear`), and +2.21 ps on B0 (the input `pret_beat[1]`), which leaves little margin for flat timing at the top.
- No layout of the present RTL is signed off. On the latest, run `tap-span`, hold is -2.5 ps at FF on one scan hop in both modes, at both grades (rows `linnet_htv:slack:hold/func/FF`, `linnet_htv:slack:hold/shift/FF` and the same for `linnet_htv_900`). Four leaves of the pending array's port registers (`clknet_leaf_347` to `350_clk_regs`, on `net15007` below `wire15008`) arrived +62.9 to +64.6 ps from the mean on the extraction before the clock ECO, which found neither a sibling leaf within 20 um nor a buffer ahead that brought them under 44 ps.
- Port skew at 900 MHz (rows `linnet_htv_900:clocks:port_skew/func/*/clk`). Commit c1c68c0 let the clock ECO feed those four leaves from the net above `wire15008`, 26 to 44 um away, and predicted +13.1 to +26.8 ps for leaf 349. Sign-off of commit 96b369d read 57.5 ps there against a window of 55.6 ps. The prediction leaves out the input and wire that each moved branch adds to `clknet_5_23_0_clk_regs`, whose driver then delays every load below it. The ECO now moves branches within 20 um only and first tries larger buffers on a late leaf's chain on the live timer. On run `leaf-sizing`'s router database, stopped after its global route, that took leaf 347 to 43.7 ps and the other 148 registers below `clkbuf_5_23_0_clk_regs` about 10 ps earlier, and left leaf 349 at +54.7 ps. Seven branches still move onto `clknet_5_23_0_clk_regs` within 20 um and eleven registers onto leaf 347, and the ECO does not price the load they add, so the item is not shown to pass.
- One M6 spacing marker between `net25700` and the notch obstruction, at both grades (rows `*:routing:rules/Metal_Spacing/M6`). The detailed route stage's database passes `routing` (run `leaf-sizing`), so the marker came from a clock ECO route, which returned from a full route whatever its violation count. A full ECO route now routes the nets of its markers again, up to three times, and keeps the report of any that are left. It has not run on a layout.
- Neither the hold pass's change above nor the two changes before have run through a detailed route or sign-off. The sign-off verdicts of `clocks`, `routing`, `drc`, `gatesim`, `rtl`, `power`, `ir`, `constrained`, `sdc`, `macros`, `mutants` and `exceptions` on that layout were not read before its databases and logs were lost, so no row stands for them, and the next sign-off of a layout of the present RTL decides them.
- The B0 ECO's detailed route moves A0 clock wires near the changed nets by a few ps, although the clock tree's cells are frozen. Both rebuilds took the same bank 4 read to about -0.1 ps of hold at SS. The threshold swaps after extraction mend it (+3.4 ps), but they can only slow a path that has an SLVT cell on it, and the stage stops the flow if hold stays below 0 ps (runs/b0-hold-swap.rst).
- At the delivered three data lanes the top-level bench cannot make a fill lose three requests in a row (doc/verification.rst), so the aged grant is reached at the ports only in the four- and five-lane builds of `make b0-aged`, and in the unit benches.
- Release 1.1 carries SLVT cells on its clock network, where the specification's budget has clock buffers in LVT: two repeaters that the flow's repair put in (`wire15797` and `wire15798`) and 516 of the tree builder's dummy loads. Sign-off does not judge it. `make final-slvt` now fails on any such cell and on any SLVT register or clock gate (it fails on release 1.1's A0 with 518), and the flow swaps them to their LVT twins after the tree, after the global route stage and in the clock ECO (`flow/clock_lvt.tcl`).
- The 900 MHz grade. On release 1.1's A0 it missed setup by 133.7 ps on 56 endpoints. Run `tap-span` meets setup at 1111 ps (+10.3 ps) and misses the hold above.
- The B0 route that keeps every A0 clock wire (row `b0_route_lock`). `make b0-eco` routes in a scratch session with every clock net held as special wires, the leaves of the 16 age flops keeping their A0 wires and gaining branches, and `make b0-route-diff` fails on any changed clock net (it fails on release 1.1's B0, as it should). On release 1.1's A0 the held route stalled at 341 violations and on the layout of commit 0fda733 at 384, or 337 with the ECO's new cells padded, where the unheld route reaches 0. The violation report puts half of them in one 20 by 10 um area of the bank channel at the arbiter's new cells, mostly between signal nets that the router may move: the held clock wires leave the ECO's nets too few tracks there (runs/b0-route-lock.rst). When the held route fails, `make b0-eco` now routes as release 1.1 did (commit bae4686), so that B0 is still built and signed off while `make b0-route-diff` fails. On the A0 of run `grade-900-eco` the ECO was routed that way at once (`make b0-eco B0_ROUTE=open`), reached 0 violations, and stopped at its hold gate at -7.0 ps at FF. It was not run on run `tap-span`'s A0, so no B0 of the present RTL exists (row `b0_eco`).
- No complete `make signoff` of the present files has run (row `make_signoff`). Run `tap-span` took its tree database from run `quiescent-a0` in a copied build, with the tree stage's SDC written again by hand and the checkout's file dates set back so that ORFS's make would not begin again from synthesis. Run `quiescent-rebuild` ran `make finish` from an empty build on a new machine, whose detailed route took twice as long as before, and its clock ECO's route was stopped once the ECO had changed (runs/quiescent-rebuild.rst). The views and their checks have not run on a layout of the present RTL.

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
| `make b0-rtl`, `make b0-bench`, `make b0-aged`, `make b0-eco` | the B0 RTL copy, its bench run, its four- and five-lane runs that reach the aged grant, and the ECO on the routed A0 database with its threshold swaps after routing (`B0_ROUTE=open` skips the held route) |
| `make b0-views`, `make b0-check-views`, `make b0-final-slvt`, `make b0-scan-shift` | the B0 views and the own checks of the B0 layout |

`build/` is where everything is written. The documents are in `doc/` (start with `doc/spec.rst`), and `runs/` keeps the table of flow runs and a record of each that decided something.
