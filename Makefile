include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM = $(FLOW_HOME)/platforms/asap7
BUILD = build
LIB_DIR = $(BUILD)/lib/asap7

.DEFAULT_GOAL := all
.PHONY: all synth-tile floorplan-tile place-tile early-tile equiv-tile FORCE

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

include tools/equiv.mk

-include flow/top.mk
-include flow/views.mk

# continuous integration: each step runs, the failures are counted. The top's bench and mutants
# take half of the time on a few cores, so they run beside the other steps, which share builds and
# the change's copy and run in turn; a step whose status is missing counts as failed.
.PHONY: ci bench-top bench-tile
CI_BESIDE = bench-top
CI_STEPS = bench-tile eco-bench eco-saturation eco-resets place-tile equiv-tile early-tile place-top early-top check-floorplan
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_CORES ?= 14
CI_LOGS = $(BUILD)/ci

bench-top:
	signoff run signoff/mlsd.toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(BUILD)/signoff/mlsd.ci

bench-tile:
	signoff run signoff/mlsd_tile.toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(BUILD)/signoff/mlsd_tile.ci

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	for step in $(CI_BESIDE); do \
	  ( $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; echo $$? > $(CI_LOGS)/$$step.status ) & \
	done; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "PASS $$step"; \
	  else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	wait; \
	for step in $(CI_BESIDE); do \
	  echo "=== $$step"; cat $(CI_LOGS)/$$step.log 2>/dev/null; \
	  if test "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0; then passed=$$((passed + 1)); echo "PASS $$step"; \
	  else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# tile, clock tree to hand-off views; both corners are repaired, and each view is written
# in a session of its own corner
.PHONY: cts-tile route-tile eco-tile gds-tile views-tile
TILE_VIEW_DIR = $(TILE)/views
TILE_CORNER_ENV = $(TILE_ENV) FAST_LIBERTY="$(call TILE_CORNER_LIBS,FF)"

cts-tile: $(TILE)/cts.odb
route-tile: $(TILE)/route.odb
eco-tile: $(TILE)/final.odb $(TILE)/final.png
gds-tile: $(TILE)/final.gds
views-tile: $(TILE_VIEW_DIR)/mlsd_tile.lef $(TILE_VIEW_DIR)/mlsd_tile.v $(foreach corner,SS TT FF,$(TILE_VIEW_DIR)/mlsd_tile_$(corner).lib)

$(TILE)/cts.sum: $(TILE)/place.odb flow/tile/cts.tcl tools/cts_hook.tcl $(TILE_FLOW) $(TILE_SDC) $(call TILE_CORNER_LIBS,FF) FORCE
	$(stamp)

$(TILE)/cts.odb: $(TILE)/cts.sum
	$(TILE_CORNER_ENV) $(PNR_RUN) flow/tile/cts.tcl > $(TILE)/cts.log 2>&1 || (tail -20 $(TILE)/cts.log; exit 1)

$(TILE)/route.sum: $(TILE)/cts.odb flow/tile/route.tcl $(TILE_FLOW) $(TILE_SDC) FORCE
	$(stamp)

$(TILE)/route.odb: $(TILE)/route.sum
	$(TILE_CORNER_ENV) $(PNR_RUN) flow/tile/route.tcl > $(TILE)/route.log 2>&1 || (tail -20 $(TILE)/route.log; exit 1)

# repair on the routed database, fill, and the final files
$(TILE)/eco.sum: $(TILE)/route.odb flow/tile/eco.tcl flow/eco.tcl $(TILE_FLOW) $(TILE_SDC) FORCE
	$(stamp)

$(TILE)/final.odb: $(TILE)/eco.sum
	$(TILE_CORNER_ENV) $(PNR_RUN) flow/tile/eco.tcl > $(TILE)/eco.log 2>&1 || (tail -20 $(TILE)/eco.log; exit 1)

$(TILE)/final.def $(TILE)/final.v: $(TILE)/final.odb

$(TILE)/final.png: $(TILE)/final.def flow/tile/image.tcl $(TILE_FLOW)
	QT_QPA_PLATFORM=offscreen $(TILE_ENV) IMAGE_DEF=$< IMAGE_PNG=$@ openroad -no_init -exit flow/tile/image.tcl > $(TILE)/final_image.log 2>&1

$(TILE)/gds.sum: $(TILE)/final.def flow/tile/gds.tcl $(TILE_FLOW) FORCE
	$(stamp)

$(TILE)/final.gds: $(TILE)/gds.sum
	$(TILE_ENV) tclsh flow/tile/gds.tcl > $(TILE)/gds.log 2>&1 || (tail -20 $(TILE)/gds.log; exit 1)

# views from the routed tile; the timing views take the constraints without port drivers,
# since a driver on the clock port would count into every arc
$(TILE_VIEW_DIR)/views.sdc: sdc/mlsd_tile.func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TILE_VIEW_DIR)/views.sum: $(TILE)/final.odb $(TILE_VIEW_DIR)/views.sdc flow/tile/views.tcl $(TILE_FLOW) FORCE
	$(stamp)

