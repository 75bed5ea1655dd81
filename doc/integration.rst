Linnet-HTV integration notes
============================

The controller carries two instances of ``linnet_htv``, one for flash channels 0 to 7 and one for channels 8 to 15. Each instance sits between the read data path of its half, which sends it blocks and takes its verdicts, and the page DMA of the flash back end, which serves its page requests and sits in the block's notch. Both instances are nodes on the register ring. The ports and registers are specified in Linnet-HTV interface, and the design in Linnet-HTV block specification.

Release 1.1 delivers both revisions from run ``clean-signoff-2``, in which one ``make signoff`` rebuilt them from a clean checkout of commit 21b8ba9 (RTL of commit b0395ee). A0 is signed off on that run's layout, and B0 on its B0 ECO on that layout. The hand-off views of each revision come from that run. Release 1.0 delivered the layouts of runs ``clock-eco`` and ``b0-eco`` (run D), which the committed flow does not rebuild, because their placement predates a change of the flow's slew margin. Figures named with run ``keep-route`` (RTL of commit 4aa9e0b) are from an earlier layout and were not measured again. The outline, the pin plan and the budgets are the same in every run since.

Connections
-----------

================================ =========================================================
ports                            connect to
================================ =========================================================
``s_axis_``, ``verdict_``        read data path of the instance's half
``preq_``, ``pret_``             page DMA of the same half
``ring_in_``, ``ring_out_``      previous and next node of the register ring
``clk``, ``rst_n``               core clock, and the reset shared with the half's read path and page DMA
``ring_clk``, ``ring_rst_n``     ring clock and ring reset
``scan_en``, ``test_mode``       chip test control, both held at 0 in functional mode
``scan_in``, ``scan_out``        chip scan chains
================================ =========================================================

The rules for the sources and the DMA are in Linnet-HTV interface, section Integration rules. Two of them decide the rate and the safety of resets. The read data path must pace its first beats and rotate among its open blocks as the rule for the planned rate says, because a source that sends whole blocks one after another gets about a third of that rate. The read data path, the page DMA and the instance must take ``rst_n`` from one reset, so that no fragment of a block or page from before a reset arrives after it.

Register ring
~~~~~~~~~~~~~

The two instances are chained like any other ring nodes, with ``ring_out_valid`` and ``ring_out_data`` of one node driving ``ring_in_valid`` and ``ring_in_data`` of the next. A node passes every word one ``ring_clk`` cycle later, so each instance adds one cycle to the ring. A frame is executed by the node that sees it with ``HOPS`` at 0, and every node before it decrements ``HOPS``. The node ``k`` places after the ring master (the first node being place 0) is therefore addressed with ``HOPS`` = ``k``, and the chip's ring order fixes that number for each instance. For example, if the instance of channels 0 to 7 directly follows the master and the other instance follows it, they are addressed with ``HOPS`` 0 and 1.

Both instances must take the same ``ring_clk``, because the words pass between nodes on that clock with the ring budgets below at each end. The ring master starts frames only once every node takes words after its ring reset (Linnet-HTV interface, section Register ring). Software can read ``LANES`` to learn the lane count of the build (3).

Outline and pins
----------------

The die is an L with a bounding box of 342.36 by 318.60 um. The page DMA's notch is the north-east quarter, 171.18 by 159.30 um, so the L covers 81,807 um2 and its core, 1.08 um inside the outline, 80,384 um2. All coordinates are in um from the die's lower left corner.

============== ========================================================
corner         coordinates
============== ========================================================
outline        (0, 0), (342.36, 0), (342.36, 159.30), (171.18, 159.30), (171.18, 318.60), (0, 318.60)
notch          from (171.18, 159.30) to (342.36, 318.60)
============== ========================================================

The block leaves the notch empty on every layer. It has no rows, cells, routes or grid shapes there, and the floorplan check holds the notch keep-outs. Signals route on M2 to M7 and the power mesh uses M8 and M9, so chip-level routes do not cross the L.

Pins are 0.384 um deep, inside the die, and on routing tracks. Vertical edges carry M4 pins and horizontal edges M5 pins. The table gives the centre of the first pin of each edge in the LEF of run ``clean-signoff-2`` (the same as in ``clock-eco`` and ``keep-route``), and the pins follow in the order shown at the given pitch.

