priced-moves
============

The clock ECO of commit 5c20a40, the hold pass of commit 23bafe5 (the same ECO code, its input
delays in a file of their own) and ORFS's finish, on the router database of run ``leaf-sizing``
(the A0 flow of commit 96b369d from an empty build, whose files up to the detailed route are
unchanged since). Eight threads, in the build kept from that run, with the checkout's file dates
set back so that ORFS's make took the earlier stages as done. Then both A0 sign-off runs, the
views, and the B0 ECO.

The priced moves
----------------

``make signoff`` of commit 96b369d read the port register ``beat_data[122]`` at +57.5 ps at SS
where the clock ECO had predicted +26.8 ps, because the ECO judged each moved branch by the
latency of the net it joined, before the join (run ``leaf-sizing``). Each move now counts the load
that it adds there. Before any change, the ECO reads the delay per fF of each net that a move could
join on the live timer: some of the net's loads take a twin with a larger input, and the registers
below the others are timed before and after. A move adds its pin and 0.16 fF a um of gap to the
net's nearest pin. The wire figure is the mean over the routed clock nets of this database::

    clock nets: 3663.1 fF over 23298.6 um = 0.157 fF/um
    clknet_5_23_0_clk_regs wire 23.08 fF len 137.16 -> 0.168

The movers get the net's mean delay per fF, every other register below the net its own, and those
others must stay inside the window (or no further out than before) with every path through them
keeping its slack or the 5 ps margin. Some of the readings::

    clknet_5_23_0_clk_regs: 0.72 ps a fF at SS, 0.33 at FF, from 1.09 fF on 1 of its loads
    clknet_leaf_347_clk_regs: 0.61 ps a fF at SS, 0.29 at FF, from 0.71 fF on 5 of its loads
    clknet_5_13_0_clk_regs: 1.23 ps a fF at SS, 0.94 at FF, from 1.09 fF on 1 of its loads

With the load priced, the ECO refused every move that run ``leaf-sizing`` had made around
``wire15008``::

    clkbuf_leaf_339_clk_regs: the load would take the other port registers below the net from 59.0 to 60.6 ps
    clkbuf_leaf_340_clk_regs: the load would take the other port registers below the net from 60.6 to 63.0 ps
    clknet_leaf_348_clk_regs: port register u_pending_array.beat_data\[105\]$_DFF_P_ would reach 44.4 ps on
        clknet_leaf_347_clk_regs with the 0.7 fF it adds

Each of the seven branches would move onto ``clknet_5_23_0_clk_regs`` and delay the late leaves left
below ``wire15008`` by 1 to 2.4 ps, and each register that could move to leaf 347 would reach 44.3
to 45.5 ps there against the ECO's 44. The ECO kept the two size changes of run ``leaf-sizing``
(``clkbuf_leaf_347`` and ``clkbuf_5_23_0`` to BUFx12f) and made 11 moves elsewhere, each with its
load::

    clknet_leaf_127_clk_regs: port registers up to 59.0 ps from the mean; clkbuf_leaf_127_clk_regs moved from
        clknet_port_7 to clknet_5_12_0_clk_regs, the upper net of clknet_leaf_128_clk_regs, with 1.9 fF for a
        shift of {SS 55.4} {TT 40.9} {FF 32.7} ps and 5.0 ps from the mean
    clknet_leaf_74_clk_regs: port register g_lane\[0\].u_fifo.read_data\[47\]$_DFFE_PP_ 62.0 ps from the mean,
        moved to clknet_leaf_77_clk_regs with 2.2 fF for 14.6 ps
    11 leaves moved, 2 leaf chain buffers sized up, 1 leaf buffers added
    129 nets changed

The thirteen leaves below ``wire15008`` therefore stay where the tree put them, up to +60.6 ps from
the mean on the ECO's model (leaf 339), against the 55.6 ps window of the 900 MHz grade.

A trial that took ``wire15008`` out and gave its whole output net (27.7 fF) to
``clknet_5_23_0_clk_regs`` predicted the thirteen leaves at +25.3 to +47.1 ps, but the other port
registers below that net from +34.7 to +54.7 ps, and setup from ``u_pending_array.fill_select[1]``
into bank 0's write data from +13.0 to -18.7 ps at SS. It is not part of the flow.

A later trial on the same database also counted the load that a move takes off its old net, at
that net's own delay per fF, so that the leaves left below ``wire15008`` arrive earlier when one
of them leaves. Each move around the repeater still took the worst of the other late leaves up by
0.2 to 1.2 ps (leaf 339 from 59.0 to 59.4 ps), and the register moves off the early leaves 65 and
126 were now refused, since their other registers would arrive earlier still. It made 8 moves
where the flow made 11, and it is not part of the flow. Both readings judge each move by the worst
of the other registers alone, so a series of moves that would bring the whole group in is never
begun.

Flow
----

====================================== =====================================================
step                                   result
====================================== =====================================================
clock ECO, first session               hold -13.9 ps at FF before its repair, 52 hold buffers;
                                       11 leaves moved, 2 chain buffers sized, 1 leaf buffer
                                       added, 4 empty tree buffers removed; 129 nets changed