$(TILE_VIEW_DIR)/mlsd_tile.lef $(TILE_VIEW_DIR)/mlsd_tile.v &: $(TILE_VIEW_DIR)/views.sum
	$(TILE_ENV) VIEW=abstract VIEW_DIR=$(TILE_VIEW_DIR) $(PNR_RUN) flow/tile/views.tcl > $(TILE_VIEW_DIR)/abstract.log 2>&1 || (tail -20 $(TILE_VIEW_DIR)/abstract.log; exit 1)

$(TILE_VIEW_DIR)/mlsd_tile_%.lib: $(TILE_VIEW_DIR)/views.sum $(call TILE_CORNER_LIBS,SS) $(call TILE_CORNER_LIBS,TT) $(call TILE_CORNER_LIBS,FF)
	$(TILE_ENV) VIEW=timing CORNER=$* VIEW_DIR=$(TILE_VIEW_DIR) VIEW_SDC=$(TILE_VIEW_DIR)/views.sdc \
	CORNER_LIBERTY="$(call TILE_CORNER_LIBS,$*)" $(PNR_RUN) flow/tile/views.tcl > $(TILE_VIEW_DIR)/timing_$*.log 2>&1 || (tail -20 $(TILE_VIEW_DIR)/timing_$*.log; exit 1)

# own gate-level checks, scan shift through every chain and four-state outputs after reset
.PHONY: scan-sim xcheck
SIM_BUILD = $(BUILD)/sim
SIM_TIMEOUT = 170
CELL_MODELS = $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v $(PLATFORM)/verilog/stdcell/empty.v)
# the routed tile under the own checks, the release's or a spared one
CHECK_TILE ?= $(TILE)
SCAN_TILE_NETLIST ?= $(CHECK_TILE)/final.v
# the routed top under the own checks, the release's or a changed one
CHECK_TOP ?= $(TOP)
SCAN_TOP_NETLIST ?= $(CHECK_TOP)/final.v
SCAN_TILE_CHAINS ?= $(CHECK_TILE)/scan_chains.txt
SCAN_TOP_CHAINS ?= $(CHECK_TOP)/scan_chains.txt
XCHECK_RTL ?= $(sort $(TILE_RTL) $(TOP_RTL))
XCHECK_NETLISTS ?= $(CHECK_TILE)/final.v $(CHECK_TOP)/final.v

# spares that a metal-only change took into use (SPARES_USED, the top's list) are functional
# cells and are left out of the counts of unused spares
SPARES_USED ?=
spare_filter = $(if $(SPARES_USED),awk 'NR == FNR { used[$$1] = 1; next } !($$2 in used)' $(SPARES_USED) -,cat)
spare_used_note = $(if $(SPARES_USED),; $$(grep -c . $(SPARES_USED)) spares taken into use count as functional cells: $$(awk '{ printf "%s%s", sep, $$1; sep = ", " }' $(SPARES_USED)))

# the kit's models name the RVT cells only, so run-time copies under the LVT names serve the rest
$(SIM_BUILD)/cells.f: $(CELL_MODELS)
	@mkdir -p $(SIM_BUILD)/cells
	@rm -f $@
	@for model in $^; do \
	  name=$$(basename $$model .v); \
	  cp $$model $(SIM_BUILD)/cells/$$name.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(SIM_BUILD)/cells/$${name}_lvt.v; \
	  echo $(SIM_BUILD)/cells/$$name.v $(SIM_BUILD)/cells/$${name}_lvt.v >> $@; \
	done

# one simulation run into $(SIM_BUILD)/NAME.log, after a check of its inputs
define sim_check
missing=0; \
for file in $(2); do \
  if [ ! -f $$file ]; then echo "FAIL missing $$file"; missing=1; fi; \
done > $(SIM_BUILD)/$(1).log; \
if [ $$missing -eq 0 ]; then \
  echo "simulating $(1)"; \
  timeout $(SIM_TIMEOUT) $(SIM_RUN) $(SIM_OPTIONS) $(3) >> $(SIM_BUILD)/$(1).log 2>&1; \
  echo "exit $$?" >> $(SIM_BUILD)/$(1).log; \
fi
endef

# a run that stops without its totals, or with an error or timeout, counts as one more failure
define sim_summary
passed=0; failed=0; \
for run in $(1); do \
  log=$(SIM_BUILD)/$$run.log; \
  grep -E '^(PASS|FAIL) ' $$log | sed "s/^\([A-Z]*\) /\1 $$run, /"; \
  passed=$$((passed + $$(grep -c '^PASS ' $$log))); \
  failed=$$((failed + $$(grep -c '^FAIL ' $$log))); \
  if ! grep -q '^FAIL missing' $$log && \
     ! (grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $$log && tail -1 $$log | grep -qx 'exit 0'); then \
    echo "FAIL $$run, the simulation did not finish, see $$log"; \
    tail -5 $$log; \
    failed=$$((failed + 1)); \
  fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

