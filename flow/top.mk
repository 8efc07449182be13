.PHONY: synth-top floorplan-top place-top early-top tile-views check-floorplan cts-top route-top eco-top gds-top

TOP = $(BUILD)/mlsd
TOP_RTL = $(filter-out $(TILE_RTL),$(wildcard rtl/*.sv)) rtl/mlsd_tile.sv rtl/mlsd_clock_gate.sv
TOP_SDC = sdc/mlsd.func.sdc sdc/mlsd.shift.sdc
TOP_FLOW = flow/top/settings.tcl
# the core reset synchronizer's pair is the top's only use of asynchronously cleared flops
TOP_DONT_USE = $(filter-out DFFASRHQN*,$(DONT_USE))

# tile views, from the tile's placed database, one session a corner
TILE_VIEWS = $(TOP)/tile
# the corners' libraries stay out of the slow corner's folder, which the tile flow reads whole,
# and the fast corner's later SIMPLE RVT library is left out, as it would give those cells twice
CORNER_LIB_DIR = $(TOP)/lib
TILE_CORNER_LIBS = $(filter-out %_250407.lib,$(patsubst %.gz,%,$(addprefix $(CORNER_LIB_DIR)/,$(notdir $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_*)))))))
# the top is built on the routed tile's views
TOP_TILE_LEF ?= $(TILE)/views/mlsd_tile.lef
TOP_TILE_LIB ?= $(TILE)/views/mlsd_tile_SS.lib
TOP_TILE_FAST_LIB ?= $(TILE)/views/mlsd_tile_FF.lib
TOP_ENV = RESULTS=$(TOP) LIBERTY_FILES="$(LIBS)" TILE_LEF=$(TOP_TILE_LEF) TILE_LIBERTY=$(TOP_TILE_LIB) SDC_FILE=sdc/mlsd.func.sdc

all: $(if $(wildcard rtl/mlsd.sv),place-top)

$(CORNER_LIB_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(CORNER_LIB_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

tile-views: $(TILE_VIEWS)/mlsd_tile.lef $(foreach corner,SS TT FF,$(TILE_VIEWS)/mlsd_tile_$(corner).lib)

# the views are written from the tile's constraints without port drivers, since a driver
# on the clock port would count into every arc of the view
$(TILE_VIEWS)/views.sdc: sdc/mlsd_tile.func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TILE_VIEWS)/views.sum: $(TILE)/place.odb $(TILE_VIEWS)/views.sdc flow/top/tile_views.tcl FORCE
	$(stamp)

$(TILE_VIEWS)/mlsd_tile.lef: $(TILE_VIEWS)/views.sum
	VIEW=abstract TILE_DB=$(TILE)/place.odb VIEW_FILE=$@ $(PNR_RUN) flow/top/tile_views.tcl > $(TILE_VIEWS)/abstract.log 2>&1 || (tail -20 $(TILE_VIEWS)/abstract.log; exit 1)

$(TILE_VIEWS)/mlsd_tile_%.lib: $(TILE_VIEWS)/views.sum $(call TILE_CORNER_LIBS,SS) $(call TILE_CORNER_LIBS,TT) $(call TILE_CORNER_LIBS,FF)
	VIEW=timing CORNER=$* TILE_DB=$(TILE)/place.odb VIEW_FILE=$@ VIEW_SDC=$(TILE_VIEWS)/views.sdc \
	LIBERTY_FILES="$(call TILE_CORNER_LIBS,$*)" $(PNR_RUN) flow/top/tile_views.tcl > $(TILE_VIEWS)/timing_$*.log 2>&1 || (tail -20 $(TILE_VIEWS)/timing_$*.log; exit 1)

# synthesis, with the tile as a black box
synth-top: $(TOP)/synth.v

$(TOP)/synth.sum: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(LIBS) $(TOP_TILE_LIB) FORCE
	$(stamp)

$(TOP)/synth.v: $(TOP)/synth.sum
	SYNTH_TOP=mlsd SYNTH_RTL="$(TOP_RTL)" SYNTH_BLACKBOXES=mlsd_tile SYNTH_SDC=sdc/mlsd.func.sdc \
	SYNTH_LIBS="$(LIBS) $(TOP_TILE_LIB)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_NETLIST=$@ SYNTH_REPORT=$(TOP)/synth_report.txt \
	$(SYNTH_RUN) > $(TOP)/synth.log 2>&1 || (tail -20 $(TOP)/synth.log; exit 1)

# floorplan with tiles, taps, grid, pins and scan flops
floorplan-top: $(TOP)/floorplan.odb

$(TOP)/floorplan.sum: $(TOP)/synth.v flow/top/floorplan.tcl flow/top/macros.tcl flow/top/power.tcl flow/top/pins.tcl flow/top/bands.tcl signoff/start/mlsd.def \
                      flow/scan_swap.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB) FORCE
	$(stamp)

$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	$(TOP_ENV) NETLIST=$(TOP)/synth.v $(PNR_RUN) flow/top/floorplan.tcl > $(TOP)/floorplan.log 2>&1 || (tail -20 $(TOP)/floorplan.log; exit 1)

$(TOP)/floorplan.def: $(TOP)/floorplan.odb

# placement, scan chains and repair with ideal clocks
place-top: $(TOP)/place.odb $(TOP)/place.png

$(TOP)/place.sum: $(TOP)/floorplan.odb flow/top/place.tcl flow/top/regions.tcl flow/scan_stitch.tcl flow/spares.tcl $(TOP_FLOW) $(TOP_SDC) \
                  $(TOP_TILE_LIB) FORCE
	$(stamp)

$(TOP)/place.odb: $(TOP)/place.sum
	$(TOP_ENV) $(PNR_RUN) flow/top/place.tcl > $(TOP)/place.log 2>&1 || (tail -20 $(TOP)/place.log; exit 1)

$(TOP)/place.def: $(TOP)/place.odb

$(TOP)/place.png: $(TOP)/place.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen TILE_LEF=$(TOP_TILE_LEF) DEF=$< IMAGE=$@ IMAGE_RESOLUTION=0.25 openroad -no_init -exit flow/top/picture.tcl > $(TOP)/picture.log 2>&1

early-top: $(TOP)/place.def views-tile
	signoff run signoff/mlsd.toml --early $(TOP)/place.def

# floorplan and scan targets at both levels, which both run before the rule fails
CHECK_PLACED_TOP ?= $(TOP)/place.def
CHECK_PLACED_TILE ?= $(TILE)/place.def
check-floorplan: $(TILE)/floorplan.def $(CHECK_PLACED_TILE) $(CHECK_PLACED_TOP)
	LEVEL=tile FLOORPLAN_DEF=$(TILE)/floorplan.def PLACED_DEF=$(CHECK_PLACED_TILE) $(TILE_ENV) openroad -no_init -exit flow/check_floorplan.tcl; \
	tile=$$?; \
	LEVEL=top PLACED_DEF=$(CHECK_PLACED_TOP) $(TOP_ENV) openroad -no_init -exit flow/check_floorplan.tcl; \
	top=$$?; \
	exit $$((tile || top))

# the routed top: free m6 bands, margins and wires over the lower row
.PHONY: check-routed
# CHECK_TOP is set only after this file is read, so the release's top stands in for it here
ROUTED_DEF ?= $(or $(CHECK_TOP),$(TOP))/final.def
check-routed: $(ROUTED_DEF)
	LEVEL=routed ROUTED_DEF=$(ROUTED_DEF) $(TOP_ENV) $(PNR_RUN) flow/check_floorplan.tcl

# clock tree and routing, repaired at the slow and fast corners, and the stream with the tiles' layouts
TOP_FAST_ENV = FAST_LIBERTY_FILES="$(call TILE_CORNER_LIBS,FF)" TILE_FAST_LIBERTY=$(TOP_TILE_FAST_LIB)

cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/final.odb $(TOP)/final.png
gds-top: $(TOP)/final.gds

$(TOP)/cts.sum: $(TOP)/place.odb flow/top/cts.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) \
                $(call TILE_CORNER_LIBS,FF) FORCE
	$(stamp)

$(TOP)/cts.odb: $(TOP)/cts.sum
	$(TOP_ENV) $(TOP_FAST_ENV) $(PNR_RUN) flow/top/cts.tcl > $(TOP)/cts.log 2>&1 || (tail -20 $(TOP)/cts.log; exit 1)

$(TOP)/route.sum: $(TOP)/cts.odb flow/top/route.tcl $(TOP_FLOW) $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/route.odb: $(TOP)/route.sum
	$(TOP_ENV) $(TOP_FAST_ENV) $(PNR_RUN) flow/top/route.tcl > $(TOP)/route.log 2>&1 || (tail -20 $(TOP)/route.log; exit 1)

# repair on the routed database; one run writes all three, so that the stream and the picture
# see the new DEF
$(TOP)/eco.sum: $(TOP)/route.odb flow/top/eco.tcl flow/eco.tcl $(TOP_FLOW) $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/eco.sum
	$(TOP_ENV) $(TOP_FAST_ENV) $(PNR_RUN) flow/top/eco.tcl > $(TOP)/eco.log 2>&1 || (tail -20 $(TOP)/eco.log; exit 1)

$(TOP)/final.png: $(TOP)/final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen TILE_LEF=$(TOP_TILE_LEF) DEF=$< IMAGE=$@ IMAGE_RESOLUTION=0.4 openroad -no_init -exit flow/top/picture.tcl > $(TOP)/final_picture.log 2>&1

$(TOP)/final.gds: $(TOP)/final.def $(TILE)/final.gds flow/top/gds.tcl $(TOP_FLOW)
	$(TOP_ENV) TILE_GDS=$(TILE)/final.gds tclsh flow/top/gds.tcl > $(TOP)/gds.log 2>&1 || (tail -20 $(TOP)/gds.log; exit 1)

# hand-off views of the routed top, each timing view in a session of its own corner, from the
# constraints without port drivers
.PHONY: views-top views
TOP_VIEW_DIR = $(TOP)/views
views-top: $(TOP_VIEW_DIR)/mlsd.lef $(TOP_VIEW_DIR)/mlsd.v $(foreach corner,SS TT FF,$(TOP_VIEW_DIR)/mlsd_$(corner).lib) \
           $(foreach mode,func shift,$(TOP_VIEW_DIR)/mlsd.$(mode).sdc)

# the hand-off: the tile and the release's top, or the top as changed by ECO
views: views-tile $(if $(ECO),eco-views,views-top)

$(TOP_VIEW_DIR)/mlsd.%.sdc: sdc/mlsd.%.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TOP_VIEW_DIR)/views.sum: $(TOP)/final.odb $(TOP_VIEW_DIR)/mlsd.func.sdc flow/top/views.tcl flow/top/bands.tcl $(TOP_FLOW) FORCE
	$(stamp)

$(TOP_VIEW_DIR)/mlsd.lef $(TOP_VIEW_DIR)/mlsd.v &: $(TOP_VIEW_DIR)/views.sum
	$(TOP_ENV) VIEW=abstract VIEW_DIR=$(TOP_VIEW_DIR) $(PNR_RUN) flow/top/views.tcl > $(TOP_VIEW_DIR)/abstract.log 2>&1 || (tail -20 $(TOP_VIEW_DIR)/abstract.log; exit 1)

$(TOP_VIEW_DIR)/mlsd_%.lib: $(TOP_VIEW_DIR)/views.sum $(TILE)/views/mlsd_tile_%.lib $(call TILE_CORNER_LIBS,SS) $(call TILE_CORNER_LIBS,TT) $(call TILE_CORNER_LIBS,FF)
	$(TOP_ENV) VIEW=timing CORNER=$* VIEW_DIR=$(TOP_VIEW_DIR) VIEW_SDC=$(TOP_VIEW_DIR)/mlsd.func.sdc \
	CORNER_LIBERTY="$(call TILE_CORNER_LIBS,$*) $(TILE)/views/mlsd_tile_$*.lib" $(PNR_RUN) flow/top/views.tcl > $(TOP_VIEW_DIR)/timing_$*.log 2>&1 || (tail -20 $(TOP_VIEW_DIR)/timing_$*.log; exit 1)

