Floorplan
=========

Linnet-HTV is placed as an L. The page DMA of the flash back end sits in the notch at the north-east
corner, and the block's page request and page return pins face it across the notch's two inner
edges. The west leg holds the cache banks in its southern part and the stream distributor, lane
FIFOs and data lanes in its northern part. The south leg, under the notch, holds the pending
buffers, the tree lanes, the fill engine and the miss tracker, with the ring node along the south
edge. The flow scripts named below find every macro and pin by query, so the same scripts serve
any ``DATA_LANES`` from 3 to 5.

All sizes are in um. The site is 0.054 by 0.27, and every corner of the outline lies on that grid.

Outline
-------

The die is the polygon of the L itself (``initialize_floorplan`` takes the six corners), and the
core is the same L, 1.08 (four rows) inside it. The placer, the grid generator and the routers
still work on the bounding box, so the notch also carries a hard placement blockage and an
obstruction on every metal (``flow/floorplan.tcl``). It has no rows, taps, cells or grid shapes.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - how it is set
   * - width ``W``
     - 342.36
     - twice the west leg
   * - west leg ``NX``
     - 171.18
     - four banks and two channels, 4 x 33.25 + 2 x 18 = 169.00, plus two margins of 1.08, rounded up to the site
   * - height ``H``
     - 318.60
     - from the utilization target, below
   * - notch corner ``(NX, NY)``
     - (171.18, 159.30)
     - the notch is the north-east quarter, ``NY = H / 2`` on the row grid
   * - core margin
     - 1.08
     - room for the pins and the outer grid straps

The width is set by the bank row, so the outline grows in height only. The core area of the L is

    A = (W - 2m)(NY - 2m) + (NX - 2m)(H - NY)

with margin ``m``, and ``H`` is the smallest height on the row grid at which the standard cells
and macros of the floorplan fill no more than 52% of ``A``. Utilization is counted after the scan
flops have replaced the plain flops, because those are the cells that get placed. The outline is
sized for ``DATA_LANES`` = 3, the lane count whose placed design comes nearest the planned 50,000
cells (run ``lanes4-trial``).

.. list-table:: Starting utilization, DATA_LANES = 3
   :header-rows: 1

   * - item
     - area
   * - 8 cache banks, 33.25 x 84
     - 22,344
   * - 6 pending buffers, 16.72 x 84
     - 8,427
   * - 3 lane FIFOs, 8.36 x 33.6
     - 843
   * - standard cells at the floorplan, scan flops included (68,476 cells)
     - 10,142
   * - core area of the L
     - 80,384
   * - utilization
     - 51.9%

The table is the synthesis of commit f3eee1d. With the SHA core and the lanes kept as modules
(commit 4aa9e0b, run ``keep-place``) the floorplan check measures 52.3%.

The outline is frozen with the RTL. A later synthesis that moves utilization by more than a point
fails the floorplan check, and the outline is then recomputed by the formula above.

Macros
------

Every fakeram has all its signal pins on its left edge in M4, with the read port in the lower
44%, the write data above it and the address, enables and clock at the top. The banks are
therefore placed in facing pairs: the left bank of each pair is mirrored, and both send their
pins into a shared 18 um channel. The lower row is also flipped upside down, so that all eight
read ports face the 15 um channel between the rows, where the read mux collects them.

.. list-table:: Cache banks (bank ``k`` holds slots ``2k`` and ``2k+1``)
   :header-rows: 1

   * - banks
     - row
     - orientation, west to east
     - lower left x
   * - 0 to 3
     - upper, y = 100.08
     - MY, R0, MY, R0
     - 1.08, 52.33, 85.58, 136.83
   * - 4 to 7
     - lower, y = 1.08
     - R180, MX, R180, MX
     - as above

The bank field is 169 wide and 183 tall (2 x 84 + 15), so it ends at y = 184.08, 24.8 above the
notch corner. Banks are taken in instance-name order.

The lane FIFOs stand in one row near the north edge, 16 below the core edge, each in its own slot
of width ``(NX - 32) / DATA_LANES``, pins facing the distributor at the west edge. With three lanes
the slots are 46.4 wide, so each FIFO has about 38 of rows beside it.

The pending buffers form three facing pairs under the notch, just below its south edge so that
the return pins have room for their input registers (10 below the core edge). Between the bank
field and the first pair a corridor of 14 is left open. Every route on M2 to M4 between the south
leg and the north part of the west leg passes the corner where the legs meet, and with the first
pair touching the last bank that corner overflowed in global routing (run ``base-place``). The
corridor is too narrow for rows once the halos are taken off, so it is routing space only. The
channels of the pairs share what is left of the south leg:
``(341.28 - 170.08 - 14 - 6 x 16.72) / 3 = 18.96``. The backs of neighbouring pairs touch, which
leaves no row narrower than 14.

B0 free sites
-------------

The bank arbiter keeps its own hierarchy (``htv_bank_arbiter``) and sits on the bank address path
in the channels. The B0 change adds about 100 gates and 16 flops there, and the ECO may add or
move up to 400 cells. During global placement both vertical bank channels carry a partial
placement blockage of 60% over the height of the bank field, so the placer leaves at least 40% of
their sites free, which is many times what the ECO needs and also eases routing at the bank pins.
The legalizer treats every placement blockage as full, so ``flow/place_screen.tcl`` removes the
two screens once global placement is done. The floorplan check then measures what is left free in
the channels.