# chain lengths by scan output, where top chain 2t + k is chain k of tile t
scan-sim: $(SIM_BUILD)/cells.f
	@awk '/^chain/ { match($$3, /[0-9]+/); print substr($$3, RSTART, RLENGTH), $$4 }' \
	  $(SCAN_TILE_CHAINS) > $(SIM_BUILD)/scan_tile_lengths.txt 2>/dev/null || true
	@awk 'FNR == NR && /^chain/ { match($$3, /[0-9]+/); for (t = 0; t < 16; t++) print 2 * t + substr($$3, RSTART, RLENGTH), $$4; next } \
	  /^chain/ { match($$3, /[0-9]+/); print substr($$3, RSTART, RLENGTH), $$4 }' \
	  $(SCAN_TILE_CHAINS) $(SCAN_TOP_CHAINS) > $(SIM_BUILD)/scan_chip_lengths.txt 2>/dev/null || true
	@$(call sim_check,scan_tile,$(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS),\
	  -f $(SIM_BUILD)/cells.f $(SCAN_TILE_NETLIST) tb/scan/scan_shift.sv tb/scan/scan_tile_tb.sv \
	  $(SIM_TOP) scan_tile_tb +scan_lengths=$(SIM_BUILD)/scan_tile_lengths.txt)
	@$(call sim_check,scan_chip,$(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_TILE_CHAINS) $(SCAN_TOP_CHAINS),\
	  -f $(SIM_BUILD)/cells.f $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) tb/scan/scan_shift.sv tb/scan/scan_chip_tb.sv \
	  $(SIM_TOP) scan_chip_tb +scan_lengths=$(SIM_BUILD)/scan_chip_lengths.txt)
	@echo "note  $$(cat $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) 2>/dev/null | grep -E '^ *SDF[A-Za-z0-9_]+ +spare_g[0-9]+_flop_[0-9]+ ' | $(spare_filter) | grep -c .) spare flops in the netlists stand outside the chains with their inputs tied, and are not shifted$(spare_used_note)"
	@$(call sim_summary,scan_tile scan_chip)

# the top's RTL and its routed netlist, from X, through both resets, idle time and traffic
xcheck: $(SIM_BUILD)/cells.f
	@$(call sim_check,xcheck_rtl,$(XCHECK_RTL),\
	  -f $(SIM_BUILD)/cells.f $(XCHECK_RTL) tb/xcheck/xcheck_tb.sv $(SIM_TOP) xcheck_tb)
	@$(call sim_check,xcheck_netlist,$(XCHECK_NETLISTS),\
	  -f $(SIM_BUILD)/cells.f $(XCHECK_NETLISTS) tb/xcheck/xcheck_tb.sv $(SIM_TOP) xcheck_tb)
	@echo "note  $$(cat $(XCHECK_NETLISTS) 2>/dev/null | grep -E '^ *[A-Za-z0-9_]+ +spare_g[0-9]+_[a-z0-9_]+ ' | $(spare_filter) | grep -c .) spare cells in the netlists, tied and with no output read, reach no output that the check samples$(spare_used_note)"
	@$(call sim_summary,xcheck_rtl xcheck_netlist)

# flat timing of the top with every tile's routed netlist and parasitics, and the figures of both
# levels; each mode and corner, and each level, is a session of its own. The platform's extraction
# rules hold one process corner, so the flows' own SPEF serves both corners.
.PHONY: flat-timing level-figures
FLAT = $(BUILD)/mlsd_flat
FLAT_RUNS = func_SS func_FF shift_SS shift_FF
FLAT_SDC_DIR = sdc
FLAT_ENV = RESULTS=$(FLAT) REPORT=$(FLAT)/report.txt TOP_NETLIST=$(CHECK_TOP)/final.v TILE_NETLIST=$(CHECK_TILE)/final.v \
           TOP_SPEF=$(CHECK_TOP)/final.spef TILE_SPEF=$(CHECK_TILE)/final.spef
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

# a session that stops without its line counts as a failure
define flat_session
$(FLAT_ENV) MODE=$(call flat_mode,$(1)) CORNER=$(call flat_corner,$(1)) SDC_FILE=$(FLAT_SDC_DIR)/mlsd.$(call flat_mode,$(1)).sdc \
LIBERTY_FILES="$(call TILE_CORNER_LIBS,$(call flat_corner,$(1)))" $(PNR_RUN) flow/flat_timing.tcl > $(FLAT)/$(1).log 2>&1 \
|| echo "$(call flat_mode,$(1)) $(call flat_corner,$(1)) not timed, see $(FLAT)/$(1).log  fail" >> $(FLAT)/report.txt
endef

# closes a report with its count; every expected line must be there and pass
define close_report
passed=$$(grep -c ' pass$$' $(1)); \
failed=$$(grep -c ' fail$$' $(1)); \
echo "$$passed passed, $$failed failed" >> $(1); \
cat $(1); \
test $$failed -eq 0 -a $$passed -ge $(2)
endef

