# hand-off views against the routed databases of both levels, each level's abstract and each
# corner's timing view in a session of its own
.PHONY: check-views check-views-fault

VIEW_CHECK ?= $(BUILD)/viewcheck
VIEW_CHECKS ?= tile_abstract tile_SS tile_TT tile_FF top_abstract top_SS top_TT top_FF

# the views under test
VIEW_TILE_LEF ?= $(CHECK_TILE)/views/mlsd_tile.lef
VIEW_TILE_LIB_SS ?= $(CHECK_TILE)/views/mlsd_tile_SS.lib
VIEW_TILE_LIB_TT ?= $(CHECK_TILE)/views/mlsd_tile_TT.lib
VIEW_TILE_LIB_FF ?= $(CHECK_TILE)/views/mlsd_tile_FF.lib
VIEW_TILE_DIR ?= $(CHECK_TILE)
VIEW_TOP_DIR ?= $(CHECK_TOP)
VIEW_TOP_LEF ?= $(VIEW_TOP_DIR)/views/mlsd.lef
VIEW_TOP_LIB_SS ?= $(VIEW_TOP_DIR)/views/mlsd_SS.lib
VIEW_TOP_LIB_TT ?= $(VIEW_TOP_DIR)/views/mlsd_TT.lib
VIEW_TOP_LIB_FF ?= $(VIEW_TOP_DIR)/views/mlsd_FF.lib

# constraints the timing views were written from, and the tile views the top's were written with
VIEW_TILE_SDC ?= $(CHECK_TILE)/views/views.sdc
VIEW_TOP_SDC ?= $(VIEW_TOP_DIR)/views/mlsd.func.sdc
VIEW_TOP_MACROS = $(CHECK_TILE)/views/mlsd_tile_$(1).lib

# setup and hold arcs come back within 0.01 ps of the routed level (0.8 ps at worst), and clock to
# output arcs within 0.9 ps, once the output's own pin capacitance is counted into the load as the
# view's tables do. A tolerance of 2 ps, or 0.5% of an arc over
# 400 ps, covers that and stays small against the 30 ps setup uncertainty.
VIEW_TOLERANCE_PS ?= 2
# the core reset is synchronized inside, and its constraint is a bound on its delay from the port
VIEW_ASYNC_INPUTS = core_rst_n
VIEW_TOLERANCE_SHARE ?= 0.005

view_level = $(word 1,$(subst _, ,$(1)))
view_kind = $(word 2,$(subst _, ,$(1)))
view_name = $(if $(filter tile,$(call view_level,$(1))),TILE,TOP)
view_liberty = $(call TILE_CORNER_LIBS,$(1)) $(if $(filter top,$(call view_level,$(2))),$(call VIEW_TOP_MACROS,$(1)))

define view_environment
LEVEL=$(call view_level,$(1)) DATABASE=$(VIEW_$(call view_name,$(1))_DIR)/final.odb \
$(if $(filter abstract,$(call view_kind,$(1))),VIEW=abstract VIEW_LEF=$(VIEW_$(call view_name,$(1))_LEF),\
VIEW=timing CORNER=$(call view_kind,$(1)) VIEW_LIBERTY=$(VIEW_$(call view_name,$(1))_LIB_$(call view_kind,$(1))) \
SDC_FILE=$(VIEW_$(call view_name,$(1))_SDC) SPEF_FILE=$(VIEW_$(call view_name,$(1))_DIR)/final.spef \
LIBERTY_FILES="$(call view_liberty,$(call view_kind,$(1)),$(1))" DETAIL_FILE=$(2)/$(1).arcs) \
TOLERANCE_PS=$(VIEW_TOLERANCE_PS) TOLERANCE_SHARE=$(VIEW_TOLERANCE_SHARE) ASYNC_INPUTS="$(VIEW_ASYNC_INPUTS)"
endef

# a session's log ends with the exit status of the tool
$(VIEW_CHECK)/%.log: FORCE
	@mkdir -p $(@D)
	@echo "checking $(notdir $*)"
	@$(call view_environment,$(notdir $*),$(@D)) $(PNR_RUN) flow/check_views.tcl > $@ 2>&1; echo "exit $$?" >> $@

# a session that stops without its totals, or fails without saying where, counts as one more failure
define view_summary
passed=0; failed=0; \
for session in $(2); do \
  log=$(1)/$$session.log; \
  grep -E '^(pass|FAIL|note)  ' $$log; \
  passed=$$((passed + $$(grep -c '^pass  ' $$log))); \
  failed=$$((failed + $$(grep -c '^FAIL  ' $$log))); \
  status=$$(tail -1 $$log); \
  if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $$log || { [ "$$status" != "exit 0" ] && [ "$$status" != "exit 1" ]; } || \
     { [ "$$status" = "exit 1" ] && ! grep -q '^FAIL  ' $$log; }; then \
    echo "FAIL  $$session: the session did not finish, see $$log"; \
    tail -3 $$log; \
    failed=$$((failed + 1)); \
  fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0 -a $$passed -gt 0
endef

