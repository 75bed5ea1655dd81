B0 ECO
======

B0 changes only the bank arbiter. A lookup read wins its bank, and a fill write that has lost the bank three cycles in a row takes it in the fourth. Each of the eight banks counts the lost cycles of its fill in a two-bit age counter, which clears when the fill is granted or stops asking for that bank. A fill therefore waits at most three cycles, and a lookup at most one. We read the specification's "waited four cycles" as four cycles of request, the last one granted, because a two-bit counter cannot hold a fourth lost cycle.

The change is ``b0_bank_arbiter.patch``. It keeps the arbiter's ports, so no other module changes, and the fill engine already holds its row write, buffer read, tag update and release while the grant is low.

Building B0
-----------

The top Makefile includes ``eco.mk``. The A0 RTL and flow are left as they are, and every B0 target works on a patched copy.

================== ==============================================================
target             what it does
================== ==============================================================
``b0-rtl``         copies ``rtl/`` to ``build/b0/rtl``, applies the patch and writes ``build/b0/design.json`` naming the copy
``b0-unit``        runs the arbiter's unit test on the copy
``b0-bench``       runs the top-level testbench on the copy through ``signoff/linnet_htv_b0.toml``
``b0-synth``       synthesizes the copy with the A0 flow settings in the ORFS variant ``b0``
``b0-synth-check`` compares the A0 and B0 netlists
``b0-eco``         patches the routed A0 database and runs the final report and GDS of ``b0``
================== ==============================================================

Synthesis
---------

The arbiter module has ``keep_hierarchy``, and ORFS reads the RTL with ``read_slang --keep-hierarchy``, so the arbiter stays a module of its own in both netlists. In A0 its grant is a buffered copy of the fill request, and it still drives four gates of the fill engine's stall logic. Without the boundary, synthesis would fold the grant into the request and remove that logic.

=================================== ====== ====== ======
netlist                             A0     B0     change
=================================== ====== ====== ======
arbiter cells                       182    278    +96
arbiter flops                       0      16     +16
flops in the design                 12569  12585  +16
top-level cells outside the arbiter 29973  30130  +157
=================================== ====== ====== ======

The figures are from ``make b0-synth-check`` on the RTL of commit 4aa9e0b, in which the SHA core and
the lanes are modules of their own, so their cells are not counted at the top level.

ABC maps the rest of the design afresh when the arbiter changes, so thousands of cells outside it change type although their RTL is the same. The ECO therefore copies only the arbiter module into the A0 database and keeps the A0 mapping everywhere else.

Global placement removes buffers, and with them the arbiter's buffer on ``fill_grant``. In the placed A0 database the four grant pins of the stall gates (``_070502_``, ``_070557_``, ``_071659_``, ``_110669_`` in the current netlist) sit on ``fill_write``, so the ECO has to move them onto the new arbiter's grant.

The ECO on the A0 database
--------------------------

``b0_eco.tcl`` runs through ORFS in the variant ``b0`` with four threads. It starts from ``base/6_final.odb`` and writes ``b0/6_1_fill.odb``, and ``make b0-eco`` then runs the stock ``do-6_report`` and ``do-gds`` on it with the A0 settings.