flat-timing: $(call TILE_CORNER_LIBS,SS) $(call TILE_CORNER_LIBS,FF)
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/report.txt
	@$(foreach run,$(FLAT_RUNS),$(call flat_session,$(run));)
	@$(call close_report,$(FLAT)/report.txt,$(words $(FLAT_RUNS)))

# the top's sign-off run, its configuration and its DEF as that run names it
FIGURES_SIGNOFF ?= $(BUILD)/signoff
FIGURES_TOP_NAME ?= mlsd
FIGURES_TOP_CONFIG ?= signoff/mlsd.toml
FIGURES_TOP_DEF_NAME ?= $(CHECK_TOP)/final.def
FIGURES_TILE_NAME ?= mlsd_tile
FIGURES_TILE_DEF_NAME ?= $(CHECK_TILE)/final.def
FIGURES_ENV = REPORT=$(FLAT)/figures.txt SDC_FILE=sdc/mlsd.func.sdc SIGNOFF_DIR=$(FIGURES_SIGNOFF) \
              TILE_DEF=$(CHECK_TILE)/final.def TOP_DEF=$(CHECK_TOP)/final.def TOP_DEF_NAME=$(FIGURES_TOP_DEF_NAME) \
              TOP_NAME=$(FIGURES_TOP_NAME) TOP_CONFIG=$(FIGURES_TOP_CONFIG) \
              TILE_NAME=$(FIGURES_TILE_NAME) TILE_DEF_NAME=$(FIGURES_TILE_DEF_NAME)

level-figures: $(call TILE_CORNER_LIBS,SS)
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/figures.txt
	@$(FIGURES_ENV) LEVEL=tile DATABASE=$(CHECK_TILE)/final.odb SPEF_FILE=$(CHECK_TILE)/final.spef SDC_FILE=sdc/mlsd_tile.func.sdc \
	  LIBERTY_FILES="$(call TILE_CORNER_LIBS,SS)" $(PNR_RUN) flow/level_figures.tcl > $(FLAT)/figures_tile.log 2>&1 \
	  || echo "tile  figures not read, see $(FLAT)/figures_tile.log  fail" >> $(FLAT)/figures.txt
	@$(FIGURES_ENV) LEVEL=top DATABASE=$(CHECK_TOP)/final.odb SPEF_FILE=$(CHECK_TOP)/final.spef \
	  LIBERTY_FILES="$(call TILE_CORNER_LIBS,SS) $(CHECK_TILE)/views/mlsd_tile_SS.lib" $(PNR_RUN) flow/level_figures.tcl > $(FLAT)/figures_top.log 2>&1 \
	  || echo "top   figures not read, see $(FLAT)/figures_top.log  fail" >> $(FLAT)/figures.txt
	@$(call close_report,$(FLAT)/figures.txt,7)

# layout pictures kept in the documents, copied from the build
.PHONY: pictures
pictures: $(TILE)/place.png $(TOP)/place.png $(ECO_TOP)/final.png
	$(MAKE) --no-print-directory $(ECO_TILE)/final.png
	@mkdir -p doc/images
	cp $(TILE)/place.png doc/images/mlsd_tile_place.png
	cp $(ECO_TILE)/final.png doc/images/mlsd_tile_final.png
	cp $(TOP)/place.png doc/images/mlsd_place.png
	cp $(ECO_TOP)/final.png doc/images/mlsd_final.png

# the whole sign-off from a clean build: the tile, the top as changed by the ECO, the changed top's
# drop with the supply fed at flip-chip bumps, and the project's own checks on the changed top;
# every part runs, and any failure fails the target. The release's top stays buildable (gds-top)
# and is signed off by itself with signoff/mlsd.toml.
.PHONY: signoff release
SIGNOFF_CORES ?= 12
SIGNOFF_OPTIONS ?=
OWN_CHECKS = check-floorplan check-routed check-views check-views-fault scan-sim xcheck flat-timing level-figures equiv-eco eco-saturation \
             $(if $(filter reset_hold revision,$(ECO)),eco-resets equiv-spare-tile)
ECO_CHECKS = CHECK_TOP=$(ECO_TOP) CHECK_PLACED_TOP=$(ECO_TOP)/final.def CHECK_TILE=$(ECO_TILE) \
             $(if $(filter $(TILE),$(ECO_TILE)),,CHECK_PLACED_TILE=$(ECO_TILE)/final.def FIGURES_TILE_NAME=mlsd_tile_spares FIGURES_TILE_DEF_NAME=build/mlsd_tile/final.def) \
             XCHECK_RTL="$(sort $(addprefix $(ECO_COPY)/,$(TILE_RTL) $(TOP_RTL)))" \
             FIGURES_SIGNOFF=$(ECO_BUILD)/signoff FIGURES_TOP_NAME=mlsd_$(ECO) \
             FIGURES_TOP_CONFIG=$(ECO_COPY)/signoff/mlsd_$(ECO).toml FIGURES_TOP_DEF_NAME=build/mlsd/final.def \
             $(if $(ECO_SPARES_USED_$(ECO)),SPARES_USED=$(ECO_SPARES_USED_$(ECO)))
