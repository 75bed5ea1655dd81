B0 ECO
======

B0 changes only the bank arbiter. A lookup read wins its bank, and a fill write that has lost the bank three cycles in a row takes it in the fourth. Each of the eight banks counts the lost cycles of its fill in a two-bit age counter, which clears when the fill is granted or stops asking for that bank. A fill therefore waits at most three cycles, and a lookup at most one. We read the specification's "waited four cycles" as four cycles of request, the last one granted, because a two-bit counter cannot hold a fourth lost cycle.

The change is ``b0_bank_arbiter.patch``. The arbiter takes the requests for the next cycle and keeps its choice, both grants and the bank controls in flops, in A0 and B0 alike. The patch changes only the choice ahead of those flops and adds the age counters, so the ports, the A0 flops and everything outside the arbiter stay as they are.

Building B0
-----------

The top Makefile includes ``eco.mk``. The A0 RTL and flow are left as they are, and every B0 target works on a patched copy.

================== ==============================================================
target             what it does
================== ==============================================================
``b0-rtl``         copies ``rtl/`` to ``build/b0/rtl``, applies the patch and writes ``build/b0/design.json`` naming the copy
``b0-unit``        runs the arbiter's unit test on the copy
``b0-bench``       runs the top-level testbench on the copy through ``signoff/linnet_htv_b0.toml``
``b0-aged``        runs the testbench's files on the copy at four and five data lanes, which must reach the aged grant
``b0-synth``       synthesizes the copy with the A0 flow settings in the ORFS variant ``b0``
``b0-synth-check`` compares the A0 and B0 netlists
``b0-eco``         patches the routed A0 database, swaps the drivers of slow nets, and runs the final report and GDS of ``b0``
``b0-route``       routes the patched database with every clock net held and reads it back (part of ``b0-eco``)
``b0-hold``        extracts the routed B0 database and delays every input that the fast corner alone reads under 3 ps of hold (part of ``b0-eco``)
``b0-slew-swap``   extracts the routed B0 database and swaps the drivers of nets over the slew limit (part of ``b0-eco``)
``b0-route-diff``  fails if a clock net of A0 changed in B0 or a leaf with age flops lost a wire, then gives those leaves' hold
================== ==============================================================

Synthesis
---------

The arbiter module has ``keep_hierarchy``, and ORFS reads the RTL with ``read_slang --keep-hierarchy``, so the arbiter stays a module of its own in both netlists. ``make b0-synth-check`` reads both netlists and stops unless each grant leaves an arbiter flop directly or through one inverter, every A0 arbiter flop has a B0 twin of the same name, B0 adds exactly 16 flops and all of them in the arbiter, and the arbiter grows by at most 400 cells. It writes its table to ``b0_synth_check.txt`` beside the B0 netlist.

=================================== ====== ====== ======
netlist                             A0     B0     change
=================================== ====== ====== ======
arbiter cells                       259    364    +105
arbiter flops                       34     50     +16
flops in the design                 12638  12654  +16
top-level cells outside the arbiter 30178  30128  -50
=================================== ====== ====== ======

The figures are from ``make b0-synth-check`` on the RTL of commit b0395ee. The SHA core and the lanes are modules of their own, so their cells are not counted at the top level. In both netlists each grant is an inverter on the QN of its flop (``fill_grant$_SDFF_PP0_``, ``lookup_grant$_SDFF_PP0_``). Given the A0 netlist of run ``keep-route``, whose grant was combinational, the check stops with ``fill_grant does not leave a flop of the arbiter in A0 and B0``.

ABC maps the rest of the design afresh when the arbiter changes, so cells outside it change type although their RTL is the same. The ECO therefore copies only the arbiter module into the A0 database and keeps the A0 mapping everywhere else.

