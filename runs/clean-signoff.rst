clean-signoff
=============

``make signoff JOBS=8`` on a fresh clone of commit c74674c with an empty ``build/``. The command
ran every step in 4 h 47 min on eight threads. A0 gave ``SIGNOFF PASS linnet_htv``. B0 failed
sign-off on hold at SS on one endpoint by 0.11 ps. Every own check passed except the floorplan and
scan check of the final A0 layout (``check-final``). The command ended with::

    make signoff: failed steps: check-final signoff-b0 (logs in build/make_signoff)

Steps
-----

==================== ========== ==============================================================
step                 minutes    result
==================== ========== ==============================================================
``function``         3          lock, design, bench, coverage, mutants: 5 passed
``lanes5``           1          ``BENCH PASS``
``xcheck``           1          ``XCHECK PASS``
``b0-aged``          1          ``BENCH PASS`` at four and at five data lanes
``ci-place``         25         floorplan check passes in both modes; ``signoff run --early``
                                PARTIAL with every item it ran passing
``finish``           156        tree, balance, global route, detailed route (61.5 min, 0
                                violations, 33.0 GB at most), clock ECO, threshold swap, GDS
``views``            1          written
``check-views``      1          ``check_views: PASS, the views match the database``
``check-final``      3          ``FLOORPLAN CHECK FAIL (7 failed)``, see below
``final-slvt``       1          ``PASS SLVT share 8.21% is within 32.0%`` (82,143 cells)
``scan-shift``       2          ``SCAN SHIFT PASS``, and the copy with a broken chain fails
``b0-eco``           43         361 ECO cells, 0 router violations, no threshold swap needed
``b0-views``         2          written
``b0-check-views``   2          ``check_views: PASS, the views match the database``
``b0-final-slvt``    1          ``PASS SLVT share 8.29% is within 32.0%`` (82,257 cells)
``b0-scan-shift``    2          ``SCAN SHIFT PASS``, and the copy with a broken chain fails
``signoff-a0``       25         ``SIGNOFF PASS linnet_htv: 28 passed``
``signoff-b0``       32         ``SIGNOFF FAIL linnet_htv_b0``: 28 passed, slack failed on hold
                                at SS on one endpoint by 0.11 ps
==================== ========== ==============================================================

The RTL checks ran beside the placement, and the A0 checks beside the B0 ECO, as the Makefile
arranges them.

Against run tree-balance
------------------------

The rebuild repeats run ``tree-balance`` exactly up to the tree. ``3_place.odb`` and ``4_cts.odb``
have the same SHA-1 in both builds. The global route stage reported the same repair (548 hold
endpoints, 125 hold buffers), and the clock ECO the same hold repair, with its 17 buffers at the
same places::

    Clock ECO: hold before repair: -0.1 ps at SS, -7.7 ps at FF; setup 5.2 ps at SS
    Clock ECO: 17 hold buffers; hold 5.7 ps at SS, 5.3 ps at FF; setup 5.2 ps at SS
    Clock ECO: 0 leaves moved, 1 leaf buffers added

Sign-off
--------

