b0-eco
======

The B0 arbiter ECO (``make b0-eco``, ``eco/b0_eco.tcl``) on the signed-off A0 database of run
``clock-eco``, with the clock tree and macros frozen, through its detailed route, final report and
GDS, and the B0 sign-off run. The RTL is that of commit b0395ee with ``eco/b0_bank_arbiter.patch``.

Attempts that did not finish
----------------------------

The detailed route of the ECO takes 36.8 GB at its peak on eight threads, and the sign-off command
takes up to about 25 GB in its timing and routing groups. Beside a sign-off run the route was
killed for memory twice, once on the database of ``reg-route`` and once on that of ``clock-eco``
(``Out of memory: Killed process ... (openroad.bin) ... anon-rss:28192752kB``). A third start on
``reg-route`` was stopped by hand, because the clock ECO was about to replace that database. Since
then the ECO's route waits for any sign-off run to end.

First routed B0 (run A)
-----------------------

From the ECO log::

    Found the 15 hook nets of the arbiter
    Keeping 34 flops of the A0 arbiter
    Removed 245 cells of the A0 arbiter
    Added 330 cells of the B0 arbiter, 16 of them flops
    Scan chain 10 takes the new flops after u_page_cache.answer_digest\[238\]$_DFF_P_
    [INFO RSZ-0038] Inserted 22 buffers in 10 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    ECO cells: 239 added, 116 moved (0 A0 cells moved, 116 new cells under A0 names), 245 removed

The arbiter's timing on the placement estimate, setup at SS and hold at FF:

=========================================== ========= =========
figure                                      A0        B0
=========================================== ========= =========
setup into the arbiter's flops              +467.3 ps +356.9 ps
setup from the grant flops                  +128.1 ps +80.8 ps
hold into the arbiter's flops               +24.9 ps  +24.9 ps
hold from the arbiter's flops               +4.1 ps   +13.4 ps
hold into the arbiter's scan inputs         +20.3 ps  +13.4 ps
=========================================== ========= =========

The detailed router swept the whole die in 40 minutes 27 seconds, with 2,717 violations after its
first pass and none after the sixth. ``make b0-route-diff`` compared the B0 route with that of A0
outside the arbiter::

    nets in both routes 84311, wires changed 315 (0.37%)
    nets only before 9, only after 25