signoff: eco-tile-all eco-synth eco-change eco-gds eco-views
	@status=0; \
	$(MAKE) --no-print-directory eco-copy > /dev/null || status=1; \
	( $(ECO_TILE_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) ) || status=1; \
	( $(ECO_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) ) || status=1; \
	echo "=== bumps at 124.416 um"; \
	( cd $(ECO_COPY) && signoff run signoff/mlsd_$(ECO)_bumps124.toml --only power,ir -j $(SIGNOFF_CORES) \
	  --out build/signoff/mlsd_$(ECO)_bumps124 ) || status=1; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECKS) || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

# the same with the release bars, which compare the figures with runs/signoff.csv; that record
# is written beforehand by a run of its own, make signoff SIGNOFF_OPTIONS=--record
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_OPTIONS=--release

# later changes, each an ECO on the routed top of the release before it: eco/NAME.patch holds the
# RTL, document, testbench and configuration changes, made with git diff from the patched copy of
# the change before, and eco/NAME.tcl the gate-level change on that change's routed database. The
# patches are applied in turn to a copy of the committed files beside the checkout, where the
# sign-off command finds the same locked limits as here; the copy's build folder lies in this build,
# and takes the libraries, the start and the tile of this build through links. The tile is signed
# off again in the copy, since the top's bench tests it where it stands and its run must be of the
# patched RTL. reset_hold also puts spare cells into both levels, the tile's by a stage of its own
# on the release's routed tile.
ECO ?= revision
ECO_PATCHES_counter_clear = counter_clear
ECO_PATCHES_reset_hold = counter_clear reset_hold
ECO_PATCHES_revision = counter_clear reset_hold revision
ECO_PATCHES = $(ECO_PATCHES_$(ECO))
ECO_START_counter_clear = mlsd
ECO_START_reset_hold = eco/counter_clear/mlsd
ECO_START_revision = eco/reset_hold/mlsd
ECO_START = $(BUILD)/$(ECO_START_$(ECO))
ECO_BEFORE_reset_hold = counter_clear
ECO_BEFORE_revision = reset_hold
ECO_BEFORE = $(ECO_BEFORE_$(ECO))
SPARE_TILE ?= $(BUILD)/eco/reset_hold/mlsd_tile
ECO_TILE_counter_clear = $(TILE)
ECO_TILE_reset_hold = $(SPARE_TILE)
ECO_TILE_revision = $(SPARE_TILE)
ECO_TILE = $(ECO_TILE_$(ECO))
ECO_COPY = $(abspath $(CURDIR)/..)/$(notdir $(CURDIR))-$(ECO)
ECO_BUILD = $(BUILD)/eco/$(ECO)
ECO_TOP = $(ECO_BUILD)/mlsd
ECO_RTL = $(addprefix $(ECO_COPY)/,$(TOP_RTL))
ECO_SIGNOFF = cd $(ECO_COPY) && signoff run signoff/mlsd_$(ECO).toml
ECO_TILE_SIGNOFF = cd $(ECO_COPY) && signoff run signoff/$(if $(filter $(TILE),$(ECO_TILE)),mlsd_tile,mlsd_tile_spares).toml
ECO_TOP_ENV = $(TOP_ENV) RESULTS=$(ECO_TOP) TILE_LEF=$(ECO_TILE)/views/mlsd_tile.lef TILE_LIBERTY=$(ECO_TILE)/views/mlsd_tile_SS.lib

.PHONY: eco-copy eco-synth eco-change eco-gds eco-views eco-bench
eco-copy:
	@for name in $(ECO_PATCHES); do test -f "eco/$$name.patch" || { echo "eco-copy: no eco/$$name.patch"; exit 1; }; done
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY) $(ECO_TOP) $(ECO_BUILD)/signoff
	git archive HEAD | tar -x -C $(ECO_COPY)
	for name in $(ECO_PATCHES); do patch -d $(ECO_COPY) -p1 < eco/$$name.patch || exit 1; done
	ln -sfn $(abspath $(ECO_BUILD)) $(ECO_COPY)/build
	$(if $(filter $(ECO_BUILD)/mlsd_tile,$(ECO_TILE)),mkdir -p $(ECO_TILE),ln -sfn $(shell realpath -m --relative-to=$(ECO_BUILD) $(ECO_TILE)) $(ECO_BUILD)/mlsd_tile)
	ln -sfn ../../mlsd_tile $(ECO_BUILD)/tile_release
	ln -sfn ../../lib $(ECO_BUILD)/lib
	ln -sfn $(shell realpath -m --relative-to=$(ECO_BUILD) $(ECO_START)) $(ECO_BUILD)/release

