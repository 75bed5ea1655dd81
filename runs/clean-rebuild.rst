clean-rebuild
=============

``make signoff JOBS=8`` on a fresh clone of commit 7413cac with an empty ``build/``, to see whether
the committed files rebuild the released databases. The whole command takes about seven hours,
longer than a working session here, so it was stopped by hand in ``check-final``, after the A0
steps listed below. The B0 ECO and both sign-off runs did not run in it, and the clocks group of
sign-off was run on its own on the rebuilt A0.

Steps that ran
--------------

==================== ==========================================================================
step                 result
==================== ==========================================================================
``ci``               function checks exit 0, placement flow exit 0; floorplan check passes in
                     both modes, ``signoff run --early`` PARTIAL with every item it ran passing
``lanes5``           ``BENCH PASS``
``xcheck``           ``XCHECK PASS``
``b0-aged``          ``BENCH PASS`` at four and at five data lanes
``finish``           tree, global route, detailed route, clock ECO, final report and GDS
``views``            written
``check-views``      ``check_views: PASS, the views match the database``
``check-final``      stopped by hand
==================== ==========================================================================

Against the released A0
-----------------------

The synthesized netlist is the one of run ``clock-eco`` (``1_synth.odb`` equal byte for byte), and
the floorplan and the global placement are too (their DEFs equal line for line). The placement
repair is where the two part. Run ``reg-route``, and so ``clock-eco``, took its placement from run
``reg-keep-tree``, whose log shows ``repair_design -verbose -cap_margin 20 -slew_margin 20``. Commit
96a5e3b raised the flow's slew margin to 25% after that placement, for the routed slew of the long
nets across the banks, and the rebuild placed with it::

    repair_design -verbose -cap_margin 20 -slew_margin 25

That put in 12 more cells (81,582 against 81,570 after ``3_4_place_resized``), and from there the
rebuild is a new A0 database.

============================== ====================== ======================
stage                          released (reg-route)   rebuild
============================== ====================== ======================
cells after placement repair   81,570                 81,582
tree stage hold buffers        3,287                  4,059
shift-mode hold buffers        2,582                  1,974
global route overflow          0                      0
setup after global route       +0.33 ps               +10.4 ps (estimate)
global route stage             26 min                 56 min
detailed route                 57 min, 0 violations   73 min, 0 violations,
                                                      33.0 GB at most
============================== ====================== ======================

The routed rebuild missed where the released run did not: the clock arrival at the port
registers. The clock ECO reads the extracted tree at SS, TT and FF before it changes anything.
On ``reg-route`` one leaf was 71.3 ps from the mean arrival of ``clk`` at SS, and the ECO moved it
to 54.1 ps. On the rebuild 182 port registers on 31 leaves are more than 62.5 ps from the mean
(472.7 ps at SS), the latest 102.7 ps (``u_verdict_queue.count_pass``, 575.4 ps). All but one are
late. They sit in two groups: 137 in the north-west (x 1 to 86 um, y 242 to 288 um), where the data
input and verdict pins are, and 45 around the inner corner of the L (x 149 to 204 um, y 140 to 250
um).
For most of them the ECO found no sibling leaf within 20 um that brings them under 50 ps, or the
move would break hold on a shift path, so it moved one leaf and added three leaf buffers for clock
pin slew (from its report)::

    clknet_leaf_303_clk_regs: port registers up to 100.0 ps from the mean, and no sibling leaf within 20.0 um brings them under 50.0 ps
    clknet_leaf_316_clk_regs: hold from 'u_miss_tracker.state\[13\]$_SDFFE_PP0P_' to 'u_miss_tracker.state\[12\]$_SDFFE_PP0P_' at FF would go from 32.02 to -11.0 ps
    1 leaves moved, 3 leaf buffers added

So the tree stage does not hold the port registers inside the window by itself. The released tree
came out close enough for the ECO to finish the job, and this one did not, from a placement that
differs only by the placement repair's margin. A rebuild of A0 does not pass sign-off as the flow
stands. ``signoff run signoff/linnet_htv.toml --only clocks`` on the rebuilt ``6_final.odb``
(signoff 1.6d)::

    FAIL  clocks       11 of 16 items passed, 751 s
            fail port_skew/func/SS/clk: 0.10046 ns (at most 0.0625), u_verdict_queue.count_pass$_SDFF_PP0_/CLK at 0.5715, mean 0.4711; 159 of 581 port registers over
            fail slew/func/TT: 109.89 ps (at most 60), u_ring_node.g_word[25].g_config.value[4]$_DFF_P_/CLK; 2 of 12618 pins over
            fail port_skew/func/TT/clk: 0.092318 ns (at most 0.0625), ...; 106 of 581 port registers over
            fail port_skew/func/FF/clk: 0.085513 ns (at most 0.0625), ...; 41 of 581 port registers over

The timing reports that this group wrote show two more misses that a complete run would fail: hold
on the page return inputs into ``u_pending_array`` (``pret_data[0]`` -9.8 ps at SS, ``pret_data[6]``
-18.4 ps at FF), whose registers sit on late leaves, and one pin at 346 ps of slew at SS
(``g_tree[0].u_tree_lane/u_core/_06475_/A``). The two clock pins over 60 ps at TT are ring
registers of word 25, which the ECO did not give a leaf buffer.

========================================= ====================== ======================
figure                                    ``clock-eco``          rebuild
========================================= ====================== ======================
``clk`` port registers from the mean, SS  54.1 ps                100.5 ps (159 over)
clock pin slew, TT                        46.3 ps                109.9 ps (2 over)
cells in the final netlist                82,288                 83,148
SLVT share                                8.23%                  8.07%
========================================= ====================== ======================

The next work is in the tree stage. The leaves of the port registers in both groups must be tapped
earlier by the tree's structure, because the clock ECO only hangs a leaf on a sibling's upper net
within 20 um and cannot make a whole late group early. Until then the released databases are the
only ones signed off.

What was not run
----------------

The floorplan check on the final layout, the scan shift check, the B0 ECO and both complete sign-off
runs. The SLVT share in the table was read with ``scripts/slvt_share.py`` outside the command. The
released databases of ``clock-eco`` and ``b0-eco`` (run D) keep their ``SIGNOFF PASS``, but they are not the ones that the
committed flow builds, and no rebuilt database has been signed off.
