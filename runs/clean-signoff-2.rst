clean-signoff-2
===============

``make signoff JOBS=8`` on a fresh clone of commit 21b8ba9 with an empty ``build/``, the second run
of the whole command from a clean checkout. It carries the two fixes that run ``clean-signoff``
called for: the clock ECO sets the flow's dont-use list (commit 82c7cda), and the B0 threshold swap
stage swaps for hold on the extracted routes (commit 52b99a2, run record b0-hold-swap). The command
ran every step in 3 h 57 min (18:10 to 22:07) on eight threads, and every step passed::

    make signoff: every step passed

Steps
-----

==================== ========== ==============================================================
step                 minutes    result
==================== ========== ==============================================================
``function``         2          lock, design, bench, coverage, mutants: 5 passed
``lanes5``           <1         ``BENCH PASS``
``xcheck``           <1         ``XCHECK PASS``
``b0-aged``          1          ``BENCH PASS`` at four and at five data lanes
``ci-place``         15         floorplan check passes in both modes; ``signoff run --early``
                                PARTIAL with every item it ran passing
``finish``           115        tree, balance, global route, detailed route (40.4 min, 0
                                violations, 31.9 GB at most), clock ECO (its route 25.6 min,
                                0 violations), threshold swap (none needed), GDS
``views``            1          written
``check-views``      2          ``check_views: PASS, the views match the database``
``check-final``      3          ``FLOORPLAN CHECK PASS (0 failed)``
``final-slvt``       <1         ``PASS SLVT share 8.21% is within 32.0%`` (82,144 cells)
``scan-shift``       3          ``SCAN SHIFT PASS``, and the copy with a broken chain fails
``b0-eco``           48         361 ECO cells, 0 router violations (route 31.1 min), 9 cells
                                swapped for hold
``b0-views``         2          written
``b0-check-views``   1          ``check_views: PASS, the views match the database``
``b0-final-slvt``    <1         ``PASS SLVT share 8.27% is within 32.0%`` (82,258 cells)
``b0-scan-shift``    3          ``SCAN SHIFT PASS``, and the copy with a broken chain fails
``signoff-a0``       27         ``SIGNOFF PASS linnet_htv: 28 passed``
``signoff-b0``       26         ``SIGNOFF PASS linnet_htv_b0: 29 passed``
==================== ========== ==============================================================

The RTL checks ran beside the placement, and the A0 checks beside the B0 ECO.

Against the earlier builds
--------------------------

``3_place.odb`` and ``4_cts.odb`` have the same SHA-1 as in runs ``tree-balance`` and
``clean-signoff``. The clock ECO made the same repair as on run ``tree-balance``'s database with
commit 82c7cda (runs/clean-signoff.rst), with no cell from the dont-use list::

    Clock ECO: hold before repair: -0.1 ps at SS, -7.7 ps at FF; setup 5.2 ps at SS
    Clock ECO: 18 hold buffers; hold 5.7 ps at SS, 5.3 ps at FF; setup 5.2 ps at SS
    ok   every scan flop is in a chain (12614 of 12614)
    ok   no cell from the dont-use list (0: )

The B0 ECO's detailed route again moved the clock wires near the bank 4 read, and the same
endpoint came out of extraction at -0.08 ps of hold at SS. The new hold pass mended it with one
swap, as on the B0 of run ``clean-signoff``::

    Slew swap: hold: _31366_ OR4x1_ASAP7_75t_SL -> OR4x1_ASAP7_75t_L for u_page_cache.answer_digest[7]$_DFF_P_/D: -0.08 -> 3.40 ps at the slow corner, setup 640.0 -> 631.7 ps, output slew 18.5 ps
    Slew swap: hold: 9 cells swapped, 5 endpoints left under 3 ps

The five left under 3 ps are at FF and have no SLVT cell on their path (four behind ``scan_en``,
and ``u_config_shadow.cfg_clear``).

Sign-off
--------

From ``build/make_signoff/signoff-a0.log`` (signoff 1.6d)::

    PASS  slack        45 of 45 items passed
    figures: ... setup_slack_ns=0.005257 hold_slack_ns=0.001837 ...
    SIGNOFF PASS linnet_htv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From ``build/make_signoff/signoff-b0.log``::

    PASS  equiv        6 of 6 items passed, 189 s
    PASS  frozen       7 of 7 items passed, 223 s
    PASS  slack        45 of 45 items passed, 255 s
    figures: ... setup_slack_ns=0.004827 hold_slack_ns=0.002213 ... eco_cells=361
    SIGNOFF PASS linnet_htv_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================ ======================== ======================== ========================
figure                           ``clean-signoff`` B0     ``clean-signoff-2`` A0   ``clean-signoff-2`` B0
================================ ======================== ======================== ========================
sign-off                         FAIL (slack)             PASS, 28 passed          PASS, 29 passed
setup at SS                      +4.80 ps                 +5.26 ps                 +4.83 ps
hold at SS                       -0.11 ps                 +5.68 ps                 +3.03 ps
hold at FF                       +2.22 ps                 +1.84 ps                 +2.21 ps
``clk`` port registers, SS       49.4 ps                  49.8 ps                  49.4 ps
clock-pin slew at TT             38.5 ps                  38.5 ps                  38.5 ps
worst signal slew at SS          304.5 ps                 304.5 ps                 304.5 ps
static IR drop                   1.33%                    1.64% (11.5 mV)          1.33% (9.3 mV)
cells in the final netlist       82,257                   82,144                   82,258
ECO cells (limit 400)            361                                               361
================================ ======================== ======================== ========================

The A0 hold at FF is the path from the enable synchronizer into ``u_config_shadow.cfg_clear``.
On B0 the worst hold at SS is another bank 4 read (``answer_digest[187]``), and at FF the input
``pret_beat[1]``.

What was not run
----------------

Every step of ``make signoff`` ran. The protocol models (``make model``) are not one of its steps
and were not run on this commit, and ``signoff run --release`` is not one either. It ran afterwards
on these databases (Release, below).

The floorplan and scan check of this run is that of commit 21b8ba9, whose chain trace follows
buffers only. The check of commit 78257d7, whose trace also follows delay cells, was run
afterwards on this run's final A0 database and passes (``FLOORPLAN CHECK PASS (0 failed)``, 12,614
of 12,614 scan flops in a chain).

Release
-------

The figures of this run's ``--record`` sign-off runs went into runs/signoff.csv as of commit 9e1253a, and the release
runs then held both revisions to them with nothing pending::

    SIGNOFF PASS linnet_htv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS linnet_htv_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first A0 release run ran beside the B0 one and was killed for memory (the kernel's OOM killer
took its sign-off process at 12.3 GB resident), and was run again alone.
