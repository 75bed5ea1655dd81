# Physical flow targets, through global placement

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

.PHONY: synth floorplan place place-report check-floorplan ci-place cts route finish check-final views picture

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

# CI: the flow through global placement, the floorplan check and the early sign-off on the placed design
ci-place: place
	$(MAKE) -f $(HTV_TOP)/flow/flow.mk check-floorplan
	cd $(HTV_TOP) && signoff run signoff/linnet_htv.toml --early $(HTV_RESULTS)/3_place.odb --out $(HTV_WORK)/signoff_early

# The shift mode's hold repair rewrites 4_cts.odb once for each new tree.
HTV_SHIFT_HOLD_DONE = $(HTV_RESULTS)/4_shift_hold.done
cts:
	$(HTV_ORFS) cts
	if [ ! -e $(HTV_SHIFT_HOLD_DONE) ] || [ $(HTV_RESULTS)/4_1_cts.odb -nt $(HTV_SHIFT_HOLD_DONE) ]; then \
	  $(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold && \
	  touch $(HTV_SHIFT_HOLD_DONE); \
	fi

route: cts
	$(HTV_ORFS) route

# fill, final report and GDS
finish: route
	$(HTV_ORFS) finish

# floorplan and scan targets again on the final layout
check-final: finish
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final HTV_CHECK_MODE=func HTV_CHECK_ODB=$(HTV_RESULTS)/6_final.odb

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
	cp $(HTV_TOP)/constraints/linnet_htv_func.sdc $(HTV_TOP)/constraints/linnet_htv_shift.sdc $(HTV_VIEWS)/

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
	python3 $(HTV_TOP)/scripts/check_views.py --views $(HTV_VIEWS) --database $(HTV_VIEWS_CHECK) \
	  --sdc $(HTV_TOP)/constraints/linnet_htv_func.sdc

# layout picture of the routed block for the README
HTV_PICTURE_ODB ?= $(HTV_RESULTS)/6_final.odb
picture:
	$(HTV_ORFS) run RUN_SCRIPT=$(HTV_TOP)/scripts/layout_picture.tcl RUN_LOG_NAME_STEM=layout_picture HTV_PICTURE_ODB=$(HTV_PICTURE_ODB) HTV_PICTURE_PNG=$(HTV_TOP)/build/picture/$(HTV_VARIANT).png
