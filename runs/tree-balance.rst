tree-balance
============

A0 rebuilt from the tree stage with the port register balance on global routes, to see whether
the committed flow now builds an A0 that passes sign-off's clocks group. Synthesis, floorplan and
placement are those of run ``clean-rebuild`` (commit 7413cac), which the later commits do not
touch. The tree stage, the balance and everything after ran with the flow of commit 80ce86b on
eight threads.

Cause
-----

In ``clean-rebuild`` 182 ``clk`` port registers came out of extraction more than 62.5 ps from the
mean arrival, all but one late, while the tree stage's placement estimate had put every one inside
the window. Run record ``clock-estimate`` (section Placement and global routes on the rebuilt tree)
has the comparison. The ungated registers, which hold the port registers, were 27 ps later against
the gated lane cores than estimated, and the leaves at the inner corner 60 ps later, because the
clock nets there detour through full channels. Global routes see most of that.

Fix
---

``flow/clock_balance.tcl`` runs after the tree stage's shift-mode hold repair, in a session of its
own (``make cts``). It routes the tree database globally with the stage's settings and reads every
register's clock arrival on those routes at SS and FF. It then takes out the tree builder's delay
buffers at the top of a branch while that lowers the number of port registers outside a 40 ps
window, and gives each group of leaves that are still outside, grouped by their feed net, a buffer
of its own at the group's centre, fed from the upper net of the same gate whose arrival the group
needs. A second round corrects the groups that came out too early or too late. The rest of the
62.5 ps covers the difference between global routes and extraction, which the clock ECO works on
after the detailed route.

The first try ran the balance inside the global route stage, after its first route. There the
stage's ``repair_design`` stopped with ``[ERROR EST-0104] inconsistent parasitics state``. Three
scratch sessions on the tree database showed the cause: one clock buffer input reconnected under
``global_route -start_incremental`` is enough to make ``repair_design`` stop, while an incremental
route with no change passes. So the balance writes ``4_cts.odb`` and ``4_cts.sdc`` and the stage
routes the balanced tree afresh.

The tree stage also moves a sink that lies more than 25 um from its leaf buffer to the nearest leaf
of its gate with room, if that leaf is less than half as far. It moved 20, among them bit 4 of the
ring words 24 to 29, whose clock pins had come out at up to 110 ps of slew at TT.

Balance report (``4_3_clock_balance.rpt``)::

    Port registers of clk: 583; outside +-40.0 ps on the global routes: 412, latest +109.0 ps, earliest -58.1 ps
    Removed delaybuf_22_clk (45.5 ps at SS, 23.0 at FF) ahead of 3915 registers
    Removed delaybuf_23_clk (37.9 ps at SS, 24.0 at FF) ahead of 3915 registers
    Removed delaybuf_21_clk (29.7 ps at SS, 17.2 at FF) ahead of 4095 registers
    After 3 delay buffers out: outside 214, latest +78.2 ps, earliest -71.5 ps
    clknet_5_12_0_clk_regs: 17 leaves with port registers +33.2 to +47.8 ps on clkbuf_port_1, fed from clknet_3_3_0_clk_regs 61.4 um away, predicted -20.2 ps
    ...
    Round 1: 9 groups moved, 9 on new buffers: outside 97, latest +51.1 ps, earliest -120.2 ps
    ...
    Round 2: 6 groups moved, 12 on new buffers: outside 65, latest +49.3 ps, earliest -59.2 ps

On the global routes the ungated registers went from +33.2 ps to +5.4 ps against the mean at SS.
The data lane cores went from -13.4, -50.9 and -21.1 ps to -7.8, -44.3 and -15.4 ps, and the tree
lane cores from -18.5 and +0.9 ps to +9.9 and +29.3 ps. The tree lanes' gates hang below none of the
three removed buffers, so they kept their arrival while the mean moved about 28 ps earlier. That
spread between families is what the stage's hold repair sees next (Results).

Results
-------

The global route stage reached 0 overflow with setup at +0.49 ps and hold at +8.8 ps on its own
estimate, and its timing repair took 764 s against 2,594 s in ``clean-rebuild`` (548 hold endpoints
and 125 hold buffers, against 826 endpoints and 24 buffers). The detailed route took 64 min on eight threads (33.5
GB at most) and ended with 0 violations. On the extracted route the clock ECO found no port leaf to
move and gave one ring leaf a buffer for clock-pin slew, and the threshold swap stage found no net
over 310 ps. The floorplan check on the final layout passes (52.4% starting utilization), the SLVT
share is 8.21% of 82,126 cells, the scan shift simulation passes through all 16 chains and fails on
the broken copy, and the hand-off views pass their check.

