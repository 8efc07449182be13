# power estimate of the tile before sign-off, from the register activity of the bench's workload
# run on the RTL. The run's dump serves every stage and is made again only when the RTL, the bench
# or the simulator's options change.
.PHONY: power-activity power-estimate-tile

POWER = $(TILE)/power_estimate
POWER_SCOPE = mlsd_tb.dut.u_tile_0
POWER_BENCH = tb/files.f $(subst $$FLOW_HOME,$(FLOW_HOME),$(shell cat tb/files.f 2>/dev/null))

# the database under estimate, place.odb, cts.odb or final.odb, which takes its SPEF by default
PE_DB ?= $(TILE)/place.odb
PE_STAGE = $(basename $(notdir $(PE_DB)))
PE_SPEF ?= $(if $(filter final,$(PE_STAGE)),$(dir $(PE_DB))final.spef)
PE_NAME ?= $(PE_STAGE)
PE_OUT = $(POWER)/$(PE_NAME)
PE_ACTIVITY ?= $(POWER)/workload.saif
# a flop that synthesis renamed misses its register bit, and more than this many fail the estimate
PE_UNMAPPED_LIMIT ?= 8
# the script's own cycle-based propagation (cycle) or the timing engine's (engine)
PE_PROPAGATION ?= cycle

power-activity: $(POWER)/workload.saif

$(POWER)/workload.sum: $(POWER_BENCH) tools/sim_options.f tools/tools.mk FORCE
	$(stamp)

$(POWER)/workload.saif: $(POWER)/workload.sum
	@rm -f $@ $@.new
	@timeout $(SIM_TIMEOUT) $(SIM_RUN) $(SIM_OPTIONS) -f tb/files.f $(SIM_TOP) mlsd_tb +test=workload +period_ns=1.25 \
	  $(call SIM_ACTIVITY,$@.new,$(POWER_SCOPE)) > $(POWER)/workload.log 2>&1; \
	  status=$$?; tail -2 $(POWER)/workload.log; \
	  test $$status -eq 0 && test "$$(tail -1 $(POWER)/workload.log)" = "BENCH PASS" && test -s $@.new
	@mv $@.new $@

$(TILE)/final.spef: $(TILE)/final.odb

power-estimate-tile: $(PE_ACTIVITY) $(PE_DB) $(PE_SPEF) $(LIBS) $(call TILE_CORNER_LIBS,TT)
	@mkdir -p $(PE_OUT)/power
	@rm -f $(PE_OUT)/summary.txt $(PE_OUT)/report.json $(PE_OUT)/units.txt $(PE_OUT)/power/instances.tsv
	@$(TILE_ENV) PE_DB=$(PE_DB) PE_SPEF=$(PE_SPEF) PE_ACTIVITY=$(PE_ACTIVITY) PE_SCOPE=$(POWER_SCOPE) \
	  PE_LIBERTY="$(call TILE_CORNER_LIBS,TT)" PE_OUT=$(PE_OUT) PE_UNMAPPED_LIMIT=$(PE_UNMAPPED_LIMIT) \
	  PE_PROPAGATION=$(PE_PROPAGATION) $(PNR_RUN) flow/power_estimate.tcl > $(PE_OUT).log 2>&1 \
	  || { cat $(PE_OUT)/summary.txt 2>/dev/null; grep -E '^(Error|\[ERROR)' $(PE_OUT).log; echo "FAIL power-estimate-tile, see $(PE_OUT).log"; exit 1; }
	@cat $(PE_OUT)/summary.txt
	@python3 flow/power_breakdown.py $(PE_OUT)/power > $(PE_OUT)/units.txt \
	  || { cat $(PE_OUT)/units.txt; echo "FAIL power-estimate-tile, no breakdown by unit"; exit 1; }
	@echo
	@sed -n '/^unit /,$$p' $(PE_OUT)/units.txt
