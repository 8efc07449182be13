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

# changed top after an ECO against the patched RTL, with the tiles compared at their pins
# the Makefile sets ECO and ECO_TOP only after this file is read, to these same values
ECO ?= revision
ECO_TOP ?= $(BUILD)/eco/$(ECO)/mlsd
ECO_NETLIST ?= $(ECO_TOP)/final.v
ECO_EQUIV ?= $(ECO_TOP)/equiv

.PHONY: equiv-eco
equiv-eco: $(ECO_EQUIV)/pass

# the inputs are summed in the recipe rather than listed as prerequisites, because the patched
# copy's file list is known only once the whole Makefile is read and the check must not remake the routed top
define stamp_files
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(ECO_EQUIV)/ref.sum: tools/equiv.mk $(LIBS) FORCE
	$(call stamp_files,$(ECO_RTL) $(filter-out FORCE,$^))

$(ECO_EQUIV)/in/ref.v: $(ECO_EQUIV)/ref.sum
	@mkdir -p $(@D)
	$(SYNTH) ref --top mlsd --blackbox mlsd_tile $(addprefix --lib ,$(LIBS)) --remove-port scan_out --threads $(SYNTH_THREADS) \
	    --findings $(ECO_EQUIV)/ref_findings.txt -o $@ $(ECO_RTL) > $(ECO_EQUIV)/ref.log 2>&1 || (rm -f $@; tail -20 $(ECO_EQUIV)/ref.log; exit 1)

# the sum names the netlist, so another netlist path remakes the copy
$(ECO_EQUIV)/net.sum: tools/remove_outputs.py FORCE
	$(call stamp_files,$(ECO_NETLIST) $(filter-out FORCE,$^))

$(ECO_EQUIV)/in/net.v: $(ECO_EQUIV)/net.sum
	@mkdir -p $(@D)
	python3 tools/remove_outputs.py scan_out < $(ECO_NETLIST) > $@.new
	mv $@.new $@

$(ECO_EQUIV)/job.yaml: tools/equiv_eco.yaml $(LIBS)
	@mkdir -p $(@D)
	sed "s|@LIBERTY@|$(EQUIV_LIBERTY)|" $< > $@

$(ECO_EQUIV)/pass: $(ECO_EQUIV)/job.yaml $(ECO_EQUIV)/in/ref.v $(ECO_EQUIV)/in/net.v
	@rm -f $@
	cd $$(realpath $(ECO_EQUIV)) && $(EQUIV_RUN) job.yaml > check.log 2>&1 || \
	    (status=$$?; tail -20 check.log; echo "equivalence: eqcheck ended with exit $$status, only 0 passes"; exit 1)
	@grep -h 'Verdict' $(ECO_EQUIV)/check.log
	@touch $@

# the spared tile against the tile's RTL, with the same reference and inner stages as the placed
# tile's check; the spares are new cells whose outputs nothing reads
# the Makefile sets SPARE_TILE only after this file is read, to this same value
SPARE_TILE ?= $(BUILD)/eco/reset_hold/mlsd_tile
SPARE_EQUIV = $(SPARE_TILE)/equiv
.PHONY: equiv-spare-tile
equiv-spare-tile: $(SPARE_EQUIV)/pass

$(SPARE_EQUIV)/in/net.v: $(SPARE_TILE)/final.v tools/remove_outputs.py
	@mkdir -p $(@D)
	python3 tools/remove_outputs.py scan_out < $< > $@

$(SPARE_EQUIV)/in/ref.v: $(TILE_EQUIV)/in/ref.v
	@mkdir -p $(@D)
	cp $< $@
	cp $<.boxes $@.boxes

$(SPARE_EQUIV)/in/stages/ladder.txt: $(TILE_EQUIV)/in/stages/ladder.txt
	@rm -rf $(SPARE_EQUIV)/in/stages
	@mkdir -p $(SPARE_EQUIV)/in
	cp -r $(TILE_EQUIV)/in/stages $(SPARE_EQUIV)/in/stages

$(SPARE_EQUIV)/job.yaml: tools/equiv_spare_tile.yaml $(LIBS)
	@mkdir -p $(@D)
	sed "s|@LIBERTY@|$(EQUIV_LIBERTY)|" $< > $@

$(SPARE_EQUIV)/pass: $(SPARE_EQUIV)/job.yaml $(SPARE_EQUIV)/in/ref.v $(SPARE_EQUIV)/in/net.v $(SPARE_EQUIV)/in/stages/ladder.txt
	@rm -f $@
	cd $$(realpath $(SPARE_EQUIV)) && $(EQUIV_RUN) job.yaml > check.log 2>&1 || \
	    (status=$$?; tail -20 check.log; echo "equivalence: eqcheck ended with exit $$status, only 0 passes"; exit 1)
	@grep -h 'Verdict' $(SPARE_EQUIV)/check.log
	@touch $@