============== ============== ============================================================== ========== ===================
edge           direction      pins in order                                                  pitch      first pin centre
============== ============== ============================================================== ========== ===================
west           north to south ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``,        0.48       (0.192, 310.620)
                              ``s_axis_tuser[40:0]``, ``s_axis_tdata[127:0]``,
                              ``verdict_valid``, ``verdict_ready``, ``verdict_tag[7:0]``,
                              ``verdict_pass``
notch west     south to north ``preq_valid``, ``preq_ready``, ``preq_buf[2:0]``,              0.48       (170.988, 186.060)
                              ``preq_page[31:0]``
notch west     south to north ``clk``, ``rst_n``, ``scan_en``, ``test_mode``                  0.96       (170.988, 205.836)
notch south    west to east   ``pret_valid``, ``pret_ready``, ``pret_buf[2:0]``,              1.152      (174.204, 159.108)
                              ``pret_beat[7:0]``, ``pret_data[0]`` to ``pret_data[127]``
south          west to east   ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,                0.96       (181.164, 0.192)
                              ``ring_in_data[0]`` to ``[31]``, ``ring_out_valid``,
                              ``ring_out_data[0]`` to ``[31]``, ``scan_in[14]``,
                              ``scan_out[14]``, ``scan_in[15]``, ``scan_out[15]``
north          west to east   ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[13]``,            5.376      (9.996, 318.408)
                              ``scan_out[13]``
============== ============== ============================================================== ========== ===================

A bus written ``[msb:lsb]`` runs from its most significant bit. The west edge ends with ``verdict_pass`` at y = 223.26, the page returns end with ``pret_data[127]`` at x = 335.484 and the ring group ends with ``scan_out[15]`` at x = 249.324. The supply pins are the M9 straps described under Power.

Port budgets
------------

Every port is registered at the boundary, and no path runs from an input port to an output port within one cycle in functional mode. A budget is the input or output delay that the chip may use outside the block, and it counts from the mean clock arrival at the block's registers. An input with a budget of B ps therefore arrives B ps after that mean arrival, and the block keeps the rest of the period for its own wire, logic and setup. The budgets assume a ``BUFx2_ASAP7_75t_L`` driving each input and 5 fF on each output.

================================================ ============ =============== ==========
ports                                            clock        ``func``         ``shift``
================================================ ============ =============== ==========
``s_axis_``                                      ``clk``      500 ps           4 ns
``verdict_``                                     ``clk``      560 ps           4 ns
``preq_``, ``pret_``                             ``clk``      440 ps           4 ns
``ring_in_``, ``ring_out_``                      ``ring_clk`` 10 ns            4 ns
``scan_in[13:0]``, ``scan_out[13:0]``            ``clk``      500 ps           4 ns
``scan_in[15:14]``, ``scan_out[15:14]``          ``ring_clk`` 8 ns             4 ns
``rst_n``, ``ring_rst_n``                        none         period bound     4 ns
================================================ ============ =============== ==========

Every minimum delay is 0, so data may change at the mean clock arrival. In ``shift`` every port's budget is 40% of the 10 ns period. The two resets have no budget in functional mode. They assert asynchronously and only need to reach their synchronizers within one core period, so they carry a maximum delay of one core period (1.25 ns, or 1.111 ns in the 900 MHz grade) that ignores clock latency, and no hold check. In ``shift`` the resets pass straight to the registers, so there they are timed with the budgets of their domains.

Chip timing that counts from the clock port must add the mean arrival. On the flow's parasitics of ``clean-signoff-2``, from which the models were written, ``make check-views`` measured it at 395.8 ps (slow) and 254.1 ps (fast) for ``clk``, and at 258.9 ps and 168.9 ps for ``ring_clk``. The sign-off's own extraction of the same layout puts the ``clk`` mean at 474.2 ps at SS. The sign-off holds every port register within 62.5 ps of the mean arrival, and in ``clean-signoff-2`` all 581 are within 49.8 ps at SS, 48.5 ps at TT and 47.7 ps at FF.

Clocks and resets
-----------------

============== ============ ============== ============================================
clock          ``func``      ``shift``      notes
============== ============ ============== ============================================
``clk``        800 MHz      100 MHz        core clock of the read path, 900 MHz in
                                           the faster grade (Speed grades)
``ring_clk``   50 MHz       100 MHz        asynchronous to ``clk`` in both modes
============== ============ ============== ============================================

The constraints use 35 ps of setup and 8 ps of hold uncertainty on both clocks. The clocks have no phase relation, and every crossing inside the block goes through a synchronizer or a qualified holding register.