``signoff run signoff/linnet_htv.toml -j 8 --record`` (signoff 1.6d) on the final database::

    PASS  clocks       16 of 16 items passed, 968 s
    FAIL  slack        39 of 45 items passed, 397 s
            fail hold/func/SS: -5.9e-05 ns (at least 0), g_lane[0].u_fifo.read_data[60]$_DFFE_PP_/QN to g_lane[0].u_data_lane/u_core/low_half[27]$_DFF_P_/SI; 1 of 28461 endpoints miss
            fail hold/func/FF: -0.011385 ns (at least 0), scan_in[11] to u_page_cache.answer_digest[11]$_DFF_P_/SI; 2 of 28461 endpoints miss
            (the same in the shift mode, and -4.9 ps at TT)
    SIGNOFF FAIL linnet_htv (not signed off): 27 passed; failed: slack

=========================================== ======================= ======================
figure (sign-off)                           ``clean-rebuild``       ``tree-balance``
=========================================== ======================= ======================
``clk`` port registers from the mean, SS    100.5 ps (159 over)     49.8 ps (0 over)
the same at TT and FF                       92.3 ps, 85.5 ps        48.5 ps, 47.6 ps
clock pin slew, TT                          109.9 ps (2 over)       38.5 ps
setup, SS                                   not run                 +5.2 ps
hold, worst corner                          not run (-18.4 ps in    -11.4 ps at FF, 2
                                            the group's reports)    endpoints
slew, capacitance, fanout                   not run (one pin at     pass
                                            346 ps)
DRC, LVS, routing, IR drop                  not run                 pass (IR 1.64%)
cells in the final netlist                  83,148                  82,126
=========================================== ======================= ======================

The run's figures went to runs/signoff.csv through ``--record``, and that file was set back to the
release runs' figures afterwards, because the README's table reads it, so the figures of this
failing run stand only here.

Hold is what is left. The scan-in path of chain 11 runs from ``scan_in[11]`` through the port buffer
and two repair buffers to the first flop of the chain, ``u_page_cache.answer_digest[11]``, whose leaf
is 56 ps later than the mean at FF, against an input delay of 0 from the mean. The global route
stage repairs hold to a 10 ps margin on its own estimate, and extraction put this path 11.4 ps
short. In
a scratch session on the routed database with its own extraction, ``repair_timing -hold
-hold_margin 5`` put in 16 cells and reached +5.0 ps at SS and +5.3 ps at FF in the flow's timing,
with setup unchanged, so the misses are few and small.

A wider hold margin at the global route stage was judged at that stage and dropped. With
``HOLD_SLACK_MARGIN`` at 25 ps for the stage's repair, on the same balanced tree, the repair found
11,199 endpoints under the margin against 548 at 10 ps, and it had put in 465 buffers with the
worst endpoint still at -61.3 ps in its table when it was stopped::

    [INFO RSZ-0046] Found 11199 endpoints with hold violations.
          160 |       0 |     465 |            0 |    +0.1% | -61.261 | -422.861 | u_miss_tracker.operand_base[21]$_DFFE_PP_/SI

So the three misses get a repair of their own on the routed database, where the extraction is
known. The clock ECO already runs a detailed route of the whole die in its own session, and since
commit 484ecfa it repairs hold to 5 ps on the same extraction before its clock changes, and
routes the hold buffers with its own. Run on this database up to its incremental global route
(``HTV_ECO_STOP=global_route``), a session of its own, it gave (``5_4_clock_eco.rpt``)::

    hold before repair: -0.1 ps at SS, -7.7 ps at FF; setup 5.2 ps at SS
    17 hold buffers; hold 5.7 ps at SS, 5.3 ps at FF; setup 5.2 ps at SS
    0 leaves moved, 1 leaf buffers added
    36 nets changed

Clock ECO with the hold repair, through its route
--------------------------------------------------

We then ran the clock ECO of commit c74674c to the end on the same routed database, in its own
session on eight threads (extraction and sink tables kept from the first run), followed by the
threshold swap stage, the fill, the final report and the GDS. The hold repair and the clock edits
were the same as up to the global route. The detailed route of the whole die took 35.7 min, with a
peak of 34.2 GB::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:10:57, elapsed time = 00:35:44, memory = 31770.33 (MB), peak = 34210.24 (MB)

The swap stage's own extraction read setup +5.2 ps at SS and hold +1.6 ps at FF, and found no net
over 310 ps. Hold at FF came out 3.7 ps below the figure on the incremental global route. We did not
trace which wires made the difference. ``signoff run --only slack``
on the final layout, with its own extraction::

    PASS  slack        45 of 45 items passed, 328 s
    figures: period_ns=1.25 setup_slack_ns=0.005237 hold_slack_ns=0.001936

=============================== ======================= ============================
figure                          before the hold repair  after, through the route
=============================== ======================= ============================
hold, sign-off                  -11.4 ps at FF          +1.94 ps
setup, sign-off                 +5.2 ps                 +5.24 ps
hold buffers added by the ECO   0                       17
router violations               0                       0
=============================== ======================= ============================

The other sign-off groups were not run again on this layout. The same flow, from an empty
``build/``, is the subject of run ``clean-signoff``.

What was not run
----------------

The B0 ECO on this database and its sign-off, and a complete sign-off run after the clock ECO's
hold repair. The balance ran with the flow of commit 80ce86b.
