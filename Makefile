include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM = $(FLOW_HOME)/platforms/asap7
BUILD = build
# a change after the release, eco/NAME.patch and eco/NAME.tcl; none by default
ECO ?=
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

$(TILE)/place.sum: $(TILE)/floorplan.odb flow/tile/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(TILE_FLOW) $(TILE_SDC) FORCE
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
-include flow/power.mk

# continuous integration: each step runs, the failures are counted. The top's bench and mutants
# take half of the time on a few cores, so they run beside the other steps, which share builds and
# the change's copy and run in turn; a step whose status is missing counts as failed.
.PHONY: ci bench-top bench-tile
CI_BESIDE = bench-top
CI_STEPS = bench-tile saturation bench-resets gating reset-race crossing readout place-tile equiv-tile early-tile place-top early-top check-floorplan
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
pictures: $(TILE)/place.png $(TILE)/final.png $(TOP)/place.png $(TOP)/final.png
	@mkdir -p doc/images
	cp $(TILE)/place.png doc/images/mlsd_tile_place.png
	cp $(TILE)/final.png doc/images/mlsd_tile_final.png
	cp $(TOP)/place.png doc/images/mlsd_place.png
	cp $(TOP)/final.png doc/images/mlsd_final.png

# the saturated-counter run, under a wrapper that deposits the limit into the counters, which the
# sign-off bench may not do; its last line must be BENCH PASS
.PHONY: saturation
saturation:
	@mkdir -p $(SIM_BUILD)
	@test -f tb/saturation/saturation_tb.sv || { echo "FAIL saturation: no saturation bench"; exit 1; }
	@timeout $(SIM_TIMEOUT) $(SIM_RUN) -f tb/files.f tb/saturation/saturation_tb.sv $(SIM_OPTIONS) \
	  $(SIM_TOP) saturation_tb +test=saturation +period_ns=1.25 > $(SIM_BUILD)/saturation.log 2>&1; \
	  status=$$?; tail -2 $(SIM_BUILD)/saturation.log; \
	  test $$status -eq 0 && test "$$(tail -1 $(SIM_BUILD)/saturation.log)" = "BENCH PASS"

# the tile's clock gates, each gated clock's rising edges against the strobes, windows and resets at
# the tile pins; its last line must be BENCH PASS. It runs in the folder it is called in, so that a
# fault planted in a copy is run there.
.PHONY: gating
GATING_FILES = $(TILE_RTL) $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/gating/gating_tb.sv
gating:
	@mkdir -p $(SIM_BUILD)
	@test -f tb/gating/gating_tb.sv || { echo "FAIL gating: no gating bench"; exit 1; }
	@timeout $(SIM_TIMEOUT) $(SIM_RUN) $(SIM_OPTIONS) $(GATING_FILES) $(SIM_TOP) gating_tb > $(SIM_BUILD)/gating.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(SIM_BUILD)/gating.log; tail -2 $(SIM_BUILD)/gating.log; \
	  test $$status -eq 0 && test "$$(tail -1 $(SIM_BUILD)/gating.log)" = "BENCH PASS"

# the reset-pulse run of the bench, outside the sign-off bench's runs; its last line must be BENCH
# PASS. It runs in the folder it is called in, so that a fault planted in a copy is run there.
.PHONY: bench-resets
bench-resets:
	@mkdir -p $(SIM_BUILD)
	@test -f tb/mlsd_tb.sv || { echo "FAIL bench-resets: no bench"; exit 1; }
	@timeout $(SIM_TIMEOUT) $(SIM_RUN) $(SIM_OPTIONS) -f tb/files.f $(SIM_TOP) mlsd_tb +test=reset_pulses +period_ns=1.25 \
	  > $(SIM_BUILD)/reset_pulses.log 2>&1; \
	  status=$$?; grep -E '^FAIL ' $(SIM_BUILD)/reset_pulses.log | head -20; tail -2 $(SIM_BUILD)/reset_pulses.log; \
	  test $$status -eq 0 && test "$$(tail -1 $(SIM_BUILD)/reset_pulses.log)" = "BENCH PASS"

