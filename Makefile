include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM = $(FLOW_HOME)/platforms/asap7
BUILD = build
LIB_DIR = $(BUILD)/lib/asap7

.DEFAULT_GOAL := all
.PHONY: all synth-tile floorplan-tile place-tile early-tile FORCE

# run-time copies of the slow corner, LVT and RVT
LIB_SOURCES = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_*)))
LIBS = $(patsubst %.gz,%,$(addprefix $(LIB_DIR)/,$(notdir $(LIB_SOURCES))))
LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef
DONT_USE = *_SL DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*

$(LIB_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# a stage's stamp holds the checksums of its inputs and changes only with their content
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# tile
TILE = $(BUILD)/mlsd_tile
TILE_RTL = rtl/mlsd_tile.sv rtl/mlsd_engine.sv rtl/mlsd_sample_store.sv rtl/mlsd_branch_metrics.sv \
           rtl/mlsd_acs.sv rtl/mlsd_survivors.sv rtl/mlsd_readout.sv rtl/mlsd_clock_gate.sv
TILE_SDC = sdc/mlsd_tile.func.sdc sdc/mlsd_tile.shift.sdc
TILE_FLOW = flow/tile/settings.tcl
TILE_ENV = RESULTS=$(TILE) LIB_DIR=$(LIB_DIR) DONT_USE="$(DONT_USE)"

all: $(if $(wildcard rtl/mlsd_tile.sv),place-tile)

synth-tile: $(TILE)/synth.v
floorplan-tile: $(TILE)/floorplan.odb
place-tile: $(TILE)/place.odb $(TILE)/place.png

$(TILE)/synth.sum: $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(LIBS) FORCE
	$(stamp)

$(TILE)/synth.v: $(TILE)/synth.sum
	SYNTH_TOP=mlsd_tile SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=sdc/mlsd_tile.func.sdc \
	SYNTH_LIBS="$(LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_NETLIST=$@ SYNTH_REPORT=$(TILE)/synth_report.txt \
	$(SYNTH_RUN) > $(TILE)/synth.log 2>&1 || (tail -20 $(TILE)/synth.log; exit 1)

$(TILE)/floorplan.sum: $(TILE)/synth.v flow/tile/floorplan.tcl flow/tile/pdn.tcl flow/tile/pins.tcl \
                       flow/scan_swap.tcl $(TILE_FLOW) $(TILE_SDC) FORCE
	$(stamp)

$(TILE)/floorplan.odb: $(TILE)/floorplan.sum
	$(TILE_ENV) $(PNR_RUN) flow/tile/floorplan.tcl > $(TILE)/floorplan.log 2>&1 || (tail -20 $(TILE)/floorplan.log; exit 1)

$(TILE)/place.sum: $(TILE)/floorplan.odb flow/tile/place.tcl flow/scan_stitch.tcl $(TILE_FLOW) $(TILE_SDC) FORCE
	$(stamp)

$(TILE)/place.odb: $(TILE)/place.sum
	$(TILE_ENV) $(PNR_RUN) flow/tile/place.tcl > $(TILE)/place.log 2>&1 || (tail -20 $(TILE)/place.log; exit 1)

$(TILE)/place.def: $(TILE)/place.odb

$(TILE)/place.png: $(TILE)/place.def flow/tile/image.tcl $(TILE_FLOW)
	QT_QPA_PLATFORM=offscreen $(TILE_ENV) IMAGE_DEF=$< IMAGE_PNG=$@ openroad -no_init -exit flow/tile/image.tcl > $(TILE)/image.log 2>&1

early-tile: $(TILE)/place.def
	signoff run signoff/mlsd_tile.toml --early $(TILE)/place.def

-include flow/top.mk