# spare cells in the routed tile of the release, in fill; the tile's pins, abstract and function stay
.PHONY: spare-tile spare-tile-views
SPARE_TILE_VIEWS = $(SPARE_TILE)/views
spare-tile: $(SPARE_TILE)/final.odb $(SPARE_TILE)/final.gds $(SPARE_TILE)/final.png
spare-tile-views: $(SPARE_TILE_VIEWS)/mlsd_tile.lef $(SPARE_TILE_VIEWS)/mlsd_tile.v $(foreach corner,SS TT FF,$(SPARE_TILE_VIEWS)/mlsd_tile_$(corner).lib)

$(SPARE_TILE)/spares.sum: $(TILE)/final.odb $(TILE)/synth.v $(TILE)/scan_chains.txt eco/tile_spares.tcl flow/spares.tcl flow/eco.tcl \
                          $(TILE_FLOW) $(TILE_SDC) FORCE
	$(stamp)

$(SPARE_TILE)/final.odb $(SPARE_TILE)/final.def $(SPARE_TILE)/final.v $(SPARE_TILE)/final.spef &: $(SPARE_TILE)/spares.sum
	$(TILE_CORNER_ENV) RESULTS=$(SPARE_TILE) START_DB=$(TILE)/final.odb \
	$(PNR_RUN) eco/tile_spares.tcl > $(SPARE_TILE)/spares.log 2>&1 || (tail -20 $(SPARE_TILE)/spares.log; exit 1)
	cp $(TILE)/synth.v $(TILE)/scan_chains.txt $(SPARE_TILE)/

$(SPARE_TILE)/final.gds: $(SPARE_TILE)/final.def flow/tile/gds.tcl $(TILE_FLOW)
	$(TILE_ENV) RESULTS=$(SPARE_TILE) tclsh flow/tile/gds.tcl > $(SPARE_TILE)/gds.log 2>&1 || (tail -20 $(SPARE_TILE)/gds.log; exit 1)

$(SPARE_TILE)/final.png: $(SPARE_TILE)/final.def flow/tile/image.tcl $(TILE_FLOW)
	QT_QPA_PLATFORM=offscreen $(TILE_ENV) IMAGE_DEF=$< IMAGE_PNG=$@ openroad -no_init -exit flow/tile/image.tcl > $(SPARE_TILE)/final_image.log 2>&1

$(SPARE_TILE_VIEWS)/views.sdc: sdc/mlsd_tile.func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(SPARE_TILE_VIEWS)/views.sum: $(SPARE_TILE)/final.odb $(SPARE_TILE_VIEWS)/views.sdc flow/tile/views.tcl $(TILE_FLOW) FORCE
	$(stamp)

# the abstract must come back as the release's, since the top is placed and routed on that one;
# only the obstructions of the threshold implant layers follow the spares, which are no routing layers
abstract_routing = awk '/^ *LAYER / { implant = ($$2 ~ /VT[NP]$$/) } !(implant && /^ *RECT/)' $(1)
$(SPARE_TILE_VIEWS)/mlsd_tile.lef $(SPARE_TILE_VIEWS)/mlsd_tile.v &: $(SPARE_TILE_VIEWS)/views.sum $(TILE_VIEW_DIR)/mlsd_tile.lef
	$(TILE_ENV) RESULTS=$(SPARE_TILE) VIEW=abstract VIEW_DIR=$(SPARE_TILE_VIEWS) $(PNR_RUN) flow/tile/views.tcl > $(SPARE_TILE_VIEWS)/abstract.log 2>&1 || (tail -20 $(SPARE_TILE_VIEWS)/abstract.log; exit 1)
	@$(MAKE) --no-print-directory spare-abstract-check SPARE_ABSTRACT=$(SPARE_TILE_VIEWS)/mlsd_tile.lef || { rm -f $(SPARE_TILE_VIEWS)/mlsd_tile.lef; exit 1; }

# pins and routing obstructions of an abstract against the release's
.PHONY: spare-abstract-check
SPARE_ABSTRACT ?= $(SPARE_TILE_VIEWS)/mlsd_tile.lef
spare-abstract-check:
	@$(call abstract_routing,$(TILE_VIEW_DIR)/mlsd_tile.lef) > $(SPARE_TILE_VIEWS)/release_routing.lef
	@$(call abstract_routing,$(SPARE_ABSTRACT)) > $(SPARE_TILE_VIEWS)/spared_routing.lef
	@if cmp -s $(SPARE_TILE_VIEWS)/release_routing.lef $(SPARE_TILE_VIEWS)/spared_routing.lef; then \
	  echo "pass  $(SPARE_ABSTRACT): pins and routing obstructions as the release's, $$(grep -c . $(SPARE_TILE_VIEWS)/spared_routing.lef) lines"; \
	else \
	  echo "FAIL  $(SPARE_ABSTRACT): pins or routing obstructions differ from the release's"; \
	  diff $(SPARE_TILE_VIEWS)/release_routing.lef $(SPARE_TILE_VIEWS)/spared_routing.lef | head -5; exit 1; \
	fi