ECO route, every net from the guides   15,998, 2,780, 1,647, 50, 8, 4, 4, 0 violations
                                       (02:48 to 04:25, with the session's start)
threshold swaps                        1 slew swap (``lookup_grant``, 320.5 to 284.0 ps), 1
                                       setup swap; setup +11.3 ps at SS, hold -6.4 ps at FF
hold pass                              86 endpoints under 10 ps at FF alone; 10 hold buffers,
                                       and the scan hop into ``cfg_level_base[127]`` SI, -2.5
                                       ps at FF alone after the repair, delayed by 7.5 ps;
                                       22 nets changed; route 33, 6, 6, 0 violations (44 min)
threshold swaps                        none needed; setup +11.3 ps at SS, hold +2.6 ps at FF
                                       with both corners loaded
====================================== =====================================================

Both ECO routes ended at 0 violations, so no marker nets were routed again.

``make finish`` wrote ``6_final`` at 05:32. ``make final-slvt`` passed (8.73% SLVT, every clock
cell, register and gate LVT), ``make check-final`` passed, and ``make scan-shift`` passed through
every chain and found the broken copy. ``make picture`` drew ``runs/priced-moves.png``. ``make
views`` wrote the hand-off views of this A0, and ``make check-views`` passed on them.

Sign-off of A0
--------------

``make signoff-a0`` and ``make signoff-a0-900`` ran side by side with five jobs each and
``--record`` (signoff 1.6d, 05:33 to 06:28)::

    SIGNOFF FAIL linnet_htv (not signed off): 25 passed; failed: routing, slack, clocks
    SIGNOFF FAIL linnet_htv_900 (not signed off): 25 passed; failed: routing, slack; open: clocks

``routing`` and ``slack`` failed only because nothing failed under their pending rows any more:
the M6 marker of commit 96b369d's clock ECO route and the scan hop into ``cfg_level_base[127]``,
which the hold pass now delays. Those rows are removed. ``clocks`` fails on port skew alone::

    fail port_skew/func/SS/clk: 0.063929 ns (at most 0.0625), u_pending_array.beat_data[61]$_DFF_P_/CLK
        at 0.6042, mean 0.5403; 8 of 581 port registers over
    fail port_skew/func/SS/clk: 0.063929 ns (at most 0.05555), ...; 50 of 581 port registers over
    fail port_skew/func/TT/clk: 0.058818 ns (at most 0.05555), ...; 27 of 581 port registers over
    fail port_skew/func/FF/clk: 0.056071 ns (at most 0.05555), ...; 3 of 581 port registers over

The worst register is on ``clknet_leaf_339_clk_regs``, which the ECO's model put at +60.6 ps. The
800 MHz item passed in ``make signoff`` of commit 96b369d (57.5 ps), whose ECO moved four of the
leaves onto ``clknet_5_23_0_clk_regs`` without pricing them. Such moves also take load off
``net15007``, which speeds the leaves left below ``wire15008``, and the ECO's price leaves that out.

================================ ===================== =====================
figure (recorded)                run ``tap-span``      run ``priced-moves``
                                 800 / 900 MHz         800 / 900 MHz
================================ ===================== =====================
setup at SS                      +149.3 / +10.3 ps     +150.3 / +11.3 ps
hold at FF                       -2.5 ps, 1 endpoint   +5.2 ps
port registers at SS             not read              63.9 ps
IR drop                          not read              1.64% / 1.84%
power                            126.6 / 142.3 mW      126.7 / 142.3 mW
cell area                        11,890.5 um2          11,889.1 um2
wire                             905,734 um            905,794 um
================================ ===================== =====================

B0
--

``make b0-eco B0_ROUTE=open`` on this A0 (06:28) took out the A0 arbiter's 263 cells and put in
B0's, with the 16 age flops on existing leaves and 218 cells added and 149 moved against the 400
allowed. It then stopped in the sizing pass on global routes::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
    Error: b0_eco.tcl, 1101 EST-0005

The incremental global route of the changed nets ended congested and kept no routes to estimate
from. That pass now reads the placement estimates when the global routes give none, and a trial to
the global route (``HTV_ECO_STOP=global_route``) passed it with the same 367 cells.

On the A0 of run ``grade-900-eco`` the B0 ECO had stopped at its hold gate at -7.0 ps at FF, where
the age flop ``fill_age[5]`` joined a leaf 83 ps ahead of ``bank_write[2]``, three gates on. So
``make b0-eco`` now runs a hold pass on the extraction of its route before the threshold swaps
(``make b0-hold``, ``eco/b0_hold.tcl``): every input that the fast corner alone reads under 3 ps
gets a chain of the smallest buffers at its input, as the A0 hold pass gives them
(``flow/input_delay.tcl``). A trial on this A0's final database with three inputs listed at 1 ps
by hand put one buffer at each, legalized them (0.3 um at most) and started the detailed route, and
was stopped there. The first trial stopped at the second input, on the arbiter's hook net
``u_page_cache.lookup_row[6]``, which is dont_touch::

    [ERROR ODB-0372] Attempt to disconnect iterm u_page_cache.u_bank_arbiter/lookup_row_won\[6\]$_DFF_P_/D
        of dont_touch net u_page_cache.lookup_row[6]

so the delay opens such a net for the edit and keeps it again after. An endpoint already over the
5 ps target, which the first trial had passed with no buffer, is now skipped.

What was not run
----------------

A full ``make b0-eco B0_ROUTE=open`` then ran from 06:49 to 08:27. Its route went 3,042, 622, 486,
141, 52, 6, 0 violations. ``make b0-hold`` listed one input under 3 ps at FF alone
(``u_fill_engine.high_half[122]`` SI, 1.88 ps), gave it one buffer, and its route reached 0. The
threshold swaps then stopped the stage::

    Error: slew_swap.tcl, 139 10 nets left over 310.0 ps of slew at the slow corner

So the B0 sign-off runs did not run, and no finished B0 of the present RTL exists. ``make b0-route-diff``, ``make b0-views``
and the held B0 route were not run. No ``make signoff`` from a clean checkout ran; the A0 here
started from the router database that run ``leaf-sizing`` built from an empty build.