Both resets are active low, assert asynchronously and release through a two-stage synchronizer inside the block, so they can come from any domain. Each must stay low for at least 160 ns, alone or together (128 ``clk`` or 8 ``ring_clk`` cycles). The longest thing a reset must clear is the ring domain's synchronizer and reset tree, 6 ``ring_clk`` cycles or 120 ns, and the rest is margin for the phase of ``ring_clk``. A ring reset alone disables the engine but lets the blocks in flight finish, and a core reset alone drops them with no verdict. The full outcomes are in Linnet-HTV interface, section Resets.

Speed grades
------------

The block is closed in two speed grades on one layout for each revision, so that a chip can take either grade from the same views. The grades differ only in the core clock's period and in what follows from it.

=============================== ================================== ==================================
item                            800 MHz                            900 MHz
=============================== ================================== ==================================
``clk`` in ``func``             1.25 ns                            1.111 ns
crossing and reset bounds       1.25 ns                            1.111 ns
port register window            62.5 ps                            55.6 ps
sign-off configurations         ``linnet_htv``, ``linnet_htv_b0``  ``linnet_htv_900``,
                                                                   ``linnet_htv_b0_900``
SDC views                       ``linnet_htv_func_800_*.sdc``,     ``linnet_htv_func_900_*.sdc``,
                                ``linnet_htv_shift_800_*.sdc``     ``linnet_htv_shift_900_*.sdc``
status                          release 1.1, signed off            open (README)
=============================== ================================== ==================================

The port budgets, the shift mode at 100 MHz, the ring clock and the uncertainties are the same in both grades. One Liberty model is written for each corner, and ``make check-views`` holds its arcs to the budgets of both grades. At 900 MHz the smallest margin on the views of ``clean-signoff-2`` is 15.4 ps, on the setup arc of ``verdict_ready`` (535.6 of 551 ps at SS).

The power and drop scale with the clock. Sign-off's workload at 1.111 ns on release 1.1's A0 gave 142.2 mW and a drop of 1.84% (12.9 mV) against the 2% limit, with the macros' estimated power scaled by 9/8 (run record grade-900). At 800 MHz the same layout gives 126.6 mW and 1.64%. The layout of run ``grade-900-signoff``, the first with the present power grid, gives the same figures: 142.2 mW and 1.84% (12.9 mV) at 900 MHz, 126.5 mW and 1.64% at 800 MHz, with the worst spot at a data lane's FIFO. That layout is not signed off.

Scan
----

================ ======================== =====================================================
mode             control                  clocks
================ ======================== =====================================================
``func``         ``scan_en`` = 0,         ``clk`` 800 MHz, ``ring_clk`` 50 MHz
                 ``test_mode`` = 0
``shift``        ``scan_en`` = 1,         both ports driven at 100 MHz from the tester, with no
                 ``test_mode`` = 1        phase relation needed
================ ======================== =====================================================

``test_mode`` bypasses both reset synchronizers and blocks every SRAM write. ``scan_en`` selects the scan input of every flop and opens every clock gate. The block has 16 chains and none crosses domains.

=========== ============ =========================== ==============================
chains      clock        length (flops)              pins
=========== ============ =========================== ==============================
0 to 13     ``clk``      823 or 824                  north edge of the west leg
14, 15      ``ring_clk`` 541 and 542                 south edge, after the ring pins
=========== ============ =========================== ==============================

The lengths are those of the final netlist of ``clean-signoff-2`` (``make scan-shift``), 12,614 flops in all. One load takes about 8.2 us at 100 MHz. The flow orders each chain by clock leaf after the clock tree and writes the order of every chain to ``linnet_htv.scan_chains`` beside the database, which is delivered with the netlist. Each ``scan_in`` and ``scan_out`` has its own buffer at the port.

Power
-----

============ ============ ========== ============= ===============================================
layer        direction    width      pair pitch    role
============ ============ ========== ============= ===============================================
M1, M2       horizontal   0.018      0.54          cell rails
M5           vertical     0.12       5.4           straps over cells and macros
M6           horizontal   0.288      5.4           straps
M7           vertical     0.544      10.8          straps
M8           horizontal   1.6        10            mesh, VDD at y = 10k, VSS at y = 10k + 5
M9           vertical     1.6        10            mesh and supply pins, VDD at x = 10k, VSS at x = 10k + 5
============ ============ ========== ============= ===============================================