Every instance named ``u_page_cache.u_bank_arbiter/*`` is removed, the repair buffers of A0 included, and the arbiter's cells are copied from the linked B0 netlist under their own names. The port map comes from the arbiter instance in the two Verilog netlists, because the linked databases are flat. At each input we find the A0 driver by its name in the A0 netlist, and every new pin goes on the nearest net of that driver's buffer tree. At each output we take the loads of the A0 port net by name and move them, or the buffer branch that serves only them, onto the new driver. This is how the four stall gates leave ``fill_write``, where global placement put them, and come back on ``fill_grant``.

The 16 age flops are made as ``SDFHx1`` and join the nearest leaf net of the ``clk`` tree, at most four to a leaf. Their scan enable goes on the nearest net of the ``scan_en`` tree. A0 orders each chain by clock leaf, so the new flops go into a ``clk`` chain after a flop that shares a leaf with some of them, grouped by leaf and nearest first within a leaf. The link to the following flop is cut below any buffers that serve the scan path alone, so hold buffers stay in place. The chain file ``b0/linnet_htv.scan_chains`` is written in the A0 format.

The new cells start at the mean place of their neighbours and are legalized with every A0 cell LOCKED. Fillers are removed first and put back after routing. Their names follow row and site, so away from the change they come back unchanged. B0 was mapped without places, so its drive strengths are those of synthesis. ``repair_design`` and ``repair_timing`` therefore run with every other net dont_touch, and so only new cells are sized and only nets that new cells touch are buffered. An A0 cell that the repair swaps to another threshold voltage keeps the swap, since its footprint and place stay. One that it sizes is set back. The changed nets are routed by an incremental global route, then the detailed router. In a new session the detailed router does not keep the other wires: a trial on the routed A0 database of run ``base-route`` ran its first pass over the whole block (10% in 4 minutes at 23 GB on four threads), so the ECO's detailed route takes about as long as the A0 route. If the router stops with DRT-1231 on an untouched net, that net's wires are removed and the route runs once more.

Trials on the A0 clock tree database
------------------------------------

Before the routed A0 database existed we ran the script up to placement on ``base/4_cts.odb`` (``HTV_ECO_STOP=place``), and up to global routing on ``base/5_1_grt.odb``. Slacks are estimated from placement, at the slow corner for setup and the fast corner for hold. The cell counts are those of the frozen check on a run from a copy of ``4_cts.odb`` with fillers added, as a routed database has them.

================================== ========== ==========
figure                             A0         B0 trial
================================== ========== ==========
worst setup slack                  -77 ps     -388 ps
worst setup slack through arbiter  +67 ps     -388 ps
worst hold slack                   -86 ps     -86 ps
worst hold slack through arbiter   +27 ps     +21 ps
cells added (signoff frozen)                  259
cells moved (signoff frozen)                  85
eco_cells                                     344
================================== ========== ==========

The moved cells are new cells that reuse an A0 arbiter name, so the frozen check pairs them with the old ones. Equivalence with the B0 netlist passed on the trial, and failed as expected on the unchanged A0 placement (16 age registers without a partner). The frozen check passed, with the arbiter's name as its only exception and the fillers left out.

The B0 grant does not meet timing on the A0 fill engine. In A0 ``fill_grant`` is the fill request, which leaves a flop through one inverter, and the fill engine's stall logic was mapped for that early arrival. The B0 grant depends on the lookup's bank and the age counters, so it arrives about 400 ps after the clock, and the A0 stall logic behind it still takes about 900 ps to ``u_pending_array.beat_count``. Before repair the trial read -689 ps, and repair of the new logic alone brought it to -388 ps. Unplaced, the B0 netlist has 187 ps of slack on this path. The ECO cannot close it within its 400 cells, because the long part is A0 logic outside the arbiter. A registered grant or an earlier age decision in the RTL would.

Sign-off
--------

``signoff/linnet_htv_b0.toml`` has the same limits, modes and macros as A0. Its ``[frozen]`` table starts from the routed A0 database and keeps the ports, pin shapes and order, outline, clock tree and placement, so macros and every A0 cell stay where they are. Only the arbiter's instances are excepted, because the ECO removes its old gates and hangs its 16 new flops on existing clock leaves. A goal holds the cells added or moved to 400.

The unit test covers lookup priority, the fill's grant in its fourth cycle, each way the age clears and the independence of the banks, on every bank, and a random run checked against a model of the rule. The top-level testbench passes every run on the B0 RTL, with the same figures as A0. Its traffic rarely makes the fill lose, though, and never three times in a row, so the aged grant is covered by the unit test alone. The ECO script had not run on a routed A0 database when this was written, and the layout sign-off of B0 has not run.