check-views: $(foreach session,$(VIEW_CHECKS),$(VIEW_CHECK)/$(session).log)
	@$(call view_summary,$(VIEW_CHECK),$(VIEW_CHECKS))

# bad copies of the tile's views, one pin moved along its edge and one setup arc made 20 ps later,
# which the check must refuse at that pin and that arc
VIEW_FAULT = $(VIEW_CHECK)/fault
VIEW_FAULT_PIN = coef_a[0]
VIEW_FAULT_SHIFT = 0.096
VIEW_FAULT_ARC = coef_a[3]
VIEW_FAULT_DELAY = 20

$(VIEW_FAULT)/mlsd_tile.lef: FORCE
	@mkdir -p $(@D)
	@awk -v pin='$(VIEW_FAULT_PIN)' -v shift=$(VIEW_FAULT_SHIFT) \
	  '$$1 == "PIN" { inside = ($$2 == pin) } \
	   inside && $$1 == "RECT" && !moved { $$2 = sprintf("%.3f", $$2 + shift); $$4 = sprintf("%.3f", $$4 + shift); moved = 1 } \
	   { print }' $(CHECK_TILE)/views/mlsd_tile.lef > $@
	@if cmp -s $(CHECK_TILE)/views/mlsd_tile.lef $@; then echo "FAIL  no pin $(VIEW_FAULT_PIN) to move"; exit 1; fi

$(VIEW_FAULT)/mlsd_tile_SS.lib: FORCE
	@mkdir -p $(@D)
	@awk -v pin='$(VIEW_FAULT_ARC)' -v delay=$(VIEW_FAULT_DELAY) \
	  'index($$0, "pin(\"") { inside = index($$0, "pin(\"" pin "\")") > 0; setup = 0 } \
	   inside && /timing_type : setup_rising/ { setup = 1 } \
	   setup && /rise_constraint/ { table = 1 } \
	   table && /"/ { count = split($$0, parts, "\""); size = split(parts[2], values, ","); row = ""; \
	     for (i = 1; i <= size; i++) row = row (i > 1 ? "," : "") (values[i] + delay); \
	     line = parts[1]; parts[2] = row; for (i = 2; i <= count; i++) line = line "\"" parts[i]; $$0 = line; \
	     if (/\);/) { table = 0; setup = 0 } } \
	   { print }' $(CHECK_TILE)/views/mlsd_tile_SS.lib > $@
	@if cmp -s $(CHECK_TILE)/views/mlsd_tile_SS.lib $@; then echo "FAIL  no setup arc of $(VIEW_FAULT_ARC) to change"; exit 1; fi

$(VIEW_FAULT)/lef/tile_abstract.log: $(VIEW_FAULT)/mlsd_tile.lef
$(VIEW_FAULT)/lef/tile_abstract.log: VIEW_TILE_LEF = $(VIEW_FAULT)/mlsd_tile.lef
$(VIEW_FAULT)/liberty/tile_SS.log: $(VIEW_FAULT)/mlsd_tile_SS.lib
$(VIEW_FAULT)/liberty/tile_SS.log: VIEW_TILE_LIB_SS = $(VIEW_FAULT)/mlsd_tile_SS.lib

# passes only where both runs fail, and at the pin and the arc that were changed
check-views-fault: $(VIEW_FAULT)/lef/tile_abstract.log $(VIEW_FAULT)/liberty/tile_SS.log
	@($(call view_summary,$(VIEW_FAULT)/lef,tile_abstract)) > $(VIEW_FAULT)/lef.txt; lef=$$?; \
	($(call view_summary,$(VIEW_FAULT)/liberty,tile_SS)) > $(VIEW_FAULT)/liberty.txt; liberty=$$?; \
	grep -hE '^FAIL  |passed, ' $(VIEW_FAULT)/lef.txt $(VIEW_FAULT)/liberty.txt; \
	caught=0; \
	if [ $$lef -ne 0 ] && grep -qF 'FAIL  tile pin $(firstword $(subst [, ,$(VIEW_FAULT_PIN)))[*]: $(VIEW_FAULT_PIN) lef' $(VIEW_FAULT)/lef.txt; then \
	  echo "pass  moved pin $(VIEW_FAULT_PIN) refused"; caught=$$((caught + 1)); \
	else \
	  echo "FAIL  moved pin $(VIEW_FAULT_PIN) not refused, see $(VIEW_FAULT)/lef.txt"; \
	fi; \
	if [ $$liberty -ne 0 ] && grep -qF 'FAIL  tile SS setup $(firstword $(subst [, ,$(VIEW_FAULT_ARC)))[*] to core_clk: $(VIEW_FAULT_ARC) rise' $(VIEW_FAULT)/liberty.txt; then \
	  echo "pass  setup arc of $(VIEW_FAULT_ARC) $(VIEW_FAULT_DELAY) ps later refused"; caught=$$((caught + 1)); \
	else \
	  echo "FAIL  setup arc of $(VIEW_FAULT_ARC) $(VIEW_FAULT_DELAY) ps later not refused, see $(VIEW_FAULT)/liberty.txt"; \
	fi; \
	test $$caught -eq 2