$(SPARE_TILE_VIEWS)/mlsd_tile_%.lib: $(SPARE_TILE_VIEWS)/views.sum $(call TILE_CORNER_LIBS,SS) $(call TILE_CORNER_LIBS,TT) $(call TILE_CORNER_LIBS,FF)
	$(TILE_ENV) RESULTS=$(SPARE_TILE) VIEW=timing CORNER=$* VIEW_DIR=$(SPARE_TILE_VIEWS) VIEW_SDC=$(SPARE_TILE_VIEWS)/views.sdc \
	CORNER_LIBERTY="$(call TILE_CORNER_LIBS,$*)" $(PNR_RUN) flow/tile/views.tcl > $(SPARE_TILE_VIEWS)/timing_$*.log 2>&1 || (tail -20 $(SPARE_TILE_VIEWS)/timing_$*.log; exit 1)

# the hand-off is the top as changed by the latest ECO, with the tile it was changed on
views: $(if $(filter $(TILE),$(ECO_TILE)),views-tile,spare-tile-views) eco-views

# the tile that a change is built on, and its views
.PHONY: eco-tile-all
eco-tile-all: $(if $(filter $(TILE),$(ECO_TILE)),gds-tile views-tile,gds-tile views-tile spare-tile spare-tile-views)

# the changed RTL synthesized as the release's was, for the equivalence of the changed top
eco-synth: $(ECO_TOP)/synth.v

$(ECO_TOP)/synth.sum: $(addprefix eco/,$(addsuffix .patch,$(ECO_PATCHES))) $(SYNTH_SCRIPT) tools/tools.mk $(LIBS) $(ECO_TILE)/views/mlsd_tile_SS.lib FORCE
	$(stamp)

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.sum
	$(MAKE) --no-print-directory eco-copy
	SYNTH_TOP=mlsd SYNTH_RTL="$(ECO_RTL)" SYNTH_BLACKBOXES=mlsd_tile SYNTH_SDC=sdc/mlsd.func.sdc \
	SYNTH_LIBS="$(LIBS) $(ECO_TILE)/views/mlsd_tile_SS.lib" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_NETLIST=$@ SYNTH_REPORT=$(ECO_TOP)/synth_report.txt \
	$(SYNTH_RUN) > $(ECO_TOP)/synth.log 2>&1 || (tail -20 $(ECO_TOP)/synth.log; exit 1)

# the gate-level change on the routed top it starts from, with the new flops in its scan chains
eco-change: $(ECO_TOP)/final.odb

# a change that starts from the routed top of an earlier change has that top made first, by a make
# of the earlier change, whose stages are redone only where their inputs' content changed
ifneq ($(ECO_BEFORE),)
$(ECO_START)/final.odb $(ECO_START)/final.def $(ECO_START)/scan_chains.txt &: FORCE
	$(MAKE) --no-print-directory ECO=$(ECO_BEFORE) eco-change
endif

ECO_INPUTS_reset_hold = flow/spares.tcl $(foreach view,mlsd_tile.lef mlsd_tile_SS.lib mlsd_tile_FF.lib,$(SPARE_TILE_VIEWS)/$(view))
ECO_INPUTS_revision = $(foreach view,mlsd_tile.lef mlsd_tile_SS.lib mlsd_tile_FF.lib,$(SPARE_TILE_VIEWS)/$(view))
# a metal-only change writes the spares that it takes into use, which then count as functional cells
ECO_SPARES_USED_revision = $(ECO_TOP)/spares_used.txt
$(ECO_TOP)/eco.sum: $(ECO_START)/final.odb $(ECO_START)/scan_chains.txt eco/$(ECO).tcl flow/eco.tcl flow/top/bands.tcl \
                    $(TOP_FLOW) $(TOP_SDC) $(ECO_INPUTS_$(ECO)) FORCE
	$(stamp)

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef $(ECO_TOP)/scan_chains.txt $(ECO_SPARES_USED_$(ECO)) &: $(ECO_TOP)/eco.sum
	@mkdir -p $(ECO_TOP)
	$(ECO_TOP_ENV) $(TOP_FAST_ENV) TILE_FAST_LIBERTY=$(ECO_TILE)/views/mlsd_tile_FF.lib START_DB=$(ECO_START)/final.odb \
	SCAN_CHAINS_IN=$(ECO_START)/scan_chains.txt $(PNR_RUN) eco/$(ECO).tcl > $(ECO_TOP)/eco.log 2>&1 || (tail -20 $(ECO_TOP)/eco.log; exit 1)

eco-gds: $(ECO_TOP)/final.gds $(ECO_TOP)/final.png

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_TILE)/final.gds flow/top/gds.tcl $(TOP_FLOW)
	$(ECO_TOP_ENV) TILE_GDS=$(ECO_TILE)/final.gds tclsh flow/top/gds.tcl > $(ECO_TOP)/gds.log 2>&1 || (tail -20 $(ECO_TOP)/gds.log; exit 1)

