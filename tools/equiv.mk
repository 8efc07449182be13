TILE_EQUIV = $(TILE)/equiv
comma = ,
empty =
space = $(empty) $(empty)

# eqcheck refuses paths through a symbolic link, so the libraries are named by their real paths
EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(foreach lib,$(realpath $(LIBS)),'$(lib)'))

equiv-tile: $(TILE_EQUIV)/pass

$(TILE)/place.v: $(TILE)/place.odb

# inner stages from a second synthesis, which has to give the placed netlist's source byte for byte
$(TILE_EQUIV)/in/stages/ladder.txt: $(TILE)/synth.v
	@rm -rf $(TILE_EQUIV)/in/stages $(TILE_EQUIV)/synth
	@mkdir -p $(TILE_EQUIV)/in $(TILE_EQUIV)/synth
	SYNTH_TOP=mlsd_tile SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=sdc/mlsd_tile.func.sdc \
	SYNTH_LIBS="$(LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_NETLIST=$(TILE_EQUIV)/synth/synth.v SYNTH_REPORT=$(TILE_EQUIV)/synth/synth_report.txt \
	SYNTH_STAGES=$$(realpath $(TILE_EQUIV)/in)/stages \
	$(SYNTH_RUN) > $(TILE_EQUIV)/synth/synth.log 2>&1 || (tail -20 $(TILE_EQUIV)/synth/synth.log; exit 1)
	cmp $(TILE_EQUIV)/synth/synth.v $(TILE)/synth.v || (echo "equivalence: the stages come from another netlist than $(TILE)/synth.v"; exit 1)

# reference without the scan outputs, which the RTL ties off and the stitched netlist drives
$(TILE_EQUIV)/in/ref.v: $(TILE_RTL) $(LIBS)
	@mkdir -p $(@D)
	$(SYNTH) ref --top mlsd_tile $(addprefix --lib ,$(LIBS)) --remove-port scan_out --threads $(SYNTH_THREADS) \
	    --findings $(TILE_EQUIV)/ref_findings.txt -o $@ $(TILE_RTL) > $(TILE_EQUIV)/ref.log 2>&1 || (tail -20 $(TILE_EQUIV)/ref.log; exit 1)

$(TILE_EQUIV)/in/net.v: $(TILE)/place.v tools/remove_outputs.py
	@mkdir -p $(@D)
	python3 tools/remove_outputs.py scan_out < $< > $@

$(TILE_EQUIV)/job.yaml: tools/equiv_tile.yaml $(LIBS)
	@mkdir -p $(@D)
	sed "s|@LIBERTY@|$(EQUIV_LIBERTY)|" $< > $@

# the job reads its inputs one folder below its own, in the real folder; only exit 0 passes
$(TILE_EQUIV)/pass: $(TILE_EQUIV)/job.yaml $(TILE_EQUIV)/in/ref.v $(TILE_EQUIV)/in/net.v $(TILE_EQUIV)/in/stages/ladder.txt
	@rm -f $@
	cd $$(realpath $(TILE_EQUIV)) && $(EQUIV_RUN) job.yaml > check.log 2>&1 || \
	    (status=$$?; tail -20 check.log; echo "equivalence: eqcheck ended with exit $$status, only 0 passes"; exit 1)
	@grep -h 'Verdict' $(TILE_EQUIV)/check.log
	@touch $@
