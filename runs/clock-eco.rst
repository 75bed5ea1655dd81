clock-eco
=========

The clock ECO stage (``flow/clock_eco.tcl``) on the routed database of run ``reg-route``. It is the
flow of commit 179aae1 from the route onwards, and the same RTL, synthesis, placement, tree and
route as ``reg-route``.

Cause
-----

Sign-off of ``reg-route`` left two clock items open, both of them differences between the tree
stage's wire estimate and the extracted tree::

    fail port_skew/func/SS/clk: 0.071264 ns (at most 0.0625), u_config_shadow.cfg_level_base[140]$_SDFF_PP0_/CLK at 0.5236, mean 0.4523; 1 of 581 port registers over
    fail slew/func/TT: 70.85 ps (at most 60), u_ring_node.ring_block_count[20]$_DFF_P_/CLK; 4 of 12618 pins over

We read the extracted layout one corner at a time. ``cfg_level_base[140]`` is a port register only
because it heads scan chain 9 (``scan_in[9]`` drives its SI). Its leaf, ``clknet_leaf_49`` of the
configuration shadow's gated clock, hangs with six other leaves on an upper net that runs along the
south edge of the notch, and all seven come out 20 to 25 ps later than the leaves on the next upper
net a few microns away. The four slow clock pins, and a fifth at 56.6 ps, are each the far sink of a
ring word's leaf. The tree builder clustered them with sinks on the other side of the inner corner of
the L, and the router takes that leaf around the corner::

    clknet_2_3_0_u_ring_node.g_word[3]... driver BUFx12 at (167.1, 185.5), sinks ring_block_count[12] and [20] at (174, 150-158)
    wire M2 15.0 um, M3 9.4, M4 1.3, M5 65.9, M6 21.6 for 35 um between driver and sink

Fix
---

The stage extracts the routed database in a session of its own, because extraction rewrites the
session's wires (run ``reg-route``), and reads every register clock pin and the worst paths into and
out of the registers it may touch, at SS, TT and FF in separate sessions. It then changes the tree in
two ways, and keeps a change only if each listed path keeps its slack or 5 ps of it after the clock
shift:

- A leaf whose port registers lie more than 55 ps from the mean is hung on the upper net of a
  nearby leaf under the same clock gate that brings them nearest the mean. Moving the whole leaf
  keeps the scan hops inside it as they are. A lone register move was ruled out because the hop from
  ``cfg_level_base[140]`` to ``[172]`` on the same leaf holds 15.2 ps at FF.
- Sinks over 50 ps of slew at TT, with the leaf's sinks within 10 um of them, get a ``BUFx4`` of
  their own at their centre.

The stage then legalizes the new buffers with every other cell locked, routes the changed nets by an
incremental global route and runs the detailed router.

::

    Clock ECO: clknet_leaf_49_u_config_shadow.shadow_clk: port registers up to 71.3 ps from the mean; clkbuf_leaf_49_u_config_shadow.shadow_clk moved from clknet_3_6_0_u_config_shadow.shadow_clk to clknet_3_3_0_u_config_shadow.shadow_clk, the upper net of clknet_leaf_53_u_config_shadow.shadow_clk, for a shift of {SS -22.7} {TT -21.5} {FF -20.2} ps and 48.6 ps from the mean
    Clock ECO: clknet_2_3_0_u_ring_node.g_word\[3\].g_config.u_word_gate.gated_clk: 2 sinks (TT slew up to 70.85 ps) on clkbuf_eco_3
    Clock ECO: 1 leaves moved, 4 leaf buffers added
    Clock ECO: 10 nets changed

A trial with a 50 ps threshold also moved four leaves of the pending array's return registers, at
50 to 54 ps from the mean and so inside the window, three of them onto one upper net. It was not
used. The path check models the shift of the moved leaves only, not the load that three more leaf
buffers put on the ten leaves already on that net, whose return registers may hold only a few ps at
FF, as those of the moved leaves do (2 to 13 ps).

Route and result
----------------

The detailed router in the ECO's session swept the whole die again, 72 violations after its first
pass and none after the third, in 39 minutes on eight threads at 32.6 GB at most. It did not move
other wires, though. ``make route-diff`` (``scripts/route_geometry.tcl`` and
``scripts/compare_routes.py``) compares the merged wire runs and vias of every signal net of the
router's database and the ECO's::

    nets in both routes 84504, wires changed 6 (0.01%)
    nets only before 0, only after 4

The six are the two upper nets of the moved leaf and the four ring leaves, and the four new nets are
the buffers' outputs. So a detailed route in a new session costs the time of a whole-die pass, but
changes only the nets it was given, which corrects what we had inferred from its run time on runs
``keep-route`` and ``reg-route``. Finish then ran as usual. The first sign-off run on the result (signoff
1.6d) passed every group but ``clocks``, which failed only because the pending row for the two items
was still there ("nothing fails under the pending row linnet_htv:clocks: remove the row"). With the
row removed, a second complete run with ``--record`` gave::

    SIGNOFF PASS linnet_htv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its clock items read::

    pass port_skew/func/SS/clk: 0.054149 ns (at most 0.0625), u_pending_array.beat_data[124]$_DFF_P_/CLK at 0.5064, mean 0.4523; 0 of 581 port registers over
    pass slew/func/TT: 46.269 ps (at most 60), u_ring_node.g_word[29].g_config.value[4]$_DFF_P_/CLK; 0 of 12618 pins over

================================= ======================== ========================
figure                            ``reg-route``            ``clock-eco``
================================= ======================== ========================
worst port register, SS           71.3 ps, 1 of 581 over   54.1 ps, 0 over
worst port register, TT and FF    63.4 and 59.2 ps         49.2 and 46.4 ps
clock pin slew at TT              70.85 ps, 4 pins over    46.3 ps, 0 over
setup, SS                         +16.1 ps                 +16.1 ps
hold, FF                          +0.04 ps                 +0.68 ps
hold, SS and TT                   +11.8 and +10.3 ps       +11.8 and +11.8 ps
router violations, DRC, LVS       0, clean, pass           0, clean, pass
cells in the final netlist        82,284                   82,288
wire length                       901,561 um               901,437 um
================================= ======================== ========================

The port window is now set by the pending array's return registers at 54.1 ps, which the ECO left
alone. Hold at FF is still thin. Its worst path is a ring scan hop,
``u_ring_node.g_word[27].g_config.value[8]`` to ``g_word[29].g_config.value[4]``, whose launch
leaf lost its far sink to ``clkbuf_eco_1`` and so got a little earlier.

The own checks pass on the final layout: ``make check-final`` (starting utilization 52.4% of the L
core), ``make final-slvt`` (8.23% of 82,288 cells), ``make scan-shift`` (16 chains, and the copy with
a broken chain fails) and ``make check-views`` on the views that ``make views`` wrote from it.

The timing ECO inside the route session (``flow/route_eco.tcl``), switched off since run
``reg-route`` because extraction in that session drops the router's patches, was removed once this
stage worked. Runs ``route-fixes`` and ``reg-route`` describe it as of commit dc7d725.