$(ECO_TOP)/final.png: $(ECO_TOP)/final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen TILE_LEF=$(ECO_TILE)/views/mlsd_tile.lef DEF=$< IMAGE=$@ IMAGE_RESOLUTION=0.4 openroad -no_init -exit flow/top/picture.tcl > $(ECO_TOP)/final_picture.log 2>&1

# hand-off views of the changed top, as the release's are written
ECO_VIEW_DIR = $(ECO_TOP)/views
eco-views: $(ECO_VIEW_DIR)/mlsd.lef $(ECO_VIEW_DIR)/mlsd.v $(foreach corner,SS TT FF,$(ECO_VIEW_DIR)/mlsd_$(corner).lib) \
           $(foreach mode,func shift,$(ECO_VIEW_DIR)/mlsd.$(mode).sdc)

$(ECO_VIEW_DIR)/mlsd.%.sdc: sdc/mlsd.%.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(ECO_VIEW_DIR)/views.sum: $(ECO_TOP)/final.odb $(ECO_VIEW_DIR)/mlsd.func.sdc flow/top/views.tcl flow/top/bands.tcl $(TOP_FLOW) FORCE
	$(stamp)

$(ECO_VIEW_DIR)/mlsd.lef $(ECO_VIEW_DIR)/mlsd.v &: $(ECO_VIEW_DIR)/views.sum
	$(ECO_TOP_ENV) VIEW=abstract VIEW_DIR=$(ECO_VIEW_DIR) $(PNR_RUN) flow/top/views.tcl > $(ECO_VIEW_DIR)/abstract.log 2>&1 || (tail -20 $(ECO_VIEW_DIR)/abstract.log; exit 1)

$(ECO_VIEW_DIR)/mlsd_%.lib: $(ECO_VIEW_DIR)/views.sum $(ECO_TILE)/views/mlsd_tile_%.lib $(call TILE_CORNER_LIBS,SS) $(call TILE_CORNER_LIBS,TT) $(call TILE_CORNER_LIBS,FF)
	$(ECO_TOP_ENV) VIEW=timing CORNER=$* VIEW_DIR=$(ECO_VIEW_DIR) VIEW_SDC=$(ECO_VIEW_DIR)/mlsd.func.sdc \
	CORNER_LIBERTY="$(call TILE_CORNER_LIBS,$*) $(ECO_TILE)/views/mlsd_tile_$*.lib" $(PNR_RUN) flow/top/views.tcl > $(ECO_VIEW_DIR)/timing_$*.log 2>&1 || (tail -20 $(ECO_VIEW_DIR)/timing_$*.log; exit 1)

# the patched copy's lock, design and bench checks, for continuous integration
eco-bench: eco-copy
	$(ECO_SIGNOFF) --only lock,design,bench -j $(CI_CORES) --out build/signoff/mlsd_$(ECO).ci

# the reset-pulse run of the bench, outside the sign-off bench's runs; its last line must be BENCH
# PASS. bench-resets runs in the folder it is called in, so that a fault planted in a copy is run there.
.PHONY: bench-resets eco-resets
bench-resets:
	@mkdir -p $(SIM_BUILD)
	@test -f tb/mlsd_tb.sv || { echo "FAIL bench-resets: no bench"; exit 1; }
	@timeout $(SIM_TIMEOUT) $(SIM_RUN) $(SIM_OPTIONS) -f tb/files.f $(SIM_TOP) mlsd_tb +test=reset_pulses +period_ns=1.25 \
	  > $(SIM_BUILD)/reset_pulses.log 2>&1; \
	  status=$$?; grep -E '^FAIL ' $(SIM_BUILD)/reset_pulses.log | head -20; tail -2 $(SIM_BUILD)/reset_pulses.log; \
	  test $$status -eq 0 && test "$$(tail -1 $(SIM_BUILD)/reset_pulses.log)" = "BENCH PASS"

eco-resets: eco-copy
	$(MAKE) -C $(ECO_COPY) --no-print-directory bench-resets

# the patch's run of a clear of saturated counters, under a wrapper that deposits the limit into the
# counters, which the sign-off bench may not do; its last line must be BENCH PASS
.PHONY: eco-saturation
eco-saturation:
	@test -f $(ECO_COPY)/tb/saturation/saturation_tb.sv || { echo "FAIL eco-saturation: no saturation bench in $(ECO_COPY)"; exit 1; }
	@mkdir -p $(SIM_BUILD)
	cd $(ECO_COPY) && timeout $(SIM_TIMEOUT) $(SIM_RUN) -f tb/files.f tb/saturation/saturation_tb.sv $(addprefix -f $(CURDIR)/,$(filter %.f,$(SIM_OPTIONS))) \
	  $(SIM_TOP) saturation_tb +test=saturation +period_ns=1.25 > $(abspath $(SIM_BUILD))/eco_saturation.log 2>&1; \
	  status=$$?; tail -2 $(abspath $(SIM_BUILD))/eco_saturation.log; \
	  test $$status -eq 0 && test "$$(tail -1 $(abspath $(SIM_BUILD))/eco_saturation.log)" = "BENCH PASS"
