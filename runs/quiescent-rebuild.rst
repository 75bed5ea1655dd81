quiescent-rebuild
=================

The A0 flow of commit bd35523 (flow of commit bd256a7, RTL with the distributor fix of commit
618847d) from an empty build on a new machine, with ``make finish`` on eight threads. The aim was
to rebuild run ``tap-span``'s layout from committed files alone, since that run's build had been
lost with its machine, and then mend its hold miss and late port leaves and sign it off.

Flow
----

======================================= ====================================================
stage                                   result
======================================= ====================================================
synthesis, floorplan, placement         15:21 to 15:44
tree                                    15:44 to 15:57
clock balance                           to 16:15; port registers outside 33 ps from 537 to
                                        164, as in run ``tap-span``
balance hold and shift hold repairs     to 16:20
global route stage                      16:20 to 17:27, 48 minutes of it in the timing
                                        repair; after the second slew repair setup +0.2 ps,
                                        hold -6.4 ps, as in run ``tap-span``
detailed route                          17:27 to 19:20, 0 violations (23,175 after the
                                        first pass, 3,192, 2,004 ... 3, 0), against about
                                        47 minutes in run ``tap-span``
clock ECO, extraction before changes    setup -6.3 ps at SS, hold -0.8 ps at SS and -13.9 ps
                                        at FF, as in run ``tap-span``
clock ECO                               52 hold buffers, 20 leaves moved, 1 leaf buffer,
                                        145 nets changed, as in run ``tap-span``; its route
                                        stopped by hand at 20:18, in its first pass
======================================= ====================================================

Every figure that both runs printed is the same, so the committed files rebuild run ``tap-span``'s
layout up to the clock ECO at least. The new machine took about twice as long in the detailed route.

The four late port leaves
-------------------------

The clock ECO's report gives the reasons. Feeding the leaves from the net above ``wire15008``,
which takes that repeater's stage out of their clock path, was refused on distance alone, and the
sibling moves of two of them lost hold between the pending array's registers::

    clkbuf_leaf_347_clk_regs: port registers +53.2 to +62.9 ps, and the net above wire15008 lies 26.2 um away
    clkbuf_leaf_350_clk_regs: port registers +54.5 to +63.1 ps, and the net above wire15008 lies 44.4 um away
    clknet_leaf_347_clk_regs: hold from 'u_pending_array.beat_data\[126\]$_DFF_P_' to
        'u_pending_array.beat_data\[105\]$_DFF_P_' at FF would go from 24.02 to -7.0 ps

The same ECO with a reach of 45 um for late branches, and 20 um as before for leaf and register
moves, was run on a copy of the router database and stopped after its global route
(``HTV_ECO_STOP=global_route``). It fed all four leaves from ``clknet_5_23_0_clk_regs`` with their
scan hops delayed, and took ``wire15008`` out, since every leaf below it had moved::

    clkbuf_leaf_347_clk_regs: port registers +53.2 to +62.9 ps; moved from net15007 to clknet_5_23_0_clk_regs,
        predicted +11.6 to +24.9 ps, 1 scan hops out of the branch delayed by 1 buffers
    clkbuf_leaf_349_clk_regs: port registers +54.9 to +64.6 ps; moved from net15007 to clknet_5_23_0_clk_regs,
        predicted +13.1 to +26.8 ps, 1 scan hops out of the branch delayed by 2 buffers
    24 leaves moved, 1 leaf buffers added
    155 nets changed

The 55 and 120 um moves that stalled the ECO's route in run ``grade-900-signoff`` lie beyond that
reach. Commit c1c68c0 gave the clock ECO that 45 um reach. The thirteen leaves it puts on
``clknet_5_23_0_clk_regs`` add load there, and sign-off of commit 96b369d read leaf 349 at 57.5 ps
after the mean at SS, so run ``leaf-sizing`` took the reach back to 20 um.


The scan hop into ``cfg_level_base[127]``
-----------------------------------------

The global route stage's hold repair runs with both corners loaded. It held the scan hop from
``u_config_shadow.u_enable_sync.sync_out`` into ``u_config_shadow.cfg_level_base[127]`` SI as its
worst endpoint from iteration 430 to 750, at a constant figure, while it went on adding buffers::

      430 |  3 |   3 | 0 | +0.2% | -20.243 | -144.631 | u_config_shadow.cfg_level_base[127]$_SDFF_PP0_/SI
      750 |  3 |  80 | 0 | +0.3% | -20.243 | -115.270 | u_config_shadow.cfg_level_base[127]$_SDFF_PP0_/SI
      760 |  3 |   2 | 0 | +0.3% | -12.339 |  -71.815 | g_tree[0].u_tree_lane/u_core/low_half[5]$_DFF_P_/D

After the stage the hop runs through seven hold buffers (``hold17483`` from the tree stage's shift
repair and six more), and its capture register sits on the configuration shadow's gated clock,
behind ``u_config_shadow.u_shadow_gate.u_icg``. ``report_checks -path_delay min`` on the stage's
database with placement estimates of the wires reads the path at +99.8 ps at the fast corner. The
extraction of the routed database reads it at -3.1 ps, in a session of the fast corner alone and
in one with both corners loaded alike, because the capture leaf arrives 130 ps after the launch
leaf there::

    279.4 ^ u_config_shadow.u_enable_sync.sync_out$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    399.6 v u_config_shadow.cfg_level_base[127]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
    409.3 ^ u_config_shadow.cfg_level_base[127]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     -3.1   slack (VIOLATED)

Why the hold pass left it shows in ``repair_timing -hold`` on that extraction. The repair adds no
cell on the hop's path, but it touches the output net of ``sync_out`` (``_05391_``, whose four
pins stay the same), whose wire then reads the placement estimate in place of the extraction::

    before the repair   Wire capacitance: 6.8 fF   sync_out QN 44.3 ps   slack -3.1 ps
    after the repair    Wire capacitance: 10.5 fF  sync_out QN 51.1 ps   slack +6.0 ps

The hold pass credits an endpoint of the fast corner's list with the gain that the repair shows,
and delays only those still short of 5 ps, so it left the hop, and the route and extraction took the
gain back. The pass now keeps a gain only for an endpoint with a new cell on its path. The hold
pass alone on the router database, with this run's list of the fast corner (139 endpoints under
10 ps, the hop at -3.13 ps), and stopped after its global route:

=========================================== ======================== ========================
                                            pass of commit c1c68c0   pass of this change
=========================================== ======================== ========================
hold buffers of the repair                  52                       52
endpoints delayed at their input            none                     3: the hop by 8.1 ps,
                                                                     ``ring_block_count[25]``
                                                                     by 6.2 ps and
                                                                     ``g_word[29]`` value[15]
                                                                     by 2.5 ps
nets changed                                103                      109
=========================================== ======================== ========================

In the flow the pass runs after the clock ECO's first pass and its route, so this stands in for it
only as far as the list and the repair are alike. Neither change has run through a detailed route.

What was not run
----------------

The clock ECO's route was stopped at 20:18, because it ran the ECO with the 20 um reach and the
hold pass that the two changes above replace. The threshold swaps, the hold pass, finish, the own
checks of the final layout, the views, the B0 ECO and the sign-off runs did not run.
