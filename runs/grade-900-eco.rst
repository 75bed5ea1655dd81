grade-900-eco
=============

The clock ECO again, on the router database of run ``grade-900-signoff`` (its
``5_3_fillcell_route.odb`` and extraction), with the branch limit of commit f1dc6fa, the hold
pass of commit 665938e and the single register moves of commit cc2598a. Every step ran on eight
threads in the build of that run, then ORFS's finish, the B0 ECO and the sign-off runs.

Port registers alone
--------------------

With branch moves limited to 20 um, two port leaves of the bank channel had nowhere to go (run
``grade-900-signoff``). The sinks table showed why a leaf move was the wrong tool there: each of
the two leaves carries exactly one register on a port path, and each has another leaf of the same
gate within 10 um that sits near the mean::

    u_page_cache.answer_digest[57]   +71.7 / +62.5 / +56.9 ps (SS/TT/FF) on clknet_leaf_13
        clknet_leaf_428, 5.9 um away    +37.6 / +32.4 / +29.1 ps
    u_fill_engine.high_half[57]      +77.5 / +65.1 / +57.4 ps on clknet_leaf_433
        clknet_leaf_431, 10.1 um away    -9.7 /  +1.5 /  +6.3 ps

So the ECO now moves such a register's clock pin alone to a leaf within 15 um, the smallest shift
first, under the checks of a branch move. Its first form judged every corner's hold by the largest
(SS) shift, and refused ``high_half[57]`` because its path into bank 2's write data would lose
87 ps at SS against 90.7 ps of slack at FF. The checks now read each corner's paths with that
corner's shift. The decision trial (``HTV_ECO_STOP=global_route``) then gave::

    clknet_leaf_433_clk_regs: port register u_fill_engine.high_half\[57\]$_DFFE_PP_ 77.5 ps from the mean, moved to clknet_leaf_9_clk_regs for 9.7 ps, 1 hold paths delayed by 5 buffers
    clknet_leaf_13_clk_regs: port register u_page_cache.answer_digest\[57\]$_DFF_P_ 71.7 ps from the mean, moved to clknet_leaf_423_clk_regs for 38.8 ps, 1 hold paths delayed by 1 buffers

The per-corner reading also let the late launch leaf of ``u_pending_array.fill_select`` skip its
driver's stage (66.4 ps earlier at SS, onto ``clknet_4_14_0_clk_regs``) where the first form had
taken a sibling 19.1 ps earlier.

ECO routes
----------

================================== ========================================================
route                              result
================================== ========================================================
first pass, changed nets only      stopped twice on DRT-1231 (the same two scan enable pins as
(14:54 to 16:12)                   in run ``grade-900-signoff``); the third route stalled at
                                   928 violations from its 12th pass to its 64th
first pass, every net from the     23,480, 2,905, 1,693, 28, 6, 6, 0 violations (16:16 to 17:06)
guides
threshold swaps                    1 setup swap, +8.5 to +13.8 ps at SS; hold -9.6 ps at FF
hold pass                          -6.1 ps at FF before, 39 hold buffers, +5.0 ps predicted;
                                   route 99, 12, 12, 0 (17:07 to 17:43)
threshold swaps                    1 setup swap, +6.4 to +19.4 ps at SS; hold -6.9 ps at FF
                                   with both corners loaded, -4.3 ps with FF alone
================================== ========================================================

The stalled route left its violations in the horizontal channel between the bank rows, where the
decision trial's changes sit: 216 in the 20 um square at x 100, y 80 and 600 in all at y 60 to
100 um. Shorts were 494 of the 928 and end-of-line keep-outs 241, on the ECO's clock nets
(``clknet_4_14_0_clk_regs`` 25, ``clknet_leaf_423_clk_regs`` 19) and on the answer digest bus
and bank 1's read data beside them. The router cannot move enough of the existing wires in an
incremental route to make room there, while the flow's own detailed route of this placement had
reached 0. The first pass now routes every net again from the global route's guides (commit
79b6783), and any ECO route that ends with violations does so once more.

The hold pass's route undid part of its own repair. It had removed the two tree lane core buffers
that the first pass left without loads, and the gate nets above them were rerouted without being
timed. The tree lane cores then launched their scan hops a few ps earlier::

    u_config_shadow.cfg_level_base[51]$_SDFF_PP0_/SI  -4.3 (VIOLATED)  from g_tree[1] chain_base[63]
    g_tree[0].u_tree_lane/parent[230]$_DFF_P_/SI       -3.8 (VIOLATED)  from g_tree[0] core b[25]

The hold pass now leaves such buffers in place, and it ran once more on this database.

On its second run (17:45 to 18:18) the hold pass put in 13 more hold buffers and removed nothing,
and its route went from 11 violations to 0. The threshold swaps after it read setup +19.4 ps at SS
and hold -2.2 ps at FF with both corners loaded. A session with the fast corner alone left one
endpoint under zero::

    u_config_shadow.cfg_level_base[187]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  345.2  343.8   -1.4 (VIOLATED)

