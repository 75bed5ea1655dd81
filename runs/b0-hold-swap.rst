b0-hold-swap
============

The B0 of run ``clean-signoff`` missed hold at SS by 0.11 ps on one read of bank 4 into
``u_page_cache.answer_digest[7]``, because the ECO's detailed route moved two A0 clock wires
(runs/clean-signoff.rst). A hold buffer would need another detailed route, and that route would
move the clock wires again. Commit 52b99a2 instead adds a hold pass to the threshold swap stage that
runs on the extracted B0 routes: each endpoint under 3 ps at either corner has cells on its worst
hold path swapped from SLVT to LVT, nearest the endpoint first, under the setup, hold and slew
conditions in eco/README.rst (Threshold swaps after routing). Cells keep their footprint and place,
so no wire changes.

We ran the stage of that commit (``make b0-slew-swap``, then ``do-6_report`` and ``do-gds``) on a
copy of the routed B0 database of run ``clean-signoff``, with its A0 database as the frozen start.
The flow's own timing read the same -0.11 ps as sign-off before the swaps. From
``6_0_eco_slew_swap.rpt``::

    hold: 7 endpoints under 3 ps at the slow corner
    hold: _31366_ OR4x1_ASAP7_75t_SL -> OR4x1_ASAP7_75t_L for u_page_cache.answer_digest[7]$_DFF_P_/D: -0.11 -> 3.36 ps at the slow corner, setup 641.6 -> 633.3 ps, output slew 18.5 ps
    hold: 7 endpoints under 3 ps at the fast corner
    hold: u_miss_tracker.preq_page[23]$_DFFE_PP_/SE stays at 1.94 ps at the fast corner (from 1.94 ps)
    hold: 10 cells swapped, 5 endpoints left under 3 ps
    hold after the swaps: 3.22 ps at the slow corner, setup 4.80 ps at the slow corner
    hold after the swaps: 1.94 ps at the fast corner, setup 4.80 ps at the slow corner

The seven endpoints at SS are all bank reads through an ``OR4x1`` in SLVT, and one swap brought
each over 3 ps. Of those at FF, three were mended, and five have no SLVT cell on their path: four
behind ``scan_en``, which sign-off holds constant in ``func``, and ``u_config_shadow.cfg_clear``.

A complete ``signoff run signoff/linnet_htv_b0.toml`` on the result::

    PASS  frozen       7 of 7 items passed, 260 s
    PASS  slack        45 of 45 items passed, 340 s
    SIGNOFF PASS linnet_htv_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

============================ ====================== ======================
figure                       before the swaps       after
============================ ====================== ======================
hold at SS                   -0.11 ps               +3.22 ps
hold at FF                   +2.22 ps               +2.22 ps (``pret_beat[1]``)
setup at SS                  +4.80 ps               +4.80 ps
ECO cells (limit 400)        361                    361
cells resized                109                    119
============================ ====================== ======================

The run was made from a scratch checkout outside the project's usual folder, so the lock check had
nothing to compare (N/A) and ``--record`` was not given. The fix has still to run inside one
complete ``make signoff`` from a clean checkout.

Chain trace through delay cells
-------------------------------

The floorplan and scan check traced a chain through ``BUF`` cells only, and so stopped at the
``HB4xp67`` cells of run ``clean-signoff`` (runs/clean-signoff.rst). Commit 78257d7
follows ``HB`` delay cells too. On that run's final A0 database every chain now traces and only the
dont-use item fails::

    ok   every scan flop is in a chain (12614 of 12614)
    FAIL no cell from the dont-use list (17: {hold22805 (HB4xp67_ASAP7_75t_L)} ...)
    FLOORPLAN CHECK FAIL (1 failed)

On a copy of it with the scan input of ``u_miss_tracker.state[17]`` cut, the trace fails as it
should::

    FAIL chain 3: 823 flops on clk from scan_in[3] to scan_out[3] (0 on another clock)
    FAIL every scan flop is in a chain (12613 of 12614)
