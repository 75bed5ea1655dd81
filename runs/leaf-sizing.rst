leaf-sizing
===========

A ``make signoff`` of commit 96b369d on a clean checkout failed on two kinds of item that had no
pending row, at both grades for the first and at 900 MHz for the second::

    linnet_htv:routing:rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: net25700 and obstruction: ...
    linnet_htv_900:clocks:port_skew/func/SS/clk: 0.057477 ns (at most 0.05555),
        u_pending_array.beat_data[122]$_DFF_P_/CLK at 0.5958, mean 0.5384; 26 of 581 port registers over

The TT and FF items read 57.8 and 58.3 ps, with 28 registers over. This run rebuilt the A0 flow of
commit 96b369d from an empty build on eight threads, up to the router's database, to find where each
came from. The clock ECO, its route, the later stages and the sign-off runs were not run, so no
figure here comes from a final layout.

Flow
----

The flow repeated run ``quiescent-rebuild`` to the figure: setup +0.2 ps and hold -6.4 ps after the
global route stage's second slew repair, 23,175 violations after the detailed route's first pass and
0 at its end (20:24 to 22:04), and in the clock ECO's first session hold -13.9 ps at FF before its
repair and 52 hold buffers after it.

The M6 spacing marker
---------------------

``signoff run signoff/linnet_htv.toml --only routing`` on a copy of the detailed route stage's
database (``5_3_fillcell.odb`` before the clock ECO) passed, 6 of 6 items, in 1,231 s. The marker
therefore comes from one of the clock ECO's two routes. Both go through ``eco_detailed_route``, which
returned from a full route whatever its violation count, and the first pass always routes in full.
A full route that ends with violations now has the nets of its markers routed again, up to three
times, and keeps the report of any left as ``*_left.rpt``. This has not run on a layout, since
neither ECO route was run here.

The late port registers
-----------------------

The worst register of the failing item, ``beat_data[122]``, is on ``clknet_leaf_349_clk_regs``, one
of the four pending-array leaves below the repeater ``wire15008``. On the extraction before the ECO
it sat at +64.6 ps at SS. Commit c1c68c0 let the ECO feed those four leaves from the net above the
repeater, 26 to 44 um away, and the ECO predicted +13.1 to +26.8 ps for that leaf's registers.
Sign-off read +57.5 ps. The prediction subtracts the repeater's stage and nothing else, but each
moved branch adds its input and its new wire to ``clknet_5_23_0_clk_regs``, which carried thirteen
leaves after that ECO (run ``quiescent-rebuild``). The net's driver then delays every load below it,
the moved leaves too.

Two changes follow, both in ``flow/clock_eco.tcl``:

- The 45 um reach for a late branch is gone, so branches move within 20 um again, as in run
  ``tap-span``.
- Before any move, a late leaf gets larger buffers on its chain. Every size is tried on the live
  timer, which keeps the extracted wires, so the effect on every register below the chain is read
  and not estimated. A size is kept only if the other port registers below stay within the window
  and every path end of the registers below keeps its slack or the 5 ps margin.

The ECO of the working tree, run on the router database and stopped after its global route
(``HTV_ECO_STOP=global_route``), gave::

    clknet_leaf_347_clk_regs: port registers up to +62.9 ps, 43.7 ps from the mean after
        clkbuf_leaf_347_clk_regs BUFx12_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L,
        clkbuf_5_23_0_clk_regs BUFx12_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L; 149 registers shifted
    clknet_leaf_349_clk_regs: port registers up to +54.7 ps, and no larger buffer on its chain brings them nearer
    clkbuf_leaf_339_clk_regs: port registers +55.0 to +60.6 ps; moved from net15007 to clknet_5_23_0_clk_regs,
        predicted +9.1 to +27.4 ps
    30 leaves moved, 2 leaf chain buffers sized up, 1 leaf buffers added

A separate session timed single size changes on the same database (late/early arrival at the clock
pin of ``beat_data[122]``, ps):

=================================== ===============
change                              arrival
=================================== ===============
none                                645.3 / 352.5
``clkbuf_leaf_349``, BUFx12f        637.3 / 348.4
``wire15008``, BUFx16f to BUFx24    649.8 / 356.0
``clkbuf_5_23_0``, BUFx12f          634.0 / 346.9
``clkbuf_5_23_0``, BUFx24           639.6 / 352.8
=================================== ===============

The larger repeater is slower, because its input loads the net above. Sizing gains about 11 ps on
the whole subtree and 8 ps more on one leaf. The second leaf step was refused for leaf 349, because
its larger input delays leaves 338 to 342 by about 1.4 ps, and those were already outside the
target.

What is left open
-----------------

Seven branches still move onto ``clknet_5_23_0_clk_regs`` within 20 um, and eleven registers of
leaves 348 and 350 move onto leaf 347, each judged by the latency of the net it joins before the
join. Neither the ECO nor this run prices the load those moves add, which is the cause found above.
So leaf 349 may end later than the +54.7 ps read here, and the port-register item at 900 MHz is not
shown to pass. Only a detailed route of the ECO and a sign-off run will tell.
