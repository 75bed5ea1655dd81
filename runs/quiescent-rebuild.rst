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
detailed route                          from 17:27; 23,175 violations after the first
                                        pass (39 minutes), against about 47 minutes for the
                                        whole route in run ``tap-span``
======================================= ====================================================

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
database with placement estimates of the wires reads the path at +99.8 ps at the fast corner, in a
session of the fast corner alone and in one with both corners loaded alike::

    308.0 ^ u_config_shadow.u_enable_sync.sync_out$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    436.1 v u_config_shadow.cfg_level_base[127]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
    340.8 ^ u_config_shadow.cfg_level_base[127]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     99.8   slack (MET)

The repair's table, this reading and sign-off's -2.5 ps on the same hop in run ``tap-span`` were
not brought together: the probe did not use the global routes' parasitics that the repair uses,
and run ``tap-span``'s final database is gone.
