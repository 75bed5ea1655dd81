tap-span
========

The A0 flow again from the tree stage's database of run ``quiescent-a0`` (``4_1_cts.odb``; the
RTL, constraints, synthesis and placement inputs are those of commit 3019303, unchanged since),
with the fixes of commit bd256a7: the balance's rounds skip nets taken out in the round, an upper
net takes one new pin a round within a 120 um pin box, the balance and the clock ECO check every
pin's net before they write, and the global route stage repairs slews again after its timing
repair. Eight threads, in a new build folder holding a copy of that run's results up to the tree.

The tree stage's SDC (``4_cts.sdc``) had been deleted with the later results by mistake, and was
written again as the tree stage writes it: the tree database, ``read_sdc`` of the functional SDC
with the tree built, ``write_sdc``. The first two starts stopped on that file and were stopped
again to add the global route stage's hook; neither had reached the global route stage's repairs.

Flow
----

======================================= ====================================================
stage                                   result
======================================= ====================================================
clock balance, before                   537 of 583 port registers outside 33 ps, latest
                                        +143.2 ps (as in run ``quiescent-a0``)
clock balance, round 1                  43 groups moved, 23 on new buffers; 387 outside,
                                        latest +97.6 ps
clock balance, round 2                  65 groups moved, 63 on new buffers; 164 outside,
                                        latest +66.2 ps, earliest -53.2 ps
                                        (``quiescent-a0``: 201 outside, +62.8 ps)
net check after the balance             every pin of 81,622 nets listed by its net
global route stage, slew repair         54 violations, 77 buffers in 48 nets
global route stage, timing repair       setup +0.17 ps; 2 buffers removed (52 in
                                        ``quiescent-a0``); hold left within margin
second slew repair (new hook)           5 violations, 3 buffers in 5 nets; setup +0.2 ps,
                                        hold -6.4 ps on the global routes
detailed route                          0 violations (05:08 to 05:55), 905,736 um of wire
clock ECO, extraction before changes    setup -6.3 ps at SS, hold -0.8 ps at SS and -13.9 ps
                                        at FF; port registers up to +71.2 ps from the mean
======================================= ====================================================

The net that run ``quiescent-a0`` left with a 339 um pin box now keeps under 120 um, and the
widest upper nets of ``clk_regs`` are the tree builder's own (``clknet_1_0_0_clk_regs`` at
387 um, driven from the root).

Clock ECO and hold pass
-----------------------

======================================= ====================================================
step                                    result
======================================= ====================================================
clock ECO                               52 hold buffers on the estimate, then 20 leaves moved
                                        and 1 leaf buffer; 145 nets changed
ECO route, every net from the guides    23,125, 3,156, 1,881, 120, 24, 15, 14, 7, 1, 1, 1, 0
                                        violations (06:23 to about 07:00)
threshold swaps                         1 slew swap (``lookup_grant``, 335.4 to 297.8 ps), 0
                                        nets left over 310 ps; 9 setup swaps; setup +10.3 ps
                                        at SS, hold -16.1 ps at FF
fast corner alone                       98 endpoints under 10 ps, worst -14.26 ps
                                        (``u_config_shadow.cfg_level_base[81]`` SI)
hold pass                               20 hold buffers, 40 nets changed, predicted +5.6 ps
                                        at FF; route 90 ... 3, 2, 0 violations
threshold swaps                         none needed; setup +10.3 ps at SS, hold -3.4 ps at
                                        FF with both corners loaded
finish                                  6_final written at 07:51
======================================= ====================================================

Four leaves of the pending array's port registers stayed late::

    clknet_leaf_347 to 350_clk_regs: port registers up to 62.9 to 64.6 ps from the mean, and
        neither a sibling leaf within 20.0 um nor a buffer ahead of the leaf brings them under
        44.0 ps

They hang on ``net15007`` below ``wire15008``, whose other late leaves (338 to 346) the ECO moved
onto ``clknet_5_23_0_clk_regs`` and ``clknet_5_28_0_clk_regs``, 21 to 44 um away. The net check
passed on every database the ECO wrote.

Own checks and sign-off
-----------------------

``make final-slvt`` passed on the final netlist (8.74% SLVT, every clock cell, register and gate
LVT). ``make scan-shift`` and ``make check-final`` were started, and their results were not read.
``make picture`` drew ``runs/tap-span.png``.

Both A0 sign-off runs ran with ``--record`` (signoff 1.6d, ``make signoff-a0`` and
``make signoff-a0-900`` side by side, six jobs each) and recorded their figures in
``runs/signoff.csv``. The groups read before the machine and its results were lost:

================================= ================================================================
group                             800 MHz and 900 MHz
================================= ================================================================
lock, size, structure, placement, pass
design, crossings, grid, equiv,
parasitics, electrical, corners,
lvs, coverage, bench
slack                             fails only in ``hold/func/FF`` and ``hold/shift/FF``: -2.484 ps
                                  on 1 endpoint, the scan hop from
                                  ``u_config_shadow.u_enable_sync.sync_out`` into
                                  ``u_config_shadow.cfg_level_base[127]`` SI
clocks, routing, drc, gatesim,    not read
rtl, power, ir, constrained, sdc,
macros, mutants, exceptions
================================= ================================================================

The hop was on the hold pass's list at -2.24 ps at FF alone, and the pass did not delay it. Run
``quiescent-rebuild`` found the cause in the pass's reading of nets that its repair touched.

================================ ===================== =====================
figure (recorded)                run ``grade-900-eco`` run ``tap-span``
                                 800 / 900 MHz         800 / 900 MHz
================================ ===================== =====================
setup at SS                      +158.4 / +19.4 ps     +149.3 / +10.3 ps
hold at FF                       -3.2 ps, 5 endpoints  -2.5 ps, 1 endpoint
power                            126.5 / 142.2 mW      126.6 / 142.3 mW
cell area                        11,837.2 um2          11,890.5 um2
wire                             897,258 um            905,734 um
synthesized cells                71,500                71,520
================================ ===================== =====================

What was not run
----------------

The B0 ECO, ``make views`` and ``make check-views`` did not run on this layout, and no complete
``make signoff`` ran. Its build, databases and logs are gone, and the flow of commit bd256a7 is
being run again from an empty build in run ``quiescent-rebuild``.
