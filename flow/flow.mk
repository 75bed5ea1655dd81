# Physical flow targets, through global placement
SHELL := /bin/bash

HTV_TOP := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HTV_WORK ?= $(HTV_TOP)/build/orfs
HTV_VARIANT ?= base
HTV_RESULTS = $(HTV_WORK)/results/asap7/linnet_htv/$(HTV_VARIANT)

# The platform overwrites DONT_USE_CELLS, so the flop without a scan twin is kept out here.
HTV_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(HTV_TOP)/flow/config.mk \
  WORK_HOME=$(HTV_WORK) \
  FLOW_VARIANT=$(HTV_VARIANT) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

.PHONY: synth floorplan place place-report check-floorplan ci-place cts route clock-eco clock-eco-sinks route-diff finish check-final views picture

synth:
	$(HTV_ORFS) synth

floorplan:
	$(HTV_ORFS) floorplan

place:
	$(HTV_ORFS) place

# worst paths and cell mix of the placed design
place-report: place
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

# floorplan and scan targets, with the constraints of both modes
check-floorplan:
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_func HTV_CHECK_MODE=func
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_shift HTV_CHECK_MODE=shift

# CI: the flow through global placement, the floorplan check and the early sign-off of both grades on the
# placed design
ci-place: place
	$(MAKE) -f $(HTV_TOP)/flow/flow.mk check-floorplan
	cd $(HTV_TOP) && signoff run signoff/linnet_htv.toml --early $(HTV_RESULTS)/3_place.odb --out $(HTV_WORK)/signoff_early
	cd $(HTV_TOP) && signoff run signoff/linnet_htv_900.toml --early $(HTV_RESULTS)/3_place.odb --out $(HTV_WORK)/signoff_early_900