From ``build/make_signoff/signoff-a0.log`` (signoff 1.6d)::

    PASS  slack        45 of 45 items passed
    figures: ... setup_slack_ns=0.005237 hold_slack_ns=0.001936 ...
    SIGNOFF PASS linnet_htv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From ``build/make_signoff/signoff-b0.log``::

    FAIL  slack        43 of 45 items passed, 278 s
            fail hold/func/SS: -0.000114 ns (at least 0), u_page_cache.g_bank[4].u_cache_bank.u_ram/rd_out[7] to u_page_cache.answer_digest[7]$_DFF_P_/D; 1 of 28493 endpoints miss, by 0.000114 ns in all
    PASS  frozen       7 of 7 items passed, 282 s
    SIGNOFF FAIL linnet_htv_b0 (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

The B0 miss is one read of bank 4 into the page cache's answer register. The same endpoint had
+6.9 ps of hold at SS on the A0 database (``timing/func/SS/sta.tsv`` of the A0 run), and its cells
are the same in both netlists (``_31364_``, ``_31366_``, ``hold17292``). The 7 ps came from two clock nets
that the B0 ECO's detailed route changed. We timed the path on both databases with sign-off's SS
parasitics, without OCV (slack +6.9 ps on A0, -0.1 ps on B0), and every cell delay on the data
path agrees to 0.01 ps. On the capture side, ``clkbuf_4_12_0_clk_regs`` drives 4.3 fF more (35.7
against 40.0 fF) and its wire to ``clkbuf_5_24_0_clk_regs`` takes 43.5 ps against 40.5, so the
register's clock comes 5.1 ps later. On the launch side, the wire from ``clkbuf_1_1__f_clk`` to
``sram_clkbuf_7`` takes 58.6 ps against 60.2, so the bank's clock comes 1.9 ps earlier. The router
of a new session moves clock wires near the changed nets, although the clock tree's cells are
frozen. The B0 ECO repairs hold on its placement estimate, and its threshold swap stage reads hold
only at FF after the route (+1.6 ps there), so no step of the B0 flow reads hold at SS on the
extracted routes.

================================ ======================== ======================== ====================
figure                           ``tree-balance`` (A0)    ``clean-signoff`` A0     ``clean-signoff`` B0
================================ ======================== ======================== ====================
setup at SS                      +5.2 ps                  +5.24 ps                 +4.80 ps
hold, worst corner               -11.4 ps at FF           +1.94 ps at FF           -0.11 ps at SS (1 endpoint)
``clk`` port registers, SS       49.8 ps                  49.8 ps                  49.4 ps
clock-pin slew at TT             38.5 ps                  38.5 ps                  38.5 ps
worst signal slew at SS          not read                 304.5 ps                 304.5 ps
static IR drop                   1.64%                    1.64% (11.5 mV)          1.33% (9.3 mV)
cells in the final netlist       82,126                   82,143                   82,257
ECO cells (limit 400)                                                              361
================================ ======================== ======================== ====================

Floorplan and scan check
------------------------

``check-final`` failed on the chains::

    FAIL chain 1: 583 flops on clk from scan_in[1] to scan_out[1] (0 on another clock)
    FAIL chain 11: 0 flops on clk from scan_in[11] to scan_out[11] (0 on another clock)
    FAIL every scan flop is in a chain (10232 of 12614)

The chains are intact. The scan shift simulation of the same netlist shifted every chain and
passed. The check traces a chain through buffer cells only (``BUF*``), and the clock ECO's hold
repair had put 17 ``HB4xp67`` delay cells on scan and bank-read paths, among them the scan paths
of chains 1, 2, 7, 9, 11 and 14, where the trace stopped. The platform bars those cells (``*xp*``
in the flow's dont-use list). The clock ECO runs in a session that reads the database alone, and the list was never set there, so
``repair_timing`` was free to choose them. Sign-off does not judge the list, and its DRC and LVS
groups passed with the cells in place.

Commit 82c7cda sets the flow's dont-use list in the clock ECO ahead of its repair, and the floorplan
check now also fails on any cell from the list other than the scan flops and clock gates, which are
placed on purpose. On this run's final database the new item fails as it should::

    FAIL no cell from the dont-use list (17: {hold22805 (HB4xp67_ASAP7_75t_L)} ...)

It passes on the released A0 database and on this run's placement.

The corrected clock ECO on run tree-balance's database
------------------------------------------------------

We ran the clock ECO of commit 82c7cda on the routed database of run ``tree-balance``, which is
the same as this run's up to the clock ECO, then the threshold swap, the fill, the final report,
the GDS and the own checks of the final layout. The first attempt was killed for memory in its
detailed route, beside this run's A0 sign-off, and was run again. With the dont-use list set, the
repair kept to cells outside it::

    Clock ECO: 18 hold buffers; hold 5.7 ps at SS, 5.3 ps at FF; setup 5.2 ps at SS
    Slew swap: after: setup 5.3 ps at the slow corner, hold 1.6 ps at the fast corner
    ok   chain 11: 823 flops on clk from scan_in[11] to scan_out[11] (0 on another clock)
    ok   no cell from the dont-use list (0: )
    FLOORPLAN CHECK PASS (0 failed)

The SLVT share is 8.21% of 82,144 cells and the scan shift simulation passes. The router reported
0 violations. ``signoff run signoff/linnet_htv.toml --only slack,clocks,electrical`` on that layout::

    PASS  electrical   13 of 13 items passed, 166 s
    PASS  slack        45 of 45 items passed, 167 s
    PASS  clocks       16 of 16 items passed, 475 s
    figures: period_ns=1.25 setup_slack_ns=0.005257 hold_slack_ns=0.001837

Setup is +5.26 ps and hold +1.84 ps at FF (``u_config_shadow.cfg_clear``), the ``clk`` port
registers lie within 49.8 ps at SS, the clock-pin slew is 38.5 ps at TT, and the worst signal
slew 304.5 ps at SS, all as on this run's A0.

The other sign-off groups and the B0 ECO were not run on it.

What was not run
----------------

``make signoff`` has not yet run from a clean checkout of commit 82c7cda or later, so the rebuild
with the corrected clock ECO has not been through one complete command.