The floorplan marks the arbiter's request and grant nets dont_touch (``flow/arbiter_nets.tcl``): ``fill_request``, ``fill_grant``, ``u_page_cache.lookup_request``, ``u_page_cache.lookup_grant``, ``u_page_cache.lookup_bank[*]`` and ``u_page_cache.lookup_row[*]``, 15 nets in all. They keep their names and stay unbuffered through placement, the tree and repair, and the ECO finds them by name.

The ECO on the A0 database
--------------------------

``b0_eco.tcl`` runs through ORFS in the variant ``b0`` with the flow's eight threads. It starts from ``base/6_final.odb``, and with the held-route stage below it gives the routed ``b0/6_0_eco_route.odb``. ``make b0-eco`` then runs the hold pass and the threshold swaps below, which write ``b0/6_1_fill.odb``, and the stock ``do-6_report`` and ``do-gds`` on it with the A0 settings. The start database, its SDC and its chain file can be set with ``B0_ECO_START``, ``B0_ECO_SDC`` and ``B0_ECO_CHAINS``. With ``HTV_ECO_STOP=place`` or ``global_route`` the script stops after that step, writes ``6_0_eco_place`` or ``6_0_eco_global_route`` as a database and a Verilog netlist, and the report and GDS are skipped.

The port map comes from the arbiter instance in the two Verilog netlists, because the linked databases are flat. The script first looks up the 15 hook nets by their A0 names and stops if one is missing, is not dont_touch, or is driven from the wrong side. The requests connect to their hook nets directly. For the clock, the reset and the fill bank and row, we take the A0 driver of the port net by its name, and every new pin goes on the nearest net of that driver's buffer tree. The grants keep their hook nets. The bank controls go to the SRAMs, so each SRAM pin is found by its A0 name and followed back through repair and hold buffers to the net that the A0 arbiter drives, and the new driver takes that net over. The script stops if one output reaches more than one such net.

The 34 A0 flops of the arbiter (both grants, the bank choices and the rows) are registers of B0 too. They stay where they are, on their clock leaves and in their scan chains, and only their D pins and the loads on their QN nets change. The script stops if an A0 flop has no B0 twin. Where the A0 flow put a placement buffer between an old gate and a kept flop's D, the buffer stays and the new D net goes on its input, because removing it would remove an A0 cell outside the arbiter. Every other instance named ``u_page_cache.u_bank_arbiter/*`` is removed, the A0 repair buffers under that name included, and the B0 arbiter's other cells are copied from the linked B0 netlist under their own names.

The 16 age flops are made as ``SDFHx1`` and join the nearest leaf net of the ``clk`` tree, at most four to a leaf. Their scan enable goes on the nearest net of the ``scan_en`` tree. A0 orders each chain by clock leaf, so the new flops go into a ``clk`` chain after a flop that shares a leaf with some of them, grouped by leaf and nearest first within a leaf. The link to the following flop is cut below any buffers that serve the scan path alone, so hold buffers stay in place. The chain file ``b0/linnet_htv.scan_chains`` is written in the A0 format, and ``make scan-shift NETLIST=...`` finds it beside the B0 netlist.

