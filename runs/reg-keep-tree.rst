reg-keep-tree
=============

The first route of the registered bank arbiter (RTL of commit b0395ee). It shares its synthesis and
placement with ``reg-route`` and then runs the tree stage, global route, detailed route and finish
with the scripts of ``keep-route`` plus the arbiter net hook and the corner keep-out (variant ``a1``,
from a work tree of commit b0395ee). It was run beside the tree work as a fallback database and as
an early look at what the new RTL does to sign-off. Its layout groups were judged by
``signoff run --only slack,clocks,electrical,routing,equiv,structure,placement,sdc,constrained,corners,parasitics``
with a copy of the configuration pointed at the variant.

What it showed
--------------

The arbiter change cost nothing in timing. Placement ended at +10.1 ps, the global route stage at
+0.17 ps with no overflow, and sign-off read +15.1 ps of setup at SS on the extracted layout. The
corner keep-out removed the router violations at bank 3, and the routing group had nothing left to
fail but its pending row::

    FAIL  routing      6 of 7 items passed, 606 s
            fail pending/*: nothing fails under the pending row linnet_htv:routing: remove the row

Equivalence passed with the kept arbiter nets and the scan stitch changes (``PASS equiv 6 of 6``).
What failed is what the old tree scripts left::

    fail hold/func/SS: -0.006994 ns (at least 0), u_page_cache.g_bank[5].u_cache_bank.u_ram/rd_out[34] to u_page_cache.answer_digest[34]$_DFF_P_/D; 11 of 28461 endpoints miss
    fail hold/func/FF: -0.006604 ns (at least 0), u_pending_array.beat_row[6]$_DFF_P_/QN to u_config_shadow.cfg_level_base[167]$_SDFF_PP0_/SI; 3 of 28461 endpoints miss
    fail port_skew/func/SS/clk: 0.07305 ns (at most 0.0625), u_fill_engine.high_half[2]$_DFFE_PP_/CLK at 0.5402, mean 0.4672; 2 of 581 port registers over
    fail slew/func/TT: 108.96 ps (at most 60), u_page_cache.g_age_row[4].g_age_pair[12].age_bit$_SDFFE_PP1P_/CLK; 11 of 12618 pins over
    fail slew/func/SS: 3 pins over; worst g_tree[1].u_tree_lane/parent[86]$_DFF_P_/D 0.3504 ns (at most 0.32)

==================================== ============== ===================
figure                               keep-route     reg-keep-tree
==================================== ============== ===================
setup at SS (sign-off)               +1.6 ps        +15.1 ps
hold at SS / FF (sign-off)           -15.7 / -2.6   -7.0 / -6.6 ps
port registers outside 62.5 ps       84 of 581      2 of 581
clock pins over 60 ps at TT          5              11
signal pins over 320 ps at SS        1              3
router violations                    2              0
global route overflow                0              0
tree stage hold buffers              5,487          3,475
shift-mode hold buffers              1,982          2,613
placed cells                         83,572         81,643
detailed route                       57 min         57.5 min, 32.9 GB
==================================== ============== ===================

The run is kept as the fallback database of the registered arbiter. It is not the run that the
README reports. The functional, power, IR, DRC and LVS groups were not run on it.