Rows and taps
-------------

Rows stop 1 short of each macro side and 0.54 short of its top and bottom. A row segment shorter
than 14 is removed, because a shorter segment would get no tap between its end caps. Taps
(``TAPCELL_ASAP7_75t_L``) stand every 25 in a checkerboard, which keeps every cell well within
the kit's 30 of a tap.

Pins
----

Pins are 0.384 deep and lie inside the die on routing tracks, M4 on the vertical edges and M5 on
the horizontal ones.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - order and pitch
   * - data stream in, verdicts
     - west, north leg
     - north to south: ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tuser[40:0]``,
       ``s_axis_tdata[127:0]``, then ``verdict_valid``, ``verdict_ready``, ``verdict_tag[7:0]``,
       ``verdict_pass``; 0.48 from 8 below the north corner
   * - page request
     - notch west
     - from 2 above the bank field upward: ``preq_valid``, ``preq_ready``, ``preq_buf``, ``preq_page``; 0.48
   * - clock, reset, test
     - notch west
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` just north of the page request; 0.96
   * - page return
     - notch south
     - west to east: ``pret_valid``, ``pret_ready``, ``pret_buf``, ``pret_beat``, ``pret_data[0]`` to ``[127]``, spread
       along the edge over the buffers (1.152 with the outline above)
   * - register ring
     - south, east of the banks
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``, then
       ``scan_in[14]``, ``scan_out[14]``, ``scan_in[15]``, ``scan_out[15]``; 0.96 from 10 east of ``NX``
   * - scan chains 0 to 13
     - north, west leg
     - ``scan_in[i]``, ``scan_out[i]`` pairs spread along the edge

The west-edge order follows the read data path: the handshake and the tag come first, because the
distributor decides the lane from ``tuser`` before it splits ``tdata``, and the verdict pins are
closest to the verdict queue beside the bank field. ``clk`` enters at the notch's inner edge because
that point is near the middle of the L, about equally far from the data lanes, the bank field and
the south leg, and the page DMA that shares ``rst_n`` is on that side. ``scan_en`` and
``test_mode`` fan out to every flop and clock gate, so they enter at the same central point. The
ring has its own clock and reset, which enter with the ring pins on the south edge.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of a VDD and VSS pair
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (rails)
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - over cells and macros, reaches the macros' M4 supply bars
   * - M6
     - horizontal
     - 0.288
     - 5.4
     -
   * - M7
     - vertical
     - 0.544
     - 10.8
     -
   * - M8
     - horizontal
     - 1.6
     - 10
     - mesh, VDD at y = 10k, VSS at y = 10k + 5
   * - M9
     - vertical
     - 1.6
     - 10
     - mesh, VDD at x = 10k, VSS at x = 10k + 5

The M9 straps are also the block's supply pins, which is where the chip's bump layer meets it.
Vias between M6 and M7 use a cut pitch of 0.078 and those between M8 and M9 a pitch of 0.114,
because the generator's default arrays break the deck's cut spacing there. The macros' supply
pins are M4 bars across the whole macro, and a macro grid joins them to every M5 strap that
crosses the macro. The core grid places no rail vias within a macro's halo, so the halo is 1 um
on the pin edges and 0.2 um above and below. The first rail above a bank lies 0.87 from its edge,
and with a 1 um halo all round it had vias only in the channels, which left the rail over bank 3
fed from one end and gave 3.9% of static drop at the clock roots beside its other end.

Each rail is fed from bumps on a 50 pitch with 16 pads: VDD pads are centred at (25 + 50i, 25 + 50j)
and VSS pads at (50 + 50i, 50 + 50j), and only pads wholly over the L count. With the M9 pitch of
10, two straps of the pad's own net lie under every pad (at ``xc`` - 5 and ``xc`` + 5), and each
gets three feed points, at the pad centre and 6 above and below it. ``flow/bumps.tcl`` reads the
straps back from the grid and writes the points to ``linnet_htv_power_sources.toml`` in the flow's
results folder, in the form that the sign-off configuration takes:

.. code-block:: toml

   [power.sources]
   VDD = [
     ["M9", 20.000, 19.000],
     ...
   ]

A copy of that file is kept as ``flow/linnet_htv_power_sources.toml``, and the floorplan check
fails when the copy no longer matches the grid.

Routing layers
--------------

Signals route on M2 to M7 and the clock on M4 to M7. M8 and M9 carry only the supply mesh, and the
floorplan check fails on any signal shape there.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed database through the flow and holds it to this
page: the outline, the starting utilization (52 +/- 1%), the notch keep-outs, row lengths, macro
count, legality and orientation, the bank channels and row gap, the channel density screens, the
edge of every pin and the west-edge order, the routing layers, the supply connections, the scan
flops and their enables, the chains once they are stitched, the feed-point file and the SLVT share.
It also reads each mode's SDC with every object query checked, so that a name that matches nothing
fails, and fails on unconstrained endpoints, unclocked registers and inputs without a delay other
than the two asynchronous resets. In shift, OpenSTA passes no clock through a clock gate whose test
enable is held high, so the registers behind the gates are left to sign-off there.