The block expects bumps on a 50 um pitch with 16 um pads above it. VDD pads are centred at (25 + 50i, 25 + 50j) and VSS pads at (50 + 50i, 50 + 50j), and only pads wholly over the L count, which gives 30 VDD and 27 VSS pads. Two M9 straps of the pad's net lie under every pad, at the pad centre's x minus and plus 5 um. The static IR-drop analysis feeds each of those straps at three points, the pad centre and 6 um above and below it, which is 180 VDD and 162 VSS points. The list is kept in ``flow/linnet_htv_power_sources.toml``, and the floorplan check fails when it no longer matches the grid.

From those points the block's drop is 1.64% (11.5 mV) with 126.6 mW, taken from the workload's activity and the macros' estimated power (``clean-signoff-2``, sign-off). The limit is 2% per rail inside the block. The drop in the bumps, the package and the chip grid comes on top and must fit the chip's share.

SRAM models
-----------

The 17 macros (8 ``fakeram7_256x256`` cache banks, 6 ``fakeram_256x128`` pending buffers and 3 ``fakeregfile_128x64`` lane FIFOs) have typical-only Liberty views, and the flow loads the same view at both corners. The constraints derate the macros by 10% early and late instead of the 5% used on the cells. The following rest on these views and are estimates:

- the bank read path into the read mux register, with its SRAM clock to output of 218 ps,
- the 50 ps hold of every macro input, which the block meets by running each SRAM clock ahead of the registers that write it, set per macro with 30 ps of margin, and not by hold buffers,
- the hold of the bank reads into the read mux register, the worst of them at SS in ``clean-signoff-2`` at +6.7 ps on A0 and +3.0 ps on B0, because the typical view does not slow down with the tree,
- the macro power of 5, 3 and 1.5 mW per macro, and so the power and IR-drop figures above.

The macros have no layout in the kit, so they are empty cells in the GDS. No port path runs through a macro, so the port arcs of the block's Liberty views do not depend on these models.

Revisions
---------

Two revisions are delivered. They have the same outline, pins, budgets and scan ports, and differ only in the bank arbiter.

============================ ============================================= =============================================
                             A0                                            B0
============================ ============================================= =============================================
lookup and fill at one bank  the fill write goes first                     the lookup goes first unless the fill has
                                                                           waited four cycles
arbiter logic                choice registered a cycle ahead               the same, plus a two-bit age counter per bank
                                                                           (about 100 gates and 16 flops)
implementation               full flow to GDS                              ECO on the routed A0 database, with the clock
                                                                           tree and macros frozen and at most 400 cells
                                                                           added or moved
sign-off configuration       ``linnet_htv``                                ``linnet_htv_b0``
views                        ``make views``, ``build/views/base``          ``make b0-views``, ``build/views/b0``
============================ ============================================= =============================================

Both revisions now register the arbiter's choice a cycle ahead (commit dd3ea01), so that the grant to the fill engine leaves a flop and the B0 rule lies wholly before it. The details are in Linnet-HTV block specification, section Page cache and bank arbiter. Lookups keep their rate of one a cycle and take one more cycle to their answer. The hit verdict is unaffected because the lookup is off the verdict path, and the top-level bench gives 1410 cycles a block and a verdict latency of 2 cycles on the RTL of both revisions. Run ``keep-route`` predates this change, and runs ``reg-route``, ``clock-eco`` and ``clean-signoff-2`` have it. The B0 ECO was routed on the signed-off A0 database of ``clean-signoff-2`` by the same command. It adds or moves 361 cells for the arbiter (its logic and the buffers of its new nets), and after extraction swaps 9 A0 cells outside it from SLVT to LVT, in place, for hold on paths that its route made tighter (runs/b0-hold-swap.rst). Seen from outside, B0 differs from A0 only in timing: its setup slack at SS is 4.83 ps against 5.26, and its port registers lie within 49.4 ps of the mean ``clk`` arrival against 49.8. Chip integration should read each revision's own Liberty and SPEF.

Hand-off views
--------------

``make views`` writes the views of one variant to ``build/views/<variant>/``. The views in ``build/views/base`` were written from run ``clean-signoff-2`` and pass ``make check-views``. Their mean ``clk`` arrival is 395.8 ps at SS on the flow's parasitics.