The new cells start at the mean place of their neighbours and are legalized with every A0 cell LOCKED. Fillers are removed first and put back after routing. Their names follow row and site, so away from the change they come back unchanged. B0 was mapped without places, so its drive strengths are those of synthesis. Every new gate whose output net is slower than the Liberty's 320 ps less the flow's 25% slew margin is first sized up, smallest stronger size first, because a size costs no cell of the ECO and a buffer does. ``repair_design`` (with the A0 flow's slew and load margins) and ``repair_timing`` then run with every other net dont_touch, and so only new cells and the kept flops are sized and only nets that new cells touch are buffered. After the incremental global route the new gates are sized once more on the global routes, without a second repair. The hook nets stay dont_touch, so the grants are never buffered. An A0 cell that the repair swaps to another threshold voltage keeps the swap, since its footprint and place stay. One that it sizes is set back. Clock wires are estimated on M5, as in the tree stage. The changed nets get guides from an incremental global route, and ``b0_eco.tcl`` ends there, writing ``6_0_eco_global_route`` as a database, a DEF and a netlist, and the leaves that took age flops with their new clock pins in ``6_0_eco_branches.txt``.

Held clock routes
-----------------

The detailed router rips up and moves the wires of nets that the ECO never touched, FIXED or dont_touch ones too. In release 1.1 it moved A0 clock wires near bank 4 on each B0 route and took one bank read from +6.9 ps to -0.1 ps of hold. So the detailed route runs in a scratch session of its own (``b0_route_held.tcl``, ``make b0-route``), read from the DEF, because the router crashes on special nets made in a session read from the database. Every clock net there becomes a special net whose wires are special wires, which the router keeps as they are. A leaf that took age flops keeps all of its A0 wires as well. Its A0 sink nearest to the new flops moves, for this session only, to a net of its own with their clock pins (``LEAF__branch``), and the router joins them at that sink's pin, which the leaf's held wires still reach. The incremental global route drops the wires of a net whose pins changed, so ``b0_eco.tcl`` detaches the leaves' A0 wires before the flops join and attaches them again before writing. Signal nets keep their wires as a start and the router may move them, as in any ECO route. The session stops if violations or unrouted nets are left.

``splice_routes.py`` then writes ``6_0_eco_route.def``: the patched DEF with the routing of every net that the scratch session routed, and each branch's paths added to its leaf, whose A0 paths all stay. ``b0_route_final.tcl`` reads it into a new database, restores the supply connection rules, which a DEF does not carry, and puts the fillers back. ``make b0-route-diff`` compares the routes of A0 and B0 outside the arbiter and fails if any clock net changed, or if a leaf with age flops lost an A0 wire or via or gained nothing (``scripts/compare_routes.py --held-clocks``). It then gives the hold of the registers on those leaves at SS and at FF, where they capture and where they launch, on the flow's extraction with 5% derates (``scripts/leaf_hold.tcl``). Sign-off's own hold figures are the binding ones. On the A0 and B0 of release 1.1, whose route moved clock wires, the check fails as it should::

    clock nets 1652: 1648 held, 4 leaves that may only gain wires, 6 failures
      leaf clknet_leaf_19_clk_regs lost an A0 wire or via
      ...
      clock net clknet_leaf_418_clk_regs changed
      clock net clknet_leaf_420_clk_regs changed

When the held route fails, ``make b0-eco`` runs ``b0_eco.tcl`` again with ``HTV_ECO_ROUTE=open``, which routes the changed nets in the same session as release 1.1 did, so that B0 is still built and signed off. The router may then move clock wires, ``6_0_eco_open_route.txt`` records the fallback, and ``make b0-route-diff`` fails. The held route stops after 14 passes.

A first form of the scratch session held every routed net, signal nets too, and routed only the changed ones. It stopped at about 750 violations, most of them M2 shorts at the new cells' pins under held wires. Releasing the signal nets within 3 um of a changed pin left 11,267 nets to route and 13,304 violations after the first pass. Both trials ran on release 1.1's A0 (run ``b0-route-lock``).

Threshold swaps after routing
-----------------------------

Some nets still come out of extraction a little over the 320 ps slew limit at SS, because the sizing passes judge them on estimates. The worst on run C was ``u_page_cache.lookup_request``, an A0 net whose ``OAI21x1`` driver gained nine arbiter loads in B0, at 321.0 ps. ``make b0-slew-swap`` extracts the routed database in a session of its own (``flow/clock_eco_extract.tcl``), and ``flow/slew_swap.tcl``, which the A0 flow also runs after its clock ECO, then loads it with the slow and fast Liberty and the A0 SDC. Every net with a load over 310 ps at the slow corner has its driver swapped for the next lower threshold of the same cell (RVT to LVT, LVT to SLVT). The twins have the same footprint and pins, so no wire changes and no cell moves, and the frozen check counts the swap as a resize, not as a cell added or moved. A swap is kept only if the paths through the cell keep their setup slack at the slow corner and their hold slack at the fast corner, or 5 ps of each. The stage stops with an error if a net is left over 310 ps, and it writes its lines to ``6_0_eco_slew_swap.rpt``. The 10 ps below the limit cover the difference between this extraction and sign-off's. On the database of run A, with 92 pins up to 481 ps, the stage swapped 5 drivers and stopped with ``10 nets left over 310.0 ps``.

For B0 the same stage then swaps for hold (``HTV_HOLD_SWAP_TARGET=3``). The detailed route of the ECO moves a few A0 clock wires near the changed nets by some ps, although the tree's cells stay. In the clean rebuild of run ``clean-signoff`` that took one read of bank 4 into ``u_page_cache.answer_digest[7]`` from +6.9 ps to -0.11 ps of hold at SS. A hold buffer needs another detailed route, which may move the clock wires again, so for a few ps the path is slowed instead. Each endpoint under 3 ps at either corner has the cells of its worst hold path swapped for the next higher threshold (SLVT to LVT), nearest the endpoint first, until it reaches 3 ps. A swap is kept only if the endpoint gains, the paths through the cell keep their setup slack at SS (or 5 ps) and their hold slack at both corners (or 3 ps), and its output stays under 310 ps of slew. Endpoints with no such cell are reported and left as they are, and the stage stops with an error if hold is then below 0 ps at either corner. On the routed B0 of run ``clean-signoff`` it swapped 10 cells, the bank read came to +3.36 ps, and ``signoff run --only slack`` on the result passed (hold +2.2 ps, setup +4.80 ps). With a target of -1 ps, so that nothing is swapped, the stage stopped as it should::

    Error: slew_swap.tcl, 272 hold below 0 ps at the slow corner after the threshold swaps

A new flop joins the nearest leaf, and on the A0 of run ``grade-900-eco`` the age flop ``fill_age[5]`` joined one 83 ps ahead of ``bank_write[2]``, three gates on. The repair on estimated wires does not see that skew, and the extraction read -7.0 ps of hold at FF, which the threshold swaps could not mend. So before the swaps ``make b0-hold`` extracts the routed database, lists every endpoint that a session of the fast corner alone reads under 3 ps (``flow/hold_ends.tcl``), and gives each a chain of the smallest buffers at its input, 10 ps a buffer, to reach 5 ps (``b0_hold.tcl``, with the A0 clock ECO's own ``flow/input_delay.tcl``). Only a scan input, or a data input with setup slack to spare for the buffers, is delayed. The new buffers are legalized with every other cell LOCKED and their nets routed as an ECO, so this route too may move clock wires. On the routed B0 of run ``priced-moves`` it delayed the one input listed (``u_fill_engine.high_half[122]`` SI, 1.88 ps) and routed to 0 violations. Before that, a trial on the A0 final database of run ``priced-moves``, with three inputs listed at 1 ps by hand (a scan input and two data inputs, one of them on an arbiter hook net), put one buffer at each, legalized them and started the detailed route, and was stopped there.

Both A0 and B0 then swap for setup (``HTV_SETUP_SWAP_TARGET=10``), because the layout is also signed off at 900 MHz. Each endpoint under 10 ps at SS has the slowest cell of its worst path swapped for its lower-threshold twin until it reaches 10 ps. Registers and clock cells are never swapped. A swap is kept only if the endpoint gains, the paths through the cell keep their hold slack at FF (or 5 ps), and its output stays under 310 ps of slew.

The script prints the cells added and moved as the frozen check counts them. That check pairs cells by name, so a new cell that takes the name of a removed A0 cell counts as moved. It reports the arbiter's timing before and after the change: setup at the slow corner into the arbiter's flops, from the grant flops and from all of its flops, and hold at the fast corner.

Trial on the A0 clock tree database
-----------------------------------

Before the routed A0 database exists, the script runs up to placement on a copy of ``base/4_cts.odb`` (``HTV_ECO_STOP=place``, with ``B0_ECO_START``, ``B0_ECO_SDC`` and ``B0_ECO_CHAINS`` set to the copy). Run ``b0-trial`` did so on the tree of the RTL of commit b0395ee. Slacks are estimated from placement, setup at the slow corner and hold at the fast one.

========================================== ========= =========
figure                                     A0        B0 trial
========================================== ========= =========
setup into the arbiter's flops             +444.1 ps +334.7 ps
setup into the fill grant flop             +715.6 ps +435.8 ps
setup into the lookup grant flop           +586.7 ps +499.1 ps
setup of the fill grant path               +102.7 ps +53.6 ps
setup from the lookup grant flop           +352.9 ps +334.7 ps
setup from the bank control flops to banks +552.2 ps +479.7 ps
hold through the arbiter                   -0.3 ps   +10.6 ps
cells added (signoff frozen)                         240
cells moved (signoff frozen)                         116
eco_cells                                            356
========================================== ========= =========

The moved cells are new cells that take the name of a removed A0 cell, so the frozen check pairs them with the old ones. No A0 cell moved. The frozen check and equivalence with the B0 netlist passed on the trial, and the scan shift simulation of its netlist passed with the age flops in chain 10.

The trials on the previous RTL missed setup by 388 ps, because the combinational B0 grant drove about 900 ps of A0 stall logic in the fill engine. With the registered arbiter that logic starts at the grant flop, and the fill grant path keeps 53.6 ps. That is half of A0's margin on the same path, because the new grant inverter is an INVx1 on a net that stays unbuffered and the repair sizes nothing without a violation. The ECO has no shift-mode hold repair, and the new chain hops hold 18.3 ps in the shift mode at the fast corner against the 20 ps margin that the A0 flow gives its own hops.

A run to ``HTV_ECO_STOP=global_route`` on the same copy left guides on only 406 nets. The tree database has no global route, so the router took up the changed nets on an empty grid. Whether it takes up the A0 routes of a routed database in a new session has not been checked.

Sign-off
--------

``signoff/linnet_htv_b0.toml`` has the same limits, modes and macros as A0. Its ``[frozen]`` table starts from the routed A0 database and keeps the ports, pin shapes and order, outline, clock tree and placement, so macros and every A0 cell stay where they are. Only the arbiter's instances are excepted, because the ECO removes its old gates and hangs its 16 new flops on existing clock leaves. A goal holds the cells added or moved to 400.

The unit test covers lookup priority, the fill's grant in its fourth cycle, each way the age clears and the independence of the banks, on every bank, and a random run checked against a model of the rule. The top-level testbench passes every run on the B0 RTL, with the same figures as A0. At three data lanes its traffic cannot make the fill lose three times in a row (doc/verification.rst, Bank contention). ``make b0-aged`` runs the bench's files on the copy at four and five data lanes, with every verdict checked by the bench's model, and reaches the aged grant on banks 4 to 7 at four lanes and against a waiting lookup on banks 4 to 7 at five. The same harness fails on A0.

On the routed database of run ``reg-route`` the ECO reached its global route with 355 cells added or moved and the fill grant path at +80.8 ps on the global route estimate (run record b0-trial). On the signed-off A0 database of run ``clock-eco`` it was routed (run record b0-eco). That first routed B0 passed every sign-off group but ``electrical``, with 92 pins over the slew limit at SS on new arbiter nets, which led to the sizing passes above. With them, run C left 9 pins on one net up to 321.0 ps, and the threshold swap of that net's driver after routing gave run D, which passes every group: ``SIGNOFF PASS linnet_htv_b0: 29 passed``.
