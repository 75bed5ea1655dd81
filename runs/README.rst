Runs
====

Each row is one run of the flow that decided something. Times are at the slow corner in the
functional mode, with 5% OCV and 35 ps of setup uncertainty, and SRAM figures rest on the
typical-only fakeram views, so they are estimates. Placement runs have no routing, so overflow is
the global placer's own estimate unless noted, and DRC is not measured.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``lanes4-trial``
     - global placement, legalization failed
     - -224.8
     - -170.4
     - -15.2
     - 20.3% of tiles
     - not run
     - 12,275 movable cells, 31,895 macros
   * - ``lanes3-place``
     - detailed placement with setup repair
     - -210.9
     - -166.6
     - -14.5
     - 23.2% of tiles; global route 0
     - not run
     - 10,764 cells and taps, 31,614 macros
   * - ``base-place``
     - detailed placement with setup repair
     - -57.0
     - -1.26
     - -14.8
     - global route 0
     - not run
     - 10,767 cells and taps, 31,614 macros
   * - ``base-cts``, location order
     - clock tree with timing repair
     - -70.4
     - -1.30
     - -119.8
     - not converged in global route
     - not run
     - 12,176 cells and taps, 31,614 macros
   * - ``base-cts``, leaf order
     - clock tree with timing repair
     - -70.3
     - -1.33
     - +10.0 (margin met)
     - global route 5 edges
     - not run
     - 11,750 cells and taps, 31,614 macros
   * - ``base-route``
     - detailed route, fill, GDS; sign-off groups
     - -84.5 (sign-off, extracted)
     - -1.46
     - -40.4 (removal, shift); -22.0 (hold, FF)
     - global route 5 edges
     - 4 (router, at the notch edge)
     - 82,504 cells in the netlist, 31,614 macros
   * - ``keep-place``
     - detailed placement, SHA core and lanes kept as modules
     - +9.7
     - 0.00
     - not measured (no tree)
     - not run
     - not run
     - 10,797 cells and taps, 31,614 macros
   * - ``keep-route``
     - detailed route, fill, GDS; complete sign-off run
     - +1.6 (sign-off, extracted)
     - 0.00
     - -15.7 (SS, bank reads); -2.6 (FF)
     - global route 0 edges
     - 2 (router, bank 3 edge); 0 in the DRC deck
     - 83,572 cells in the netlist, 31,614 macros
   * - ``reg-place``
     - detailed placement of the registered arbiter (RTL of commit b0395ee)
     - +10.1
     - 0.00
     - not measured (no tree)
     - not run
     - not run
     - 42,456 um2 of cells and taps at 39% of the bounding box, 31,614 macros
   * - ``b0-trial``
     - B0 ECO on the tree database of ``reg-place``, stopped after placement
     - +53.6 on the fill grant path (placement estimate)
     - not measured
     - +10.6 through the arbiter (FF)
     - not run
     - not run
     - 356 cells added or moved
   * - ``reg-keep-tree``
     - the tree scripts of ``keep-route`` on ``reg-place``, detailed route, fill, GDS; layout groups of sign-off
     - +15.1 (sign-off, extracted)
     - 0.00
     - -7.0 (SS, bank reads); -6.6 (FF, one scan hop)
     - global route 0 edges
     - 0 (router)
     - 81,643 placed cells, 31,614 macros
   * - ``reg-route``
     - tree by cause on ``reg-place``, detailed route, route-session ECO (dropped), fill, GDS; complete sign-off run
     - +16.1 (sign-off, extracted)
     - 0.00
     - +0.04
     - global route 0 edges
     - 0 (router); 0 in the DRC deck beyond the stock classes
     - 82,284 cells in the netlist, 31,614 macros
   * - ``clock-eco``
     - clock ECO on the routed database of ``reg-route`` (one leaf moved, four leaf buffers), detailed route, fill, GDS; complete sign-off run
     - +16.1 (sign-off, extracted)
     - 0.00
     - +0.68
     - not reported (incremental global route of 10 nets)
     - 0 (router); 0 in the DRC deck beyond the stock classes
     - 82,288 cells in the netlist, 31,614 macros
   * - ``b0-eco`` (run A)
     - B0 ECO on ``clock-eco``, detailed route, fill, GDS; complete B0 sign-off run
     - +15.5 (sign-off, extracted)
     - 0.00
     - +0.22
     - not reported (incremental global route)
     - 0 (router); 0 in the DRC deck beyond the stock classes; 92 slew pins over at SS
     - 355 ECO cells; 82,398 cells in the netlist, 31,614 macros
   * - ``b0-eco`` (run C)
     - the same with the new gates sized first on placement and on the global routes; complete B0 sign-off run
     - +15.0 (sign-off, extracted)
     - 0.00
     - +0.68
     - not reported (incremental global route)
     - 0 (router); 0 in the DRC deck beyond the stock classes; 9 slew pins over at SS, worst 321.0 ps
     - 358 ECO cells; 82,401 cells in the netlist, 31,614 macros
   * - ``b0-eco`` (run D)
     - run C's route with the driver of its one slow net swapped from LVT to SLVT after extraction (``make b0-slew-swap``), fill, GDS; complete B0 sign-off run, ``SIGNOFF PASS``
     - +15.0 (sign-off, extracted)
     - 0.00
     - +0.68
     - no new routing
     - 0 (router); 0 in the DRC deck beyond the stock classes; 0 slew pins over, worst 307.4 ps at SS
     - 358 ECO cells; 82,401 cells in the netlist, 31,614 macros
   * - ``clean-rebuild``
     - ``make signoff`` from an empty ``build/`` on commit 7413cac: A0 through its clock ECO and final report, stopped before the B0 ECO
     - +10.4 (global route estimate)
     - 0.00
     - +6.6 (global route estimate)
     - global route 0
     - 0 (router); sign-off's clocks group alone: FAIL, ``clk`` port skew 100.5 ps at SS (159 of 581 over 62.5), 2 clock pins at 109.9 ps at TT
     - 83,148 cells in the netlist, 31,614 macros
   * - ``tree-balance``
     - ``clean-rebuild``'s placement, tree stage with far sinks moved, port register balance on global routes, route, clock ECO, threshold swap, GDS; complete sign-off run
     - +5.2 (sign-off, extracted)
     - 0.00
     - -11.4 at FF (2 endpoints), -0.06 at SS (1)
     - global route 0
     - 0 (router); 0 in the DRC deck beyond the stock classes; clocks pass, ``clk`` port registers within 49.8 ps at SS; ``SIGNOFF FAIL`` on hold only
     - 82,126 cells in the netlist, 31,614 macros
   * - ``tree-balance``, clock ECO with hold repair
     - the routed database above, clock ECO of commit c74674c (hold repair to 5 ps, detailed route), threshold swap, GDS; sign-off slack group only
     - +5.24 (sign-off, extracted)
     - 0.00
     - +1.94
     - global route 0
     - 0 (router); other groups not run
     - 82,143 cells in the netlist, 31,614 macros
   * - ``clean-signoff``, A0
     - ``make signoff`` from a clean checkout of commit c74674c: flow to GDS, own checks, complete sign-off run
     - +5.24 (sign-off, extracted)
     - 0.00
     - +1.94 at FF
     - global route 0
     - 0 (router); 0 in the DRC deck beyond the stock classes; ``SIGNOFF PASS``; floorplan and scan check failed (17 cells from the dont-use list)
     - 82,143 cells in the netlist, 31,614 macros
   * - ``clean-signoff``, B0
     - the same command's B0 ECO on that A0, threshold swap, GDS, complete sign-off run
     - +4.80 (sign-off, extracted)
     - 0.00
     - -0.11 at SS (1 endpoint)
     - global route 0
     - 0 (router); ``SIGNOFF FAIL`` on hold only; 361 ECO cells
     - 82,257 cells in the netlist, 31,614 macros
   * - ``tree-balance``, clock ECO of commit 82c7cda
     - the routed database of ``tree-balance``, clock ECO with the dont-use list set, threshold swap, GDS, own checks; sign-off slack, clocks and electrical groups
     - +5.26 (sign-off, extracted)
     - 0.00
     - +1.84 at FF
     - global route 0
     - 0 (router); floorplan and scan check passes; other groups not run
     - 82,144 cells in the netlist, 31,614 macros
   * - ``b0-hold-swap``
     - the routed B0 of ``clean-signoff``, threshold swaps for hold of commit 52b99a2, GDS, complete sign-off run (scratch checkout, lock not compared)
     - +4.80 (sign-off, extracted)
     - 0.00
     - +2.22 at FF, +3.22 at SS
     - global route 0
     - 0 (router); ``SIGNOFF PASS``; 361 ECO cells, 10 cells swapped
     - 82,257 cells in the netlist, 31,614 macros
   * - ``clean-signoff-2``, A0
     - ``make signoff`` from a clean checkout of commit 21b8ba9: flow to GDS, own checks, complete sign-off run
     - +5.26 (sign-off, extracted)
     - 0.00
     - +1.84 at FF
     - global route 0
     - 0 (router); 0 in the DRC deck beyond the stock classes; ``SIGNOFF PASS``; floorplan and scan check passes
     - 82,144 cells in the netlist, 31,614 macros
   * - ``clean-signoff-2``, B0
     - the same command's B0 ECO on that A0, threshold swaps for slew and hold, GDS, complete sign-off run
     - +4.83 (sign-off, extracted)
     - 0.00
     - +2.21 at FF, +3.03 at SS
     - global route 0
     - 0 (router); ``SIGNOFF PASS``; 361 ECO cells, 9 cells swapped for hold
     - 82,258 cells in the netlist, 31,614 macros
   * - ``grade-900``, release 1.1 at 900 MHz
     - sign-off run of ``linnet_htv_900`` on the A0 of ``clean-signoff-2``
     - -133.7 (sign-off, extracted)
     - -1.82
     - +1.84 at FF
     - global route 0
     - 0 (router); 56 endpoints miss setup
     - 82,144 cells in the netlist, 31,614 macros
   * - ``grade-900``, port window balance
     - flow at 1111 ps to the global route stage, balance of commit 354b62b
     - -41.3 (global route)
     - not kept
     - 274 endpoints repaired
     - global route 0
     - not routed
     - not measured
   * - ``grade-900``, families lined up
     - the same tree database, balance of commit 80387ee, global route stage
     - -56.8 (global route)
     - -1.07 (end-point TNS -0.39)
     - 634 endpoints, stopped in the repair
     - global route 0
     - not routed
     - not measured
   * - ``grade-900``, family skew
     - the same tree database, balance of commit 08b738d and hold repair of commit 4c02b1a, then route, clock ECO, GDS and three sign-off groups
     - -20.8 (sign-off, extracted); -28.4 at global route
     - -0.08
     - -7.0 removal in shift at FF
     - global route 0
     - 0 (router); port register 69.2 ps from the mean
     - 84,081 cells in the netlist, 31,614 macros
   * - ``grade-900``, port clip
     - the same tree database, balance with the port clip, hold repair keeping 30 ps of setup and the shift-mode repair after them, then the global route stage
     - -21.9 (global route)
     - -0.09 (end-point)
     - +10.0 after the stage's repair (289 buffers)
     - global route 0
     - not routed
     - 84,387 cells placed
   * - ``grade-900``, sum compare
     - synthesis to the global route stage of commit 14a5a9c (make ci-place, make cts, then the stage)
     - +2.5 (global route); +13.7 at placement with ideal clocks
     - 0.00
     - +10.0 after the stage's repair (413 buffers)
     - global route 0
     - not routed
     - 40,645.9 um2 synthesized
   * - ``grade-900``, sum compare routed
     - detailed route of that database; the clock ECO with the late-branch move stopped in its route (DRT-1231 twice)
     - -41.7 (flow STA on the extraction before the ECO, no OCV)
     - -0.32
     - -16.8 at SS, -12.7 at FF before the ECO's repair
     - global route 0
     - 0 (router); pending buffers' port registers up to +75.7 ps from the mean
     - not measured
   * - ``b0-route-lock``, clock nets held
     - B0 ECO on release 1.1's A0 to its global route, then the detailed route with every clock net held, stopped after 14 passes
     - not timed
     - not timed
     - not timed
     - not measured
     - 341 (router), from the 12th pass on
     - 427 unrouted nets and 4 branches
   * - ``grade-900``, layout of commit 0fda733
     - synthesis to GDS from an empty build (make finish), then both A0 sign-off runs
     - +128.3 at 1.25 ns; -10.7 at 1.111 ns (4 endpoints)
     - 0.00; -0.03 at 1.111 ns
     - +0.03 at FF
     - global route 0
     - 0 (router); static drop 3.93% (4.40% at 900 MHz) at one rail end
     - 11,803 um2 of cells, 84,560 placed cells
   * - ``b0-route-lock``, layout of commit 0fda733
     - B0 ECO (343 cells) to its global route, then the held route, stopped after 20 passes
     - not timed
     - not timed
     - not timed
     - not measured
     - 384 (router) from the 11th pass on, 185 of them in one 20 by 10 um area of the bank channel
     - 416 unrouted nets and 4 branches
   * - ``grade-900-signoff``
     - make signoff from a clean clone with the grid of commit 24eb0e8, A0 to GDS; stopped in the B0 held route; sign-off groups by hand
     - +11.5 at 1.111 ns (slack group at 900 MHz)
     - 0.00 at 1.111 ns
     - -24.2 at FF, 277 endpoints, after the clock ECO's branch moves
     - global route 0
     - 0 after the detailed route, 1,056 after the clock ECO's route; static drop 1.64% (1.84% at 900 MHz)
     - 84,787 cells in the final netlist
   * - ``grade-900-eco``
     - clock ECO again on the router database of ``grade-900-signoff``, every net rerouted, two hold passes, finish; A0 sign-off at both grades; B0 stopped at its hold gate
     - +19.4 at 1.111 ns, +158.4 at 1.25 ns
     - 0.00
     - -3.2 at FF, 5 endpoints
     - global route 0
     - 0; drc passes; static drop 1.64% (1.84% at 900 MHz)
     - 85,064 placed cells, 11,837 um2 of cells
   * - ``quiescent-a0``
     - A0 from an empty build with the stream idle fix; stopped at the slew gate after the clock ECO; finish by hand past it and sign-off of that diagnostic layout
     - -52.6 at 1.111 ns, +86.4 at 1.25 ns (diagnostic layout)
     - not read
     - -42.3 at FF, 120 endpoints (hold pass not run)
     - global route 0
     - 0 (router); one clock net open from the tree stage (71 registers unclocked); port window 128.7 ps
     - 12,085 um2 of cells
   * - ``tap-span``
     - A0 from run ``quiescent-a0``'s tree database with the balance and slew fixes, through finish; both A0 sign-off runs
     - +149.3 at 1.25 ns, +10.3 at 1.111 ns (sign-off)
     - not read
     - -2.5 at FF, 1 endpoint (sign-off)
     - not recorded
     - 0 (router); sign-off drc not read
     - 11,890.5 um2 of cells
   * - ``quiescent-rebuild``
     - A0 from an empty build with the committed flow; stopped in the clock ECO's route; the ECO with a 45 um branch reach to global route on a copy
     - +0.2 at 1.111 ns (global route), -6.3 at SS after routing
     - not read
     - -6.4 (global route, both corners)
     - global route 0
     - 0 (router, before the clock ECO)
     - not read
   * - ``leaf-sizing``
     - A0 of commit 96b369d from an empty build to the router's database; sign-off ``routing`` on it; the working tree's clock ECO with leaf sizing to global route on a copy
     - +0.2 at 1.111 ns (global route), -6.3 at SS after routing
     - not read
     - -6.4 (global route, both corners); -13.9 at FF before the ECO's repair
     - global route 0
     - 0 (router); sign-off ``routing`` passes before the clock ECO
     - not read
   * - ``priced-moves``
     - the clock ECO with priced moves, hold pass and finish on the router database of ``leaf-sizing``; both A0 sign-off runs; the B0 ECO to its global route
     - +150.3 at 1.25 ns, +11.3 at 1.111 ns (sign-off)
     - 0
     - +5.2 (sign-off, FF)
     - global route 0
     - 0 (router, both ECO routes); sign-off ``drc`` passes
     - 11,889.1 cells, 31,614 macros