# a core reset falling while a read waits behind a write of the same register, swept over the
# read's handshake; its last line must be BENCH PASS. It runs in the folder it is called in, so that
# a fault planted in a copy is run there.
.PHONY: reset-race
reset-race:
	@mkdir -p $(SIM_BUILD)
	@test -f tb/reset_race/reset_race_tb.sv || { echo "FAIL reset-race: no reset race bench"; exit 1; }
	@timeout $(SIM_TIMEOUT) $(SIM_RUN) $(SIM_OPTIONS) -f tb/files.f tb/reset_race/reset_race_tb.sv $(SIM_TOP) reset_race_tb \
	  > $(SIM_BUILD)/reset_race.log 2>&1; \
	  status=$$?; grep -E '^FAIL ' $(SIM_BUILD)/reset_race.log; tail -2 $(SIM_BUILD)/reset_race.log; \
	  test $$status -eq 0 && test "$$(tail -1 $(SIM_BUILD)/reset_race.log)" = "BENCH PASS"

# the read snapshot and write handshakes between the core and the fabric, watched through short core
# resets and fabric resets with every crossing delayed up to its bound; its last line must be BENCH PASS
CROSSING_FILES = rtl/mlsd_synchronizer.sv rtl/mlsd_reset_synchronizer.sv rtl/mlsd_core_registers.sv \
                 rtl/mlsd_ahb_slave.sv tb/crossing/crossing_tb.sv

.PHONY: crossing
crossing:
	@mkdir -p $(SIM_BUILD)
	@test -f tb/crossing/crossing_tb.sv || { echo "FAIL crossing: no crossing bench"; exit 1; }
	@timeout $(SIM_TIMEOUT) $(SIM_RUN) $(SIM_OPTIONS) $(CROSSING_FILES) $(SIM_TOP) crossing_tb \
	  > $(SIM_BUILD)/crossing.log 2>&1; \
	  status=$$?; grep -E '^FAIL ' $(SIM_BUILD)/crossing.log | head -20; tail -2 $(SIM_BUILD)/crossing.log; \
	  test $$status -eq 0 && test "$$(tail -1 $(SIM_BUILD)/crossing.log)" = "BENCH PASS"

# the readout's choice among the four states at the ports of mlsd, on a stream whose windows end
# with every ordered pair of best and second state on different survivors; the committed stream
# must equal its generator's output, and the run's last line must be BENCH PASS
READOUT_BEATS = tb/readout/readout_beats.svh

.PHONY: readout
readout:
	@mkdir -p $(SIM_BUILD)
	@test -f tb/readout/readout_tb.sv || { echo "FAIL readout: no readout bench"; exit 1; }
	@python3 tb/readout/readout_beats.py --out $(SIM_BUILD)/readout_beats.svh > $(SIM_BUILD)/readout_beats.log 2>&1 \
	  || { cat $(SIM_BUILD)/readout_beats.log; echo "FAIL readout: the beat generator failed"; exit 1; }
	@cmp -s $(SIM_BUILD)/readout_beats.svh $(READOUT_BEATS) \
	  || { echo "FAIL readout: $(READOUT_BEATS) differs from its generator's output"; exit 1; }
	@timeout $(SIM_TIMEOUT) $(SIM_RUN) $(SIM_OPTIONS) +incdir+tb/readout -f tb/files.f tb/readout/readout_tb.sv \
	  $(SIM_TOP) readout_tb > $(SIM_BUILD)/readout.log 2>&1; \
	  status=$$?; grep -E '^FAIL ' $(SIM_BUILD)/readout.log | head -20; tail -2 $(SIM_BUILD)/readout.log; \
	  test $$status -eq 0 && test "$$(tail -1 $(SIM_BUILD)/readout.log)" = "BENCH PASS"

# the whole sign-off of both levels from a clean build, the top's drop with the supply fed at
# flip-chip bumps, and the project's own checks; every part runs, and any failure fails the
# target. A change after the release (ECO=NAME, eco/) is signed off in its patched copy instead.
.PHONY: signoff release
SIGNOFF_CORES ?= 12
SIGNOFF_OPTIONS ?=
OWN_CHECKS = check-floorplan check-routed check-views check-views-fault scan-sim xcheck flat-timing level-figures \
             equiv-top equiv-final-tile saturation bench-resets gating reset-race crossing readout