# The clock balance on global routes, the hold repair after it and the shift mode's hold repair,
# each rewrite 4_cts.odb once for each new tree. The shift repair comes last, because the balance
# moves the reset synchronizers' leaves and their removal checks count in the shift mode only.
HTV_CLOCK_BALANCE_DONE = $(HTV_RESULTS)/4_clock_balance.done
HTV_BALANCE_HOLD_DONE = $(HTV_RESULTS)/4_balance_hold.done
HTV_SHIFT_HOLD_DONE = $(HTV_RESULTS)/4_shift_hold.done
cts:
	$(HTV_ORFS) cts
	if [ ! -e $(HTV_CLOCK_BALANCE_DONE) ] || [ $(HTV_RESULTS)/4_1_cts.odb -nt $(HTV_CLOCK_BALANCE_DONE) ]; then \
	  $(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/flow/clock_balance.tcl RUN_LOG_NAME_STEM=4_3_clock_balance && \
	  touch $(HTV_CLOCK_BALANCE_DONE); \
	fi
	if [ ! -e $(HTV_BALANCE_HOLD_DONE) ] || [ $(HTV_CLOCK_BALANCE_DONE) -nt $(HTV_BALANCE_HOLD_DONE) ]; then \
	  $(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/flow/balance_hold.tcl RUN_LOG_NAME_STEM=4_4_balance_hold && \
	  touch $(HTV_BALANCE_HOLD_DONE); \
	fi
	if [ ! -e $(HTV_SHIFT_HOLD_DONE) ] || [ $(HTV_BALANCE_HOLD_DONE) -nt $(HTV_SHIFT_HOLD_DONE) ]; then \
	  $(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_5_shift_hold && \
	  touch $(HTV_SHIFT_HOLD_DONE); \
	fi

route: cts
	$(HTV_ORFS) route

# Clock ECO on the routed database (flow/clock_eco.tcl), from the router's database kept aside. It
# rewrites 5_3_fillcell.odb once for each new route.
HTV_ROUTED = $(HTV_RESULTS)/5_3_fillcell_route.odb
HTV_CLOCK_ECO_DONE = $(HTV_RESULTS)/5_4_clock_eco.done
HTV_CLOCK_ECO_SPEF = $(HTV_RESULTS)/5_4_clock_eco.spef
clock-eco: route
	if [ ! -e $(HTV_ROUTED) ] || [ $(HTV_RESULTS)/5_2_route.odb -nt $(HTV_ROUTED) ]; then \
	  cp $(HTV_RESULTS)/5_3_fillcell.odb $(HTV_ROUTED); \
	fi
	if [ ! -e $(HTV_CLOCK_ECO_DONE) ] || [ $(HTV_ROUTED) -nt $(HTV_CLOCK_ECO_DONE) ]; then \
	  $(MAKE) -f $(HTV_TOP)/flow/flow.mk clock-eco-sinks && \
	  $(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/flow/clock_eco.tcl RUN_LOG_NAME_STEM=5_4_clock_eco \
	    HTV_ECO_ODB=$(HTV_ROUTED) HTV_ECO_SPEF=$(HTV_CLOCK_ECO_SPEF) HTV_ECO_SDC=$(HTV_RESULTS)/5_route.sdc \
	    HTV_ECO_OUTPUT=$(HTV_RESULTS)/5_3_fillcell.odb && \
	  $(MAKE) -f $(HTV_TOP)/flow/flow.mk slew-swap && \
	  $(MAKE) -f $(HTV_TOP)/flow/flow.mk clock-eco-hold && \
	  touch $(HTV_CLOCK_ECO_DONE); \
	fi

# Extraction of the database after the clock ECO, then threshold swaps of the drivers of nets over
# the slew limit and of the cells of paths under 10 ps of setup at SS (flow/slew_swap.tcl), in place
HTV_SWAP_SPEF = $(HTV_RESULTS)/5_5_slew_swap.spef
HTV_SWAP_STEM ?= 5_5_slew_swap
.PHONY: slew-swap
slew-swap:
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/flow/clock_eco_extract.tcl RUN_LOG_NAME_STEM=$(HTV_SWAP_STEM)_extract \
	  HTV_ECO_ODB=$(HTV_RESULTS)/5_3_fillcell.odb HTV_ECO_SPEF=$(HTV_SWAP_SPEF)
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/flow/slew_swap.tcl RUN_LOG_NAME_STEM=$(HTV_SWAP_STEM) \
	  HTV_SWAP_REPORT=$(HTV_WORK)/reports/asap7/linnet_htv/$(HTV_VARIANT)/$(HTV_SWAP_STEM).rpt \
	  HTV_ECO_ODB=$(HTV_RESULTS)/5_3_fillcell.odb HTV_ECO_SPEF=$(HTV_SWAP_SPEF) \
	  HTV_ECO_SDC=$(HTV_RESULTS)/5_route.sdc HTV_ECO_OUTPUT=$(HTV_RESULTS)/5_3_fillcell.odb \
	  HTV_SETUP_SWAP_TARGET=10

# Hold alone once more on the extraction of the clock ECO's result, with the endpoints that a session
# of the fast corner alone reads under 10 ps, then the threshold swaps again
HTV_HOLD_SPEF = $(HTV_RESULTS)/5_6_clock_eco_hold.spef
HTV_HOLD_ENDS = $(HTV_RESULTS)/5_6_hold_ends_FF.tsv
.PHONY: clock-eco-hold
clock-eco-hold:
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/flow/clock_eco_extract.tcl RUN_LOG_NAME_STEM=5_6_clock_eco_hold_extract \
	  HTV_ECO_ODB=$(HTV_RESULTS)/5_3_fillcell.odb HTV_ECO_SPEF=$(HTV_HOLD_SPEF)
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/flow/hold_ends.tcl RUN_LOG_NAME_STEM=5_6_hold_ends_FF CORNERS=fast \
	  HTV_ECO_ODB=$(HTV_RESULTS)/5_3_fillcell.odb HTV_ECO_SPEF=$(HTV_HOLD_SPEF) HTV_ECO_SDC=$(HTV_RESULTS)/5_route.sdc \
	  HTV_HOLD_ENDS=$(HTV_HOLD_ENDS) HTV_HOLD_LIST_MARGIN=10
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/flow/clock_eco.tcl RUN_LOG_NAME_STEM=5_6_clock_eco_hold HTV_ECO_HOLD_ONLY=1 \
	  HTV_ECO_ODB=$(HTV_RESULTS)/5_3_fillcell.odb HTV_ECO_SPEF=$(HTV_HOLD_SPEF) HTV_ECO_SDC=$(HTV_RESULTS)/5_route.sdc \
	  HTV_HOLD_ENDS=$(HTV_HOLD_ENDS) HTV_ECO_OUTPUT=$(HTV_RESULTS)/5_3_fillcell.odb
	$(MAKE) -f $(HTV_TOP)/flow/flow.mk slew-swap HTV_SWAP_STEM=5_6_slew_swap

# extraction of the routed database, then its clock sinks at each corner, one corner a session
clock-eco-sinks:
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/flow/clock_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_clock_eco_extract \
	  HTV_ECO_ODB=$(HTV_ROUTED) HTV_ECO_SPEF=$(HTV_CLOCK_ECO_SPEF)
	for corner in slow:SS typical:TT fast:FF; do \
	  $(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/flow/clock_eco_sinks.tcl RUN_LOG_NAME_STEM=5_4_clock_eco_sinks_$${corner#*:} \
	    CORNERS=$${corner%:*} HTV_ECO_ODB=$(HTV_ROUTED) HTV_ECO_SPEF=$(HTV_CLOCK_ECO_SPEF) \
	    HTV_ECO_SINKS=$(HTV_RESULTS)/5_4_clock_eco_sinks_$${corner#*:}.tsv HTV_ECO_PATHS=$(HTV_RESULTS)/5_4_clock_eco_paths_$${corner#*:}.tsv || exit 1; \
	done

# fill, final report and GDS
finish: clock-eco
	$(HTV_ORFS) finish

# floorplan and scan targets again on the final layout
check-final: finish
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final HTV_CHECK_MODE=func HTV_CHECK_ODB=$(HTV_RESULTS)/6_final.odb

# clk arrivals of the register families at SS, on the tree database with placement wires as the tree
# stage sees them, and on the final layout's extraction
HTV_REPORTS = $(HTV_WORK)/reports/asap7/linnet_htv/$(HTV_VARIANT)
.PHONY: clock-families
clock-families:
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/scripts/clock_families.tcl RUN_LOG_NAME_STEM=clock_families_tree CORNERS=slow \
	  HTV_FAMILIES_ODB=$(HTV_RESULTS)/4_cts.odb HTV_FAMILIES_SPEF= HTV_FAMILIES_REPORT=$(HTV_REPORTS)/clock_families_tree.txt
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/scripts/clock_families.tcl RUN_LOG_NAME_STEM=clock_families_final CORNERS=slow \
	  HTV_FAMILIES_ODB=$(HTV_RESULTS)/6_final.odb HTV_FAMILIES_SPEF=$(HTV_RESULTS)/6_final.spef \
	  HTV_FAMILIES_REPORT=$(HTV_REPORTS)/clock_families_final.txt
	paste $(HTV_REPORTS)/clock_families_tree.txt $(HTV_REPORTS)/clock_families_final.txt

# Hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF and SDC.
# Each Liberty model comes from a session with only its own corner loaded.
HTV_VIEWS ?= $(HTV_TOP)/build/views/$(HTV_VARIANT)
views:
	mkdir -p $(HTV_VIEWS)
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/flow/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow HTV_VIEWS_DIR=$(HTV_VIEWS)
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/flow/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast HTV_VIEWS_DIR=$(HTV_VIEWS)
	cp $(HTV_RESULTS)/6_final.gds $(HTV_VIEWS)/linnet_htv.gds
	cp $(HTV_RESULTS)/6_final.v $(HTV_VIEWS)/linnet_htv.v
	cp $(HTV_RESULTS)/6_final.spef $(HTV_VIEWS)/linnet_htv.spef
	$(MAKE) -f $(HTV_TOP)/flow/flow.mk sdc-views

# Stand-alone SDC views of each mode, grade and corner. The committed SDC is read as sign-off reads
# it, in a session a corner on the extracted layout, which names the register that the budgets count
# from and writes the constraints as read for the view check. Four sessions run side by side.
HTV_GRADES = 800:1250 900:1111
HTV_SDC_SESSIONS = $(foreach mode,func shift,$(foreach grade,$(HTV_GRADES),$(foreach corner,slow fast,$(mode):$(grade):$(corner))))
.PHONY: sdc-views
sdc-views:
	mkdir -p $(HTV_VIEWS) $(HTV_VIEWS_CHECK)
	rm -f $(HTV_VIEWS_CHECK)/*.references $(HTV_VIEWS_CHECK)/*.expected.sdc
	running=0; for session in $(HTV_SDC_SESSIONS); do \
	  IFS=: read mode grade period corner <<< "$$session"; \
	  view=linnet_htv_$${mode}_$${grade}_$${corner}; \
	  $(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/flow/sdc_views.tcl RUN_LOG_NAME_STEM=sdc_$$view CORNERS=$$corner NUM_CORES=2 \
	    HTV_CORE_PERIOD=$$period HTV_SDC_SOURCE=$(HTV_TOP)/constraints/linnet_htv_$$mode.sdc HTV_SDC_VIEW=$$view \
	    HTV_VIEWS_DB=$(abspath $(HTV_VIEWS_DB)) HTV_VIEWS_SPEF=$(abspath $(HTV_VIEWS_SPEF)) \
	    HTV_VIEWS_DIR=$(HTV_VIEWS_CHECK) HTV_VIEWS_CHECK=$(HTV_VIEWS_CHECK) > /dev/null & \
	  running=$$((running + 1)); \
	  if [ $$running -eq 4 ]; then wait; running=0; fi; \
	done; wait
	for session in $(HTV_SDC_SESSIONS); do \
	  IFS=: read mode grade period corner <<< "$$session"; \
	  view=linnet_htv_$${mode}_$${grade}_$${corner}; \
	  title="Linnet-HTV $$([ $$mode = func ] && echo functional || echo scan shift) mode, $$grade MHz grade, $$corner corner (ps, fF)"; \
	  python3 $(HTV_TOP)/scripts/sdc_view.py --source $(HTV_TOP)/constraints/linnet_htv_$$mode.sdc \
	    --references $(HTV_VIEWS_CHECK)/$$view.references --period $$period --title "$$title" \
	    --out $(HTV_VIEWS)/$$view.sdc || exit 1; \
	done

# Views against their database: pins, outline, model ports and arcs against the port budgets.
# A database kept under another variant is given with HTV_VIEWS_DB.
HTV_VIEWS_DB ?= $(HTV_RESULTS)/6_final.odb
HTV_VIEWS_SPEF ?= $(basename $(HTV_VIEWS_DB)).spef
HTV_VIEWS_CHECK ?= $(HTV_TOP)/build/check_views/$(HTV_VARIANT)
.PHONY: check-views
check-views:
	rm -f $(HTV_VIEWS_CHECK)/database_*.txt
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/scripts/check_views.tcl RUN_LOG_NAME_STEM=check_views_slow CORNERS=slow \
	  HTV_VIEWS_DB=$(abspath $(HTV_VIEWS_DB)) HTV_VIEWS_SPEF=$(abspath $(HTV_VIEWS_SPEF)) HTV_VIEWS_CHECK=$(HTV_VIEWS_CHECK)
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/scripts/check_views.tcl RUN_LOG_NAME_STEM=check_views_fast CORNERS=fast \
	  HTV_VIEWS_DB=$(abspath $(HTV_VIEWS_DB)) HTV_VIEWS_SPEF=$(abspath $(HTV_VIEWS_SPEF)) HTV_VIEWS_CHECK=$(HTV_VIEWS_CHECK)
	rm -f $(HTV_VIEWS_CHECK)/*.read.sdc $(HTV_VIEWS_CHECK)/*.read.log
	running=0; for session in $(HTV_SDC_SESSIONS); do \
	  IFS=: read mode grade period corner <<< "$$session"; \
	  view=linnet_htv_$${mode}_$${grade}_$${corner}; \
	  HTV_SDC_LIBRARIES=$(HTV_VIEWS_CHECK)/$$corner.libraries HTV_SDC_NETLIST=$(HTV_VIEWS)/linnet_htv.v \
	    HTV_SDC_VIEW_FILE=$(HTV_VIEWS)/$$view.sdc HTV_SDC_READ=$(HTV_VIEWS_CHECK)/$$view.read.sdc \
	    timeout 900 sta -no_splash -exit $(HTV_TOP)/scripts/check_sdc_view.tcl > $(HTV_VIEWS_CHECK)/$$view.read.log 2>&1 & \
	  running=$$((running + 1)); \
	  if [ $$running -eq 4 ]; then wait; running=0; fi; \
	done; wait
	python3 $(HTV_TOP)/scripts/check_views.py --views $(HTV_VIEWS) --database $(HTV_VIEWS_CHECK)

# Nets whose wires differ between two routed databases, for the ECO stages. Net names that start
# with one of ROUTE_EXCLUDE are left out of the count.
HTV_ROUTES = $(HTV_TOP)/build/routes
ROUTE_BEFORE ?= $(HTV_ROUTED)
ROUTE_AFTER ?= $(HTV_RESULTS)/5_3_fillcell.odb
ROUTE_EXCLUDE ?=
ROUTE_OPTIONS ?=
route-diff:
	mkdir -p $(HTV_ROUTES)
	HTV_ROUTE_ODB=$(abspath $(ROUTE_BEFORE)) HTV_ROUTE_GEOMETRY=$(HTV_ROUTES)/before.txt \
	  openroad -no_splash -exit $(HTV_TOP)/scripts/route_geometry.tcl > $(HTV_ROUTES)/before.log
	HTV_ROUTE_ODB=$(abspath $(ROUTE_AFTER)) HTV_ROUTE_GEOMETRY=$(HTV_ROUTES)/after.txt \
	  openroad -no_splash -exit $(HTV_TOP)/scripts/route_geometry.tcl > $(HTV_ROUTES)/after.log
	python3 $(HTV_TOP)/scripts/compare_routes.py $(HTV_ROUTES)/before.txt $(HTV_ROUTES)/after.txt \
	  $(foreach prefix,$(ROUTE_EXCLUDE),--exclude '$(prefix)') $(ROUTE_OPTIONS)

# layout picture of the routed block for the README
HTV_PICTURE_ODB ?= $(HTV_RESULTS)/6_final.odb
picture:
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/scripts/layout_picture.tcl RUN_LOG_NAME_STEM=layout_picture HTV_PICTURE_ODB=$(HTV_PICTURE_ODB) HTV_PICTURE_PNG=$(HTV_TOP)/build/picture/$(HTV_VARIANT).png