Its arrival did not change in either hold pass, so the two-corner session that the repair runs in
does not see it. It is a scan hop, timed in the shift mode.

Rebuild from synthesis
----------------------

This run worked in the build of run ``grade-900-signoff`` from a new checkout. ORFS's make counts
the RTL and the SDC as inputs of synthesis by their dates, and the checkout's files are newer than
that build's results, so ``make finish`` started over from synthesis. The first attempt was
stopped two minutes in, and the second after placement, before it reached the tree. The ECO
results (``5_3_fillcell.odb`` and earlier) were not touched, and their dates were set back in
stage order by hand before ORFS's finish ran. The placement's scan chain list had been rewritten
by that placement, so it was traced again from the routed database, with the same 16 chains and
lengths (823 or 824 flops on ``clk``, 541 and 542 on ``ring_clk``). A flow step that reuses a
build from another checkout is therefore not safe yet, while a clean build is.

B0
--

``make b0-eco B0_ROUTE=open`` ran on this A0 (18:44 to 19:35), beside the A0 sign-off runs. Its
route of the changed nets went 2,633, 428, 360, 42, 15, 0 violations. The threshold swaps after
it left hold at -9.16 ps at FF with both corners loaded, so the stage stopped the flow as it should,
and no B0 database was finished. A session with the fast corner alone on its extraction reads::

    u_page_cache.u_bank_arbiter/bank_write[2]$_SDFF_PP0_/D  -7.0 (VIOLATED)  from fill_age[5]

    launch   fill_age[5] CLK at 278.4 ps, on clknet_leaf_15_clk_regs
    capture  bank_write[2] CLK at 361.4 ps, through clknet_3_6_0_clk_regs (80.9 fF) and
             clkbuf_5_26_0_clk_regs, a stage of 109.5 ps

The new age flop joined a leaf 83 ps ahead of the arbiter register that it feeds through three
gates. The ECO repairs hold on estimated parasitics before its route, where this skew does not
show. The capture side runs through the same long net of the bank channel as the late port leaves
above. The B0 sign-off runs did not run.

Sign-off of A0
--------------

ORFS's finish (18:36 to 18:44) wrote the final database. ``make signoff-a0`` and
``make signoff-a0-900`` (signoff 1.6d, ``--record``) first ran beside the B0 route and were
stopped by the kernel for memory, as they were set to be, and then ran side by side once it had
ended (19:30 to about 20:20), beside a CI trial::

    SIGNOFF FAIL linnet_htv (not signed off): 25 passed; failed: routing, drc, record; open: slack
    SIGNOFF FAIL linnet_htv_900 (not signed off): 25 passed; failed: routing, drc, record; open: slack
        fail hold/func/FF: -0.003198 ns (at least 0), scan_in[3] to u_stream_dist.skid[33]$_DFFE_PP_/SI; 5 of 28461 endpoints miss, by 0.00857 ns in all
        fail hold/shift/FF: -0.003198 ns (at least 0), scan_in[3] to u_stream_dist.skid[33]$_DFFE_PP_/SI; 5 of 28444 endpoints miss, by 0.00857 ns in all

``routing``, ``drc`` and ``record`` failed only because their open rows had nothing left under them,
and those rows are gone. So the layout passes every group at both grades except hold at FF.

============================== ============================ ============================
figure                         run grade-900-signoff        this run
============================== ============================ ============================
setup at SS, 1250 / 1111 ps    not run / +11.5 ps           +158.4 / +19.4 ps
hold at FF                     -24.2 ps, 277 endpoints      -3.2 ps, 5 endpoints
port registers (55.6 ps)       pass                         pass at both grades
router violations              1,056                        0; drc passes
static drop, 800 / 900 MHz     1.64% / 1.84%                1.64% / 1.84%
power, 800 / 900 MHz           126.5 / 142.2 mW             126.5 / 142.2 mW
cells in the final netlist     84,787                       85,064 placed
============================== ============================ ============================

The own checks of the final layout pass: ``make check-final``, ``make final-slvt`` (8.8% of 84,825
cells, every clock cell, register and gate LVT) and ``make scan-shift``. The five hold misses are
three page return and request inputs, one scan input and one scan hop. The hold pass repairs in a
session with both corners loaded, which read the scan hop at -1.4 ps with the fast corner alone
and the inputs not at all. A repair in a session of the fast corner alone, with the input budgets
as sign-off reads them, is the next fix.

What was not run
----------------

The B0 ECO stopped at its hold gate, so no B0 database exists and neither B0 configuration ran.
``make views``, ``make check-views`` and ``make b0-route-diff`` did not run on this layout. No
complete ``make signoff`` ran: the A0 flow was restarted from an earlier run's router database.

.. image:: grade-900-eco.png

The final A0 layout of this run, drawn by ``make picture``.