ifeq ($(ECO),)
signoff: gds-tile gds-top views
	@status=0; \
	signoff run signoff/mlsd_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) || status=1; \
	signoff run signoff/mlsd.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) || status=1; \
	echo "=== bumps at 124.416 um"; \
	signoff run signoff/mlsd_bumps124.toml --only power,ir -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/mlsd_bumps124 || status=1; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status
else
signoff: gds-tile views-tile eco-synth eco-change eco-gds eco-views
	@status=0; \
	$(MAKE) --no-print-directory eco-copy > /dev/null || status=1; \
	( cd $(ECO_COPY) && signoff run signoff/mlsd_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) ) || status=1; \
	( $(ECO_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) ) || status=1; \
	echo "=== bumps at 124.416 um"; \
	( cd $(ECO_COPY) && signoff run signoff/mlsd_$(ECO)_bumps124.toml --only power,ir -j $(SIGNOFF_CORES) \
	  --out build/signoff/mlsd_$(ECO)_bumps124 ) || status=1; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECKS) || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status
endif

# the same with the release bars, which compare the figures with runs/signoff.csv; that record
# is written beforehand by a run of its own, make signoff SIGNOFF_OPTIONS=--record
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_OPTIONS=--release

# a change after the release, as an ECO on its routed top (eco/README.rst): eco/NAME.patch holds
# the RTL, document, testbench and configuration changes, and eco/NAME.tcl the gate-level change.
# The patch is applied to a copy of the committed files beside the checkout, where the sign-off
# command finds the same locked limits as here; the copy's build folder lies in this build, and
# takes the libraries, the start and the tile of this build through links. The tile is signed off
# again in the copy, since the top's bench tests it where it stands.
ECO_COPY = $(abspath $(CURDIR)/..)/$(notdir $(CURDIR))-$(ECO)
ECO_BUILD = $(BUILD)/eco/$(ECO)
ECO_TOP = $(ECO_BUILD)/mlsd
ECO_RTL = $(addprefix $(ECO_COPY)/,$(TOP_RTL))
ECO_SIGNOFF = cd $(ECO_COPY) && signoff run signoff/mlsd_$(ECO).toml
ECO_TOP_ENV = $(TOP_ENV) RESULTS=$(ECO_TOP)
ECO_OWN_CHECKS = check-floorplan check-routed check-views check-views-fault scan-sim xcheck flat-timing level-figures \
                 equiv-eco equiv-final-tile
ECO_CHECKS = CHECK_TOP=$(ECO_TOP) CHECK_PLACED_TOP=$(ECO_TOP)/final.def \
             XCHECK_RTL="$(sort $(addprefix $(ECO_COPY)/,$(TILE_RTL) $(TOP_RTL)))" \
             FIGURES_SIGNOFF=$(ECO_BUILD)/signoff FIGURES_TOP_NAME=mlsd_$(ECO) \
             FIGURES_TOP_CONFIG=$(ECO_COPY)/signoff/mlsd_$(ECO).toml FIGURES_TOP_DEF_NAME=build/mlsd/final.def \
             $(if $(wildcard $(ECO_TOP)/spares_used.txt),SPARES_USED=$(ECO_TOP)/spares_used.txt)

.PHONY: eco-copy eco-synth eco-change eco-gds eco-views eco-bench
eco-copy:
	@test -n "$(ECO)" -a -f "eco/$(ECO).patch" || { echo "eco-copy: give ECO=NAME for eco/NAME.patch"; exit 1; }
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY) $(ECO_TOP) $(ECO_BUILD)/signoff
	git archive HEAD | tar -x -C $(ECO_COPY)
	patch -d $(ECO_COPY) -p1 < eco/$(ECO).patch
	ln -sfn $(abspath $(ECO_BUILD)) $(ECO_COPY)/build
	ln -sfn ../../mlsd_tile $(ECO_BUILD)/mlsd_tile
	ln -sfn ../../lib $(ECO_BUILD)/lib
	ln -sfn ../../mlsd $(ECO_BUILD)/release

