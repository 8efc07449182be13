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

# a routed top against its RTL, with the tiles compared at their pins: $(1) the folder, $(2) the
# variable that lists the RTL, $(3) the netlist. The inputs are summed in the recipe rather than
# listed as prerequisites, because a patched copy's file list is known only once the whole Makefile
# is read and the check must not remake the routed top.
define stamp_files
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define top_equiv
$(1)/ref.sum: tools/equiv.mk $$(LIBS) FORCE
	$$(call stamp_files,$$($(2)) $$(filter-out FORCE,$$^))

$(1)/in/ref.v: $(1)/ref.sum
	@mkdir -p $$(@D)
	$$(SYNTH) ref --top mlsd --blackbox mlsd_tile $$(addprefix --lib ,$$(LIBS)) --remove-port scan_out --threads $$(SYNTH_THREADS) \
	    --findings $(1)/ref_findings.txt -o $$@ $$($(2)) > $(1)/ref.log 2>&1 || (rm -f $$@; tail -20 $(1)/ref.log; exit 1)

# the sum names the netlist, so another netlist path remakes the copy
$(1)/net.sum: tools/remove_outputs.py FORCE
	$$(call stamp_files,$(3) $$(filter-out FORCE,$$^))

$(1)/in/net.v: $(1)/net.sum
	@mkdir -p $$(@D)
	python3 tools/remove_outputs.py scan_out < $(3) > $$@.new
	mv $$@.new $$@

$(1)/job.yaml: tools/equiv_top.yaml $$(LIBS)
	@mkdir -p $$(@D)
	sed "s|@LIBERTY@|$$(EQUIV_LIBERTY)|" $$< > $$@

$(1)/pass: $(1)/job.yaml $(1)/in/ref.v $(1)/in/net.v
	@rm -f $$@
	cd $$$$(realpath $(1)) && $$(EQUIV_RUN) job.yaml > check.log 2>&1 || \
	    (status=$$$$?; tail -20 check.log; echo "equivalence: eqcheck ended with exit $$$$status, only 0 passes"; exit 1)
	@grep -h 'Verdict' $(1)/check.log
	@touch $$@
endef

# the routed top against the RTL; the Makefile sets TOP only after this file is read, to this value
EQUIV_TOP_NETLIST ?= $(BUILD)/mlsd/final.v
EQUIV_TOP = $(BUILD)/mlsd/equiv
.PHONY: equiv-top
equiv-top: $(EQUIV_TOP)/pass
$(eval $(call top_equiv,$(EQUIV_TOP),TOP_RTL,$(EQUIV_TOP_NETLIST)))

# a changed top after an ECO against the patched RTL of ECO_RTL
ECO_NETLIST ?= $(BUILD)/eco/$(ECO)/mlsd/final.v
ECO_EQUIV = $(BUILD)/eco/$(ECO)/mlsd/equiv
.PHONY: equiv-eco
equiv-eco: $(ECO_EQUIV)/pass
$(eval $(call top_equiv,$(ECO_EQUIV),ECO_RTL,$(ECO_NETLIST)))

# the routed tile against the tile's RTL, with the same reference and inner stages as the placed
# tile's check; spare cells are new cells whose outputs nothing reads
FINAL_TILE_NETLIST ?= $(TILE)/final.v
FINAL_TILE_EQUIV = $(TILE)/equiv_final
.PHONY: equiv-final-tile
equiv-final-tile: $(FINAL_TILE_EQUIV)/pass

$(FINAL_TILE_EQUIV)/in/net.v: $(FINAL_TILE_NETLIST) tools/remove_outputs.py
	@mkdir -p $(@D)
	python3 tools/remove_outputs.py scan_out < $< > $@

$(FINAL_TILE_EQUIV)/in/ref.v: $(TILE_EQUIV)/in/ref.v
	@mkdir -p $(@D)
	cp $< $@
	cp $<.boxes $@.boxes

$(FINAL_TILE_EQUIV)/in/stages/ladder.txt: $(TILE_EQUIV)/in/stages/ladder.txt
	@rm -rf $(FINAL_TILE_EQUIV)/in/stages
	@mkdir -p $(FINAL_TILE_EQUIV)/in
	cp -r $(TILE_EQUIV)/in/stages $(FINAL_TILE_EQUIV)/in/stages

$(FINAL_TILE_EQUIV)/job.yaml: tools/equiv_final_tile.yaml $(LIBS)
	@mkdir -p $(@D)
	sed "s|@LIBERTY@|$(EQUIV_LIBERTY)|" $< > $@

$(FINAL_TILE_EQUIV)/pass: $(FINAL_TILE_EQUIV)/job.yaml $(FINAL_TILE_EQUIV)/in/ref.v $(FINAL_TILE_EQUIV)/in/net.v $(FINAL_TILE_EQUIV)/in/stages/ladder.txt
	@rm -f $@
	cd $$(realpath $(FINAL_TILE_EQUIV)) && $(EQUIV_RUN) job.yaml > check.log 2>&1 || \
	    (status=$$?; tail -20 check.log; echo "equivalence: eqcheck ended with exit $$status, only 0 passes"; exit 1)
	@grep -h 'Verdict' $(FINAL_TILE_EQUIV)/check.log
	@touch $@
