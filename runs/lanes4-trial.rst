lanes4-trial
============

The first synthesis of the complete RTL, with ``DATA_LANES`` = 4, taken through global placement to
measure how the cell count grows and to size the lane count. The outline was 342.36 x 335.61 with
the notch from (171.18, 167.94), which gave 51.5% starting utilization. Placement density was 0.62
and both bank channels carried a 60% partial placement blockage.

Cell count and lane choice
--------------------------

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - note
   * - synthesis, 4 lanes
     - 79,071
     - 10,572 um2 of standard cells, 14,520 flops, 44 clock gates
   * - synthesis, 3 lanes
     - 67,968
     - 9,178 um2, 12,387 flops, the same RTL
   * - after placement and design repair, 4 lanes
     - 82,936
     - 5,223 synthesis buffers removed, 429 port buffers and 5,640 repair buffers added

The placed design is 4.9% above the synthesized one. One lane adds 11,103 synthesized cells, so
the placed counts come out at about 71,300, 82,900 and 94,600 for 3, 4 and 5 lanes. All three are
above the planned 50,000, and 3 lanes is nearest, so ``DATA_LANES`` is 3 from here on. The RTL is
about 40% larger than the unit budget (67,968 synthesized cells at 3 lanes against 43,000 at 4),
which the RTL owners have been told.

What failed
-----------

Global placement did not settle its routability loop:

::

    [INFO GPL-0040] Routability iteration: 14
    [INFO GPL-0041] Total routing overflow: 452.0900
    [INFO GPL-0042] Number of overflowed tiles: 71756 (20.34%)

The picture of the global placement showed why: at a target density of 0.62 the cells bunched in
the north part of the west leg and in two of the three pending-buffer channels, and left much of
the south leg empty, although the standard cells fill only 27% of the free core.

Detailed placement then stopped after 8 minutes:

::

    [INFO DPL-0034] Detailed placement failed on the following 2163 instances:
    [ERROR DPL-0036] Detailed placement failed.

Every failed instance lay in one of the two vertical bank channels. The global placer honours a
partial blockage as a density limit, but the legalizer treats any placement blockage as full, so
cells that the global placer had put in the channels had nowhere to go within its 27 um search
window.

Timing, before legalization and without setup repair, at the slow corner:

::

    worst slack max -224.8
    tns max -170418.4

The ten worst endpoints are all long SHA and cache control paths of 39 to 43 cells, for example
``g_tree[0].u_tree_lane.u_core.chain_load`` to ``...u_core.hkw[31]`` (1,339 ps) and
``u_fill_engine.fill_row[1]`` to ``u_page_cache.request_depth[*]`` (1,336 ps).

Fix
---

* ``DATA_LANES`` = 3 and the outline recomputed for it (342.36 x 318.60).
* Placement density lowered to 0.45, so that the cells spread over the south leg and the third
  buffer channel.
* The channel density screens stay for global placement and are removed before legalization
  (``flow/place_screen.tcl``). The floorplan check now measures the free sites in the channels
  instead of looking for the blockages.
* A setup repair on the legal placement (``flow/place_repair.tcl``).

The results of these changes are in ``lanes3-place``.