================ ========================== ==========================================================
view             file                       content
================ ========================== ==========================================================
GDS              ``linnet_htv.gds``         full layout with the kit's cells, SRAM macros as empty cells
LEF              ``linnet_htv.lef``         abstract with the bounding box as its size, the signal pins, the
                                            M9 supply pins and obstructions over the L on every layer
Liberty, slow    ``linnet_htv_slow.lib``    timing model at SS (0.63 V, 100 C) from the flow's parasitics
Liberty, fast    ``linnet_htv_fast.lib``    timing model at FF (0.77 V, 0 C in the model's header)
netlist          ``linnet_htv.v``           flat Verilog after routing, with the scan chains and without
                                            supply ports or physical-only cells
SPEF             ``linnet_htv.spef``        parasitics extracted by the flow from the routed layout
SDC              ``linnet_htv_MODE_GRADE``  the block's constraints of each mode (``func``, ``shift``), grade
                 ``_CORNER.sdc``            (``800``, ``900``) and corner (``slow``, ``fast``), standing alone
================ ========================== ==========================================================

Each Liberty model comes from a session with only its own corner loaded. The views step clips the abstract's obstructions to the L, because the kit's technology LEF has no overlap layer and the database itself blocks the notch on every layer, and it turns ``VDD`` and ``VSS`` into supply pins with the corner's voltage map (``scripts/view_fixup.py``). Its arcs count from the clock edge at the clock port with the tree propagated, and they carry neither the 5% OCV derate nor the clock uncertainty.

``make check-views`` holds the views to the database they came from (``HTV_VIEWS_DB`` names a database kept under another variant). It compares the LEF pins, with their layers and shapes, against the block terminals and the pin plan above, and the LEF size and shapes against the L. It compares the Liberty ports, netlist ports and SPEF ports with their directions against the terminals, and the SDC copies against the committed files. It also holds each Liberty port arc to its budget. A budget of B ps leaves the block the period minus B, counted from the mean arrival M. An input's setup arc plus M, or an output's clock-to-output arc minus M, must fit in that time with the 35 ps setup uncertainty on top, and an input's hold arc minus M, plus 8 ps, must not reach past its minimum delay. The arcs count from the clock port and so contain the tree's insertion, while the budgets count from M, which is why we add or subtract M before comparing. M is measured with the same parasitics, corner and constraints that wrote the models.

On the views of ``clean-signoff-2`` every port fits its budget at both corners, without OCV. The smallest margin is 154.4 ps on the setup arc of ``verdict_ready`` (535.6 of 690 ps at SS), followed by ``s_axis_tvalid`` (519.9 of 750 ps) and ``verdict_tag[1]`` (412.9 of 690 ps). On the views of ``clock-eco`` the first was 211.5 ps. The first views of ``keep-route`` failed the check on two defects of the views step: the LEF obstructed the whole bounding box on all 20 layers, and both Liberty models listed ``VDD`` and ``VSS`` as plain input pins. With the clipping and supply pins above, the views of ``keep-route`` written again pass the check, and a copy with the notch obstructed on M5 fails it.

The models are written with ``scan_en`` and ``test_mode`` held at 0, as the functional constraints hold them, so they have no arcs on those two pins, and chip timing must hold both at 0 in functional mode.

The committed SDC files count the port budgets from the mean clock arrival through a procedure of the sign-off tool, which picks the register nearest the mean in the layout at hand and makes its clock pin the reference of every input and output delay. An integrator's tools do not have that procedure, so ``make views`` writes stand-alone views. Each is the committed file with the grade's period written in and the reference pin that sign-off chooses in that layout at that corner, found in a session that reads the SDC exactly as sign-off does (``flow/sdc_views.tcl``, ``scripts/sdc_view.py``). ``make check-views`` reads every view in OpenSTA alone with the hand-off netlist, fails on any warning or error, and compares the constraints that OpenSTA then holds with those of sign-off's reading of the committed file. A copy with another register as the reference fails it with 1,556 differences.

The GDS is not compared by ``make check-views``. The models give no minimum clock-to-output arc, so the minimum side of the output budgets is not compared either.

Open items
----------

The README of the repository lists what is open, with the run and figure of each, and ``signoff/pending`` holds the open rows for the sign-off command. The A0 and B0 views of ``clean-signoff-2`` come from signed-off layouts that one ``make signoff`` built from an empty ``build/`` on a clean checkout, and pass ``make check-views`` and ``make b0-check-views``.
