keep-place
==========

Synthesis and placement of the RTL with the SHA core and both lane types kept as modules through
synthesis (``make place``, RTL and flow of commits 4aa9e0b and 2e6b324). It decided how the setup
miss of ``base-route`` is closed.

Cause
-----

Every failing endpoint of the sign-off on ``base-route`` lay behind a 256-bit compare or an SHA round.
The worst began at a register of the expected digest and ran through a chain of 18 OR gates into the
verdict queue:

::

    g_lane[2].u_data_lane.expected[171]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   0.6849
    _066953_/Y (XOR2x2_ASAP7_75t_L)                                        0.7287
    _066954_/Y (OR4x1_ASAP7_75t_SL)                                        0.7642
    ...                                           (16 more OR4 and OR5 gates)
    _067226_/Y (OR5x1_ASAP7_75t_SL)                                        1.4955
    u_verdict_queue.entry_pass[1]$_DFF_P_/D                                1.7773
                                                                 -0.0845   slack (VIOLATED)

A balanced tree of the same 256 inputs is four or five gates deep. The mapper's script times every
output against the design's deepest logic, which in a flat netlist is the SHA round, and recovers
area wherever a path is shorter than that. The compares were therefore mapped as chains that only
just met the round's depth without wires, clock skew or the 35 ps of uncertainty. The tree lanes'
compares into the miss tracker (-37 ps) and part of the round itself (-49 ps, a carry chain after
five XNOR levels) showed the same pattern. The mapper's clock period does not help here, because
the flow's speed script has no delay target for it to set.

Fix
---

``htv_sha256_core``, ``htv_data_lane`` and ``htv_tree_lane`` carry ``keep_hierarchy``. The mapper
then works on each module alone, so each compare is the deepest logic of its own module and is
mapped for delay, and the round is mapped against its own depth.

Results
-------

Both placements below ran in this session with the same flow, so they differ only in the RTL
attribute.

.. list-table:: Placement at the slow corner, after the setup repair of ``place_repair.tcl``
   :header-rows: 1

   * - netlist
     - synthesized cells
     - synthesized area (um2)
     - WNS (ps)
     - endpoints failing
   * - flat (RTL of f3eee1d)
     - 68,281
     - 40,313
     - -99.8
     - 51 after repair (137 before)
   * - modules kept
     - 72,368
     - 40,631
     - +9.7
     - 0 (no repair needed)

The floorplan check passes on the kept placement, with a starting utilization of 52.3% of the L core
(80,384 um2) against the 52% target and 52.8% placed with taps and buffers. The 4,087 extra cells
are faster mappings of the compares and the rounds.

Not checked here: the equivalence of the new netlist, which the sign-off runs on the final layout.