# the changed RTL synthesized as the release's was, for the equivalence of the changed top
eco-synth: $(ECO_TOP)/synth.v

$(ECO_TOP)/synth.sum: eco/$(ECO).patch $(SYNTH_SCRIPT) tools/tools.mk $(LIBS) $(TOP_TILE_LIB) FORCE
	$(stamp)

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.sum
	$(MAKE) --no-print-directory eco-copy
	SYNTH_TOP=mlsd SYNTH_RTL="$(ECO_RTL)" SYNTH_BLACKBOXES=mlsd_tile SYNTH_SDC=sdc/mlsd.func.sdc \
	SYNTH_LIBS="$(LIBS) $(TOP_TILE_LIB)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_NETLIST=$@ SYNTH_REPORT=$(ECO_TOP)/synth_report.txt \
	$(SYNTH_RUN) > $(ECO_TOP)/synth.log 2>&1 || (tail -20 $(ECO_TOP)/synth.log; exit 1)

# the gate-level change on the release's routed top, with new flops in its scan chains; a
# metal-only change writes the spares that it takes into use, which then count as functional cells
eco-change: $(ECO_TOP)/final.odb

$(ECO_TOP)/eco.sum: $(TOP)/final.odb $(TOP)/scan_chains.txt eco/$(ECO).tcl flow/eco.tcl flow/top/bands.tcl \
                    $(TOP_FLOW) $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) FORCE
	$(stamp)

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef $(ECO_TOP)/scan_chains.txt &: $(ECO_TOP)/eco.sum
	@mkdir -p $(ECO_TOP)
	$(ECO_TOP_ENV) $(TOP_FAST_ENV) START_DB=$(TOP)/final.odb SCAN_CHAINS_IN=$(TOP)/scan_chains.txt \
	$(PNR_RUN) eco/$(ECO).tcl > $(ECO_TOP)/eco.log 2>&1 || (tail -20 $(ECO_TOP)/eco.log; exit 1)

eco-gds: $(ECO_TOP)/final.gds $(ECO_TOP)/final.png

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(TILE)/final.gds flow/top/gds.tcl $(TOP_FLOW)
	$(ECO_TOP_ENV) TILE_GDS=$(TILE)/final.gds tclsh flow/top/gds.tcl > $(ECO_TOP)/gds.log 2>&1 || (tail -20 $(ECO_TOP)/gds.log; exit 1)

$(ECO_TOP)/final.png: $(ECO_TOP)/final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen TILE_LEF=$(TOP_TILE_LEF) DEF=$< IMAGE=$@ IMAGE_RESOLUTION=0.4 openroad -no_init -exit flow/top/picture.tcl > $(ECO_TOP)/final_picture.log 2>&1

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

$(ECO_VIEW_DIR)/mlsd_%.lib: $(ECO_VIEW_DIR)/views.sum $(TILE)/views/mlsd_tile_%.lib $(call TILE_CORNER_LIBS,SS) $(call TILE_CORNER_LIBS,TT) $(call TILE_CORNER_LIBS,FF)
	$(ECO_TOP_ENV) VIEW=timing CORNER=$* VIEW_DIR=$(ECO_VIEW_DIR) VIEW_SDC=$(ECO_VIEW_DIR)/mlsd.func.sdc \
	CORNER_LIBERTY="$(call TILE_CORNER_LIBS,$*) $(TILE)/views/mlsd_tile_$*.lib" $(PNR_RUN) flow/top/views.tcl > $(ECO_VIEW_DIR)/timing_$*.log 2>&1 || (tail -20 $(ECO_VIEW_DIR)/timing_$*.log; exit 1)

# the patched copy's lock, design and bench checks
eco-bench: eco-copy
	$(ECO_SIGNOFF) --only lock,design,bench -j $(CI_CORES) --out build/signoff/mlsd_$(ECO).ci
