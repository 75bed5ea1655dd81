clock-estimate
==============

The tree stage times the clock tree on placement wires, with ``set_wire_rc -clock -layer M5``
(19.3 ohm/um, 0.172 fF/um). The SRAM clock feeds, the scan order and the hold repair are all decided
on that estimate, and in ``keep-route`` two of those decisions did not survive extraction: the
bank reads into ``answer_digest`` miss hold by 15.7 ps at SS, and 84 port registers sit outside
the 62.5 ps window. We compared the estimate with the extracted tree of ``keep-route`` to judge it
against others.

Method
------

Both sides are the tree of ``keep-route``. The estimate reads ``4_cts.odb`` (the tree with the SRAM
clock buffers and the tree stage's repair) with ``estimate_parasitics -placement``. The extraction
reads ``6_final.odb`` with ``6_final.spef`` at both corners. The functional constraints are read
with ``scan_en`` and ``test_mode`` held low, as sign-off reads them, and each arrival is the rising
edge midway between early and late, as in the sign-off command's port skew. We took every clock
pin of ``clk``: 11,472 registers, 20 SRAM clock pins and 1,154 leaf buffers. The 581 port registers are those reached from the data ports of ``clk`` through logic,
which is the sign-off command's count in ``keep-route``.

A constant offset of the whole tree cancels in port skew and in every hold check between two clock
pins, so we judge each estimate by the error of each pin's offset from the mean of the ``clk``
registers, not by the arrivals themselves.

Results
-------

.. list-table:: Estimates against the extracted tree of ``keep-route`` (ps; rms and worst are of the offset from the register mean)
   :header-rows: 1

   * - clock wire estimate
     - mean SS
     - mean FF
     - port registers over 62.5 ps, SS / FF
     - rms, registers (SS)
     - rms, port registers (SS)
     - rms, SRAM pins (SS / FF)
     - worst SRAM pin (SS)
   * - extracted
     - 449.3
     - 268.8
     - 84 / 39
     - 0
     - 0
     - 0
     - 0
   * - platform (51.4 ohm/um, 0.145 fF/um)
     - 507.3
     - 333.1
     - 173 / 159
     - 27.3
     - 32.5
     - 58.8 / 50.7
     - +141.3
   * - ``-layer M4``
     - 481.2
     - 286.8
     - 148 / 112
     - 11.0
     - 10.3
     - 20.3 / 18.6
     - +52.6
   * - ``-layer M5`` (present)
     - 462.9
     - 276.0
     - 137 / 50
     - 11.3
     - 8.5
     - 16.8 / 15.0
     - +43.3
   * - ``-layer M6``
     - 447.5
     - 258.2
     - 51 / 31
     - 14.8
     - 8.5
     - 9.6 / 9.1
     - -17.3
   * - ``-layer M7``
     - 422.9
     - 246.0
     - 50 / 29
     - 16.7
     - 10.5
     - 12.0 / 10.2
     - +20.0
   * - 15 ohm/um, 0.17 fF/um (fitted)
     - 445.2
     - 258.4
     - 82 / 34
     - 13.5
     - 7.9
     - 12.5 / 11.8
     - +28.8
   * - 16 ohm/um, 0.18 fF/um
     - 456.7
     - 265.7
     - 125 / 34
     - 12.2
     - 7.4
     - 13.7 / 13.2
     - +34.3
   * - 17 ohm/um, 0.16 fF/um
     - 440.7
     - 258.2
     - 82 / 34
     - 13.1
     - 7.9
     - 14.7 / 13.2
     - +34.6

We also tried 25, 30 and 35 ohm/um at 0.17 fF/um, 25 and 30 ohm/um at 0.20 fF/um, and 13, 15,
19 and 22 ohm/um at 0.13 to 0.16 fF/um. Every higher resistance was worse on the SRAM pins and the
port registers. The M5 estimate errs in two ways that no single resistance removes. Long single
wires, which the router puts on M6 and M7, come out too slow: the SRAM clock feeds of banks 4 and 5
are long wires from ``g_lane[2].u_data_lane/delaynet_5_clk``, and M5 puts those banks 43 ps later
than the extraction relative to the register mean (57 ps in arrival), with 311 ps of slew at the
buffer input where the extraction has 193 ps. Short leaf nets in crowded places come out too fast:
the registers of ``u_config_shadow.cfg_level_base`` at the inner corner are 55 ps early relative to
the mean on M5 and 57 ps early with the fitted estimate.

The fitted line of 15 ohm/um and 0.17 fF/um, between M5 (19.3 ohm/um) and the M6 and M7 figures
(11.9 and 12.5 ohm/um) with about the M5 capacitance, brings the register mean within 4 ps of the
extraction at SS, predicts 82 port registers outside the window where the extraction has 84 (M5
predicts 137), and cuts the SRAM pin error from 16.8 to 12.5 ps rms. It is worse than M5 on the
registers as a whole (13.5 against 11.3 ps rms), because short nets on the lower layers are then
too fast, and it reads the bank reads too good (next section).

We keep ``set_wire_rc -clock -layer M5`` in ``pre_cts.tcl`` and ``shift_hold.tcl``. The miss of
``keep-route`` was the read hold of the cache banks, and there M5 is within 7 ps of the extraction
while the fitted line reads 15 to 27 ps too good. M5 also spreads the port registers wider than the
extraction does (137 outside the window against 84), so a tree that the tree stage balances on M5
keeps its balance after extraction with room to spare, and M5 is the closest estimate for the
registers as a whole. The fitted line is kept here as the one to use if the macro feeds and not the
bank reads become the limit.

Hold at the macros
------------------

On one netlist (``6_final.odb``) we also timed every macro's input hold at FF and read hold at SS
with each estimate and with the extraction. The estimate here covers the signal wires too, as it
does at the tree stage.

.. list-table:: Worst hold slack at the macros, ps (input hold at FF, read hold at SS), ``keep-route``
   :header-rows: 1

   * - macro
     - input, extracted
     - input, M5
     - input, fitted
     - read, extracted
     - read, M5
     - read, fitted
   * - lane FIFO 0
     - 22.9
     - 22.2
     - 26.8
     - 49.2
     - 47.4
     - 47.2
   * - lane FIFO 1
     - 21.7
     - 21.5
     - 26.3
     - 36.9
     - 33.1
     - 34.3
   * - lane FIFO 2
     - 36.1
     - 41.7
     - 39.6
     - 96.2
     - 89.6
     - 92.8
   * - bank 0
     - 19.4
     - 27.9
     - 27.1
     - 30.1
     - 25.8
     - 44.9
   * - bank 1
     - 21.3
     - 27.8
     - 26.7
     - 18.0
     - 24.4
     - 45.4
   * - bank 2
     - 50.4
     - 70.3
     - 65.2
     - 21.1
     - 21.3
     - 43.1
   * - bank 3
     - 50.8
     - 72.0
     - 67.2
     - 22.3
     - 20.3
     - 41.9
   * - bank 4
     - 82.4
     - 63.5
     - 82.3
     - -13.2
     - 22.3
     - 24.3
   * - bank 5
     - 82.0
     - 64.0
     - 82.6
     - -15.7
     - 31.7
     - 27.3
   * - bank 6
     - 151.6
     - 146.7
     - 154.9
     - 8.3
     - 22.2
     - 27.7
   * - bank 7
     - 153.8
     - 150.5
     - 158.6
     - 9.0
     - 24.0
     - 29.0
   * - pending buffer 0
     - 100.6
     - 128.0
     - 126.2
     - 43.2
     - 37.2
     - 46.1
   * - pending buffer 1
     - 83.8
     - 87.8
     - 81.9
     - 91.5
     - 111.4
     - 112.9
   * - pending buffer 2
     - 113.6
     - 131.3
     - 120.8
     - 18.1
     - 10.1
     - 18.8
   * - pending buffer 3
     - 38.2
     - 48.8
     - 51.4
     - 84.2
     - 86.7
     - 86.9
   * - pending buffer 4
     - 86.5
     - 92.5
     - 94.8
     - 62.2
     - 87.8
     - 84.1
   * - pending buffer 5
     - 82.8
     - 85.9
     - 88.3
     - 63.1
     - 87.2
     - 76.4

The fitted estimate is closer at the macro inputs. It is within 9 ps at every macro but banks 2
and 3 and pending buffers 0 and 3, which read 13 to 26 ps too good, where M5 errs by up to 27 ps.
It is not better on the bank reads. There the capture leaves of ``answer_digest`` come out 13 ps
earlier than extracted, so the read hold of banks 0 to 3 reads 15 to 27 ps too good, where M5 was
within 7 ps. Banks 4 and 5 read 36
to 47 ps too good with either estimate, because of their long feed wires. So no clock wire
estimate makes the tree stage's macro hold good to better than about 30 ps. ``sram_clocks.tcl``
now keeps a hold margin of 30 ps on both sides of each macro and charges every um of feed wire,
and the flow's own hold margin of 10 ps is not enough for read paths that are left to the hold
repair.

Sample pins
-----------

Arrivals in ps at a sample of pins in every region of the L (the north-east quarter is the notch),
each macro's clock, four leaf buffers in each leg, one port register of each port group, and the
registers with the largest error either way on M5.

===========================================================  =============  ==========  ========  =====  =========  ========  =====  =========
pin                                                          kind           region      SS extr.  SS M5  SS fitted  FF extr.  FF M5  FF fitted
===========================================================  =============  ==========  ========  =====  =========  ========  =====  =========
``g_lane[0].u_fifo.u_storage/rclk``                          SRAM clock     north-west  319.1     341.7  324.6      193.4     208.0  191.4
``g_lane[1].u_fifo.u_storage/rclk``                          SRAM clock     north-west  317.8     336.9  320.6      192.3     203.4  187.9
``g_lane[2].u_fifo.u_storage/rclk``                          SRAM clock     north-west  334.1     347.8  337.6      194.0     202.7  192.6
``u_page_cache.g_bank[0].u_cache_bank.u_ram/clk``            SRAM clock     south-west  347.6     360.4  348.0      204.0     210.6  197.5
``u_page_cache.g_bank[1].u_cache_bank.u_ram/clk``            SRAM clock     south-west  345.7     359.4  347.2      202.3     209.6  196.7
``u_page_cache.g_bank[2].u_cache_bank.u_ram/clk``            SRAM clock     south-west  376.5     391.4  383.1      212.6     221.8  212.0
``u_page_cache.g_bank[3].u_cache_bank.u_ram/clk``            SRAM clock     south-west  378.3     392.2  383.6      214.4     222.8  212.6
``u_page_cache.g_bank[4].u_cache_bank.u_ram/clk``            SRAM clock     south-west  324.3     381.2  348.9      207.2     252.0  222.3
``u_page_cache.g_bank[5].u_cache_bank.u_ram/clk``            SRAM clock     south-west  323.5     380.4  348.2      206.4     251.2  221.6
``u_page_cache.g_bank[6].u_cache_bank.u_ram/clk``            SRAM clock     south-west  321.5     347.9  326.9      196.1     218.7  199.3
``u_page_cache.g_bank[7].u_cache_bank.u_ram/clk``            SRAM clock     south-west  320.8     347.0  326.2      195.4     217.9  198.6
``u_pending_array.g_buffer[0].u_pending_buf.u_ram/clk``      SRAM clock     south-east  313.4     309.6  294.6      190.3     185.1  170.7
``u_pending_array.g_buffer[1].u_pending_buf.u_ram/clk``      SRAM clock     south-east  382.6     411.8  392.0      224.4     248.5  228.8
``u_pending_array.g_buffer[2].u_pending_buf.u_ram/clk``      SRAM clock     south-east  272.3     274.1  268.1      152.1     153.4  146.5
``u_pending_array.g_buffer[3].u_pending_buf.u_ram/clk``      SRAM clock     south-east  380.2     389.9  367.7      232.9     241.5  220.6
``u_pending_array.g_buffer[4].u_pending_buf.u_ram/clk``      SRAM clock     south-east  307.9     339.5  313.6      193.6     217.8  193.7
``u_pending_array.g_buffer[5].u_pending_buf.u_ram/clk``      SRAM clock     south-east  309.1     340.4  314.4      194.6     218.6  194.3
``clkbuf_leaf_2_u_config_shadow.shadow_clk/A``               leaf buffer    south-west  416.6     409.3  388.5      259.3     251.8  230.4
``clkbuf_leaf_19_clk_regs/A``                                leaf buffer    south-west  482.6     494.0  467.7      302.8     308.7  280.9
``clkbuf_leaf_408_clk_regs/A``                               leaf buffer    south-west  455.1     477.9  454.9      272.3     291.2  268.2
``clkbuf_leaf_66_u_config_shadow.shadow_clk/A``              leaf buffer    south-west  405.6     399.0  380.6      248.3     240.9  222.5
``clkbuf_leaf_14_g_tree[0].u_tree_lane/u_core/chain_clk/A``  leaf buffer    south-east  396.2     407.1  392.4      231.8     236.3  221.3
``clkbuf_leaf_16_g_tree[1].u_tree_lane/parent_clk/A``        leaf buffer    south-east  443.9     438.5  424.8      261.1     257.0  241.7
``clkbuf_leaf_63_g_tree[1].u_tree_lane/core_clk_regs/A``     leaf buffer    south-east  429.7     440.5  417.7      254.0     266.3  244.5
``clkbuf_leaf_18_g_tree[1].u_tree_lane/core_clk_regs/A``     leaf buffer    south-east  453.7     460.2  434.2      274.6     282.6  257.4
``clkbuf_leaf_289_clk_regs/A``                               leaf buffer    north-west  386.6     403.4  389.4      230.1     239.7  226.3
``clkbuf_leaf_62_g_lane[1].u_data_lane/core_clk_regs/A``     leaf buffer    north-west  399.5     420.7  406.1      236.9     247.7  232.8
``clkbuf_leaf_129_clk_regs/A``                               leaf buffer    north-west  387.1     407.4  392.0      234.3     247.6  231.6
``clkbuf_leaf_47_u_config_shadow.shadow_clk/A``              leaf buffer    north-west  423.2     405.5  386.9      262.0     243.3  225.3
``u_miss_tracker.preq_buf[0]$_DFFE_PP_/CLK``                 port register  north-west  565.5     568.8  547.4      361.4     363.6  342.1
``u_miss_tracker.preq_page[11]$_DFFE_PP_/CLK``               port register  north-west  566.0     569.1  547.6      361.9     363.9  342.4
``u_miss_tracker.count_page_request$_SDFF_PP0_/CLK``         port register  south-east  477.4     496.7  472.7      288.7     303.4  280.6
``u_miss_tracker.preq_full$_SDFFE_PP0P_/CLK``                port register  north-west  564.9     568.0  546.6      360.5     362.6  341.1
``u_pending_array.beat_row[6]$_DFF_P_/CLK``                  port register  south-east  522.5     533.8  502.8      327.3     336.7  307.0
``u_pending_array.beat_buffer[0]$_DFF_P_/CLK``               port register  north-west  537.5     569.4  533.7      339.2     363.9  328.4
``u_pending_array.beat_data[3]$_DFF_P_/CLK``                 port register  south-east  522.5     534.2  503.2      327.2     337.0  307.3
``u_pending_array.port_open$_DFF_P_/CLK``                    port register  north-west  565.2     568.0  546.6      360.8     362.7  341.1
``u_pending_array.beat_valid$_SDFF_PP0_/CLK``                port register  south-east  548.0     554.8  533.4      344.9     350.6  329.0
``u_stream_dist.head[113]$_DFFE_PP_/CLK``                    port register  north-west  426.2     448.6  431.1      257.7     272.1  254.7
``u_stream_dist.head[128]$_DFFE_PP_/CLK``                    port register  north-west  430.0     446.6  430.2      262.7     269.2  252.5
``u_stream_dist.head[135]$_DFFE_PP_/CLK``                    port register  north-west  415.0     437.6  423.8      246.9     259.6  245.2
``u_stream_dist.skid[95]$_DFFE_PP_/CLK``                     port register  north-west  441.4     451.6  434.3      273.7     274.1  256.5
``u_verdict_queue.tag_release_tag[7]$_DFFE_PP_/CLK``         port register  north-west  410.9     428.2  414.5      243.1     252.9  240.1
``u_verdict_queue.out_tag[0]$_SDFFE_PP0P_/CLK``              port register  north-west  415.6     430.2  416.5      248.2     254.0  241.1
``u_verdict_queue.out_valid$_SDFFE_PP0P_/CLK``               port register  north-west  416.3     430.9  417.2      248.7     254.6  241.7
``u_config_shadow.cfg_level_base[92]$_SDFF_PP0_/CLK``        register       south-east  483.8     442.0  422.6      304.9     265.1  245.8
``u_fill_engine.high_half[25]$_DFFE_PP_/CLK``                register       south-west  536.5     570.0  534.3      333.9     361.6  326.6
mean of the clk registers                                                               449.3     462.9  445.2      268.8     276.0  258.4
===========================================================  =============  ==========  ========  =====  =========  ========  =====  =========

Placement and global routes on the rebuilt tree
-----------------------------------------------

The A0 of run ``clean-rebuild`` missed the port window by 100.5 ps at SS, while its tree stage had
put every port register within 62.5 ps on the placement estimate. We compared that tree three ways
at SS and FF: the tree stage's estimate (``4_cts.odb``, ``set_wire_rc -clock -layer M5`` after the
platform's layer table), a global route of the final netlist in a session of its own
(``estimate_parasitics -global_routing``), and the extraction that the clock ECO read before it
changed anything. That global route left some overflow, unlike the stage's own, so it is a little
noisier than the stage would be. Errors are of each pin's offset from the mean of the ``clk``
registers, ext minus estimate, over 11,533 registers of which 583 are port registers.

================================ =========== =========== ==================== ====================
estimate                         rms, all    rms, ports  mean error, ports    port offsets (ext:
                                 SS / FF     SS          SS                   -67.7 to +102.7)
================================ =========== =========== ==================== ====================
placement, M5 clock wires        25.2 / 19.2 30.2        +27.4                -48.7 to +55.8
global routes                    14.6 / --   19.2        +12.6                -55.9 to +95.9
================================ =========== =========== ==================== ====================

The errors are not spread evenly. They follow the clock families, the registers behind each clock
gate and those on no gate. At SS the registers on no gate, which hold every port register, sat
+37.3 ps from the mean once extracted, +10.6 ps on the placement estimate and +22.8 ps on the global
routes, while the data lanes' core registers sat between -18 and -47 ps. The leaves at the inner
corner were worst: the placement estimate had them at about +22 ps and extraction at +80 to +103.
The extracted nets show why. The delay net between the tree builder's two delay buffers at the root
spans 33 um but carries 18.4 fF, about 100 um of routed wire, and the level-4 net that feeds the
inner-corner leaves carries 31.9 fF for two loads 35 and 107 um away. Both run around the inner
corner, where the channels are full, and the placement estimate sees only their straight length.
Per hop, away from the corner, the placement estimate stayed within 1 ps on average for hops under
100 um.

So the placement estimate cannot hold the port window at the inner corner, and the global routes
see most of the detours. The flow now balances the port registers once on the global routes, right
after the global route stage's first route (``flow/clock_balance.tcl``, run record
``tree-balance``), and the clock ECO after the detailed route handles what is left on the
extraction. These comparisons were scratch sessions outside the repository.

What was not done
-----------------

The comparison rests on one routed tree, that of ``keep-route``, and on the flow's own extraction
(``6_final.spef``), not on the sign-off command's, which extracts afresh. The two agree on the
register mean at SS (449.3 ps here, 449.3 ps in the sign-off run). The typical corner, where the
sign-off command checks clock-pin slew, was not compared, and slews were compared only at the SRAM
feeds. The fitted estimate has not yet been through a tree stage, so the skew and hold figures it
predicts for ``base`` are not measured. The scripts and tables of this comparison were scratch work
in the build folder and are not kept in the repository.