The changed nets are those that the ECO reconnected (the hook nets, the bank controls, the age
flops' clock leaves and scan hops) and their neighbours in the channel that the router moved
aside. The B0 views were written and ``make b0-check-views`` passed, and the scan shift simulation
passed on the B0 netlist with the 16 age flops in chain 10 (840 flops).

The sign-off run (signoff 1.6d, ``--record``) failed on one group::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 92 pins over; worst u_page_cache.u_bank_arbiter/_338_/A2 0.4812 ns (at most 0.32)
            fail slew/func/TT: 10 pins over; worst u_page_cache.u_bank_arbiter/_338_/A2 0.353 ns (at most 0.32)
    SIGNOFF FAIL linnet_htv_b0 (not signed off): 28 passed; failed: electrical

Everything else passed, among them the frozen table (0 changes to ports, pins, pin order,
outline, clock tree and placement outside the arbiter), ``eco_cells`` at 355 of 400, equivalence
of the B0 netlist with the patched RTL, setup +15.5 ps at SS, hold +0.22 ps at FF, clocks, routing,
DRC, LVS and IR drop (1.33%).

The slow pins are the inputs of new gates on nets driven by new ``INVx1`` and ``NAND2x1`` cells.
B0 was mapped without places, and one ``INVx1`` (``_311_``) drives eight ``OA21x2`` gates spread
over about 42 um of the channel, one for each bank. The ECO's repair ran on the placement estimate
without the slew margin that the A0 flow uses, saw only 10 violations and buffered them.

Repair on the global routes
---------------------------

A first fix repaired with the A0 flow's margins (``SLEW_MARGIN`` 25, ``CAP_MARGIN`` 20) on
placement and once more on the global routes. It added 38 and then 47 buffers, and the ECO reached
418 cells against 400, so it was stopped before its detailed route.

Every new gate is now sized up before the resizer buffers it, since a stronger size costs no cell
of the ECO and a buffer does: first on the placement estimate, then a sizing pass alone on the
global routes. The first pass sized 12 gates and left 25 buffers to the repair, the second sized 18
more, and the ECO has 358 cells::

    Sized up 12 new cells
    [INFO RSZ-0038] Inserted 25 buffers in 11 nets.
    ECO cells: 242 added, 116 moved (0 A0 cells moved, 116 new cells under A0 names), 245 removed
    Sized up 18 new cells

Second routed B0 (run C)
------------------------

With the sizing passes the ECO has 358 cells. The detailed router took 44 minutes 18 seconds, 2,572
violations after its first pass and none after the eighth, at 37.9 GB at most. The sign-off run
(signoff 1.6d, ``--record``) failed on the same group, now by a hair::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 9 pins over; worst u_page_cache.u_bank_arbiter/_390_/C 0.321 ns (at most 0.32), u_page_cache.u_bank_arbiter/_418_/B 0.3209 ns (at most 0.32)

================================= =================== ===================
figure                            run A               run C
================================= =================== ===================
ECO cells (added and moved)       355                 358
slew pins over 320 ps at SS       92, worst 481.2 ps  9, worst 321.0 ps
slew pins over 320 ps at TT       10, worst 353.0 ps  0
setup, SS                         +15.5 ps            +15.0 ps
hold, FF                          +0.22 ps            +0.68 ps
cells in the final netlist        82,398              82,401
================================= =================== ===================

Every other group passed: ``SIGNOFF FAIL linnet_htv_b0 (not signed off): 28 passed; failed:
electrical``. Its figures are in runs/signoff.csv.

Outside the arbiter 357 of 84,311 nets changed their wires against A0 (``make b0-route-diff``), and
the B0 views, ``make b0-check-views`` and the scan shift simulation of the B0 netlist passed again.

Threshold swap after routing (run D)
------------------------------------

All nine pins are loads of one net, ``u_page_cache.lookup_request``, an A0 net that feeds the
arbiter. Its driver ``_50496_`` is an ``OAI21x1`` in LVT outside the arbiter, which the ECO's
repair may not size. In A0 it drove one arbiter gate, and in B0 it drives nine spread along the
channel. Its own output slew at SS was 303 ps, so most of the 321 ps came from the driver, not from
the wire.

The new stage ``make b0-slew-swap`` (``eco/b0_slew_swap.tcl`` at commit 0153b81, now ``flow/slew_swap.tcl``) extracts the routed
database in a session of its own and swaps the driver of every net with a load over 310 ps at SS
for its lower-threshold twin, which has the same footprint and pins. No wire changes and no cell
moves. On the routed database of run C (``6_0_eco_route.odb``, the run C route under the stage's
new input name)::

    Slew swap: before: setup 15.0 ps at the slow corner, hold -0.9 ps at the fast corner
    Slew swap: 1 nets with a load over 310.0 ps at the slow corner
    Slew swap: u_page_cache.lookup_request: _50496_ OAI21x1_ASAP7_75t_L -> OAI21x1_ASAP7_75t_SL, load slew 321.0 -> 279.6 ps, setup 371.1 -> 391.8 ps, hold 96.3 -> 92.2 ps
    Slew swap: 1 drivers swapped, 0 nets left over 310.0 ps

The hold figure of -0.9 ps is the flow's own, from the ORFS fast Liberty and this extraction; the
sign-off command reads +0.68 ps at FF on the same route. The stage was run twice on that database,
the second time with the committed script, and both wrote the same ``6_1_fill.odb`` byte for byte.
On the database of run A, as a bad input, it swapped 5 drivers, set back 10 whose nets stayed over
310 ps, and stopped with ``10 nets left over 310.0 ps of slew at the slow corner``.

``do-6_report`` and ``do-gds`` then ran on the swapped database, followed by ``make b0-views``,
``make b0-check-views`` (pass), ``make b0-final-slvt`` (8.31% of the cells) and ``make
b0-scan-shift`` (pass). The complete sign-off run with ``--record`` (signoff 1.6d)::

    PASS  frozen       7 of 7 items passed, 374 s
    PASS  electrical   13 of 13 items passed, 410 s
    SIGNOFF PASS linnet_htv_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================= =================== ===================
figure                            run C               run D
================================= =================== ===================
ECO cells (added and moved)       358                 358
cells resized (frozen check)      not kept            110
slew pins over 320 ps at SS       9, worst 321.0 ps   0, worst 307.4 ps
setup, SS                         +15.0 ps            +15.0 ps
hold, FF                          +0.68 ps            +0.68 ps
port register skew, SS (clk)      not recorded        53.2 ps
static IR drop                    not recorded        1.33%
SLVT share                        not recorded        8.31%
================================= =================== ===================

A later ``signoff run signoff/linnet_htv_b0.toml --release`` on the same database, which also holds the
main figures to runs/signoff.csv, gave ``SIGNOFF PASS linnet_htv_b0: 30 passed``.

The worst slew at SS is now 307.4 ps on the scan enable pin of the age flop ``fill_age[9]``, whose
net passed the stage's 310 ps screen. The recorded figures in runs/signoff.csv did not move.
