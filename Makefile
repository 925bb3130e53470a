# =============================================================================
# Makefile : talc_hpe build, from RTL to placement
# =============================================================================

TOP         := talc_hpe
BUILD       ?= build/$(TOP)
PYTHON      ?= python3
KLAYOUT_PY  ?= $(or $(PYTHON_EXE),$(PYTHON))

FLOW_BUILD   = $(abspath $(BUILD))
STACK_DIR    = $(FLOW_BUILD)/stack
STACK        = $(STACK_DIR)/stack.json
SYNTH_DIR    = $(FLOW_BUILD)/synth
NETLIST      = $(SYNTH_DIR)/$(TOP).v

RTL_LIST    := rtl/files.f
RTL_FILES   ?= $(if $(wildcard $(RTL_LIST)),$(shell grep -v '^\s*\(#\|$$\)' $(RTL_LIST)),$(sort $(wildcard rtl/*.sv)))
SDC_FILES   := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/common.tcl flow/settings.tcl

.DEFAULT_GOAL := all
include tools/tools.mk

.PHONY: all stack synth cells floorplan place mode-timing cts grt route eco gds clock-report route-picture picture check-floorplan \
        check-floorplan-selftest check-layers-selftest clean FORCE
all: place

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage's stamp holds the digest of its inputs and is rewritten only when
# that changes, so a stage is redone when its inputs' content changes, not
# their dates.
$(BUILD)/%.inputs: FORCE
	@$(PYTHON) scripts/stage_hash.py $@ $(filter-out FORCE,$^)

# -----------------------------------------------------------------------------
# Seven-metal stack
# -----------------------------------------------------------------------------

stack: $(STACK)

$(BUILD)/stack.inputs: flow/stack/seven_metal.py $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                       $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/KLayout/asap7.lyt
$(STACK): $(BUILD)/stack.inputs
	$(PYTHON) flow/stack/seven_metal.py --kit $(PLATFORM_DIR) --out $(STACK_DIR)

check-layers-selftest: $(STACK)
	$(KLAYOUT_PY) flow/stack/check_layers_selftest.py --stack $(STACK) --work $(BUILD)/layer_selftest

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(NETLIST) $(SYNTH_DIR)/cells.rpt

$(BUILD)/synth.inputs: $(RTL_FILES) $(wildcard $(RTL_LIST)) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(STACK)
$(NETLIST): $(BUILD)/synth.inputs
	$(call run_synthesis,$(SYNTH_DIR),$(RTL_FILES),constraints/$(TOP)_func.sdc,$(STACK_DIR)/asap7_tech_7m.lef)

$(SYNTH_DIR)/cells.rpt: $(NETLIST) scripts/count_cells.py
	$(PYTHON) scripts/count_cells.py $(NETLIST) > $@ || { cat $@; exit 1; }
	@tail -1 $@

cells: $(SYNTH_DIR)/cells.rpt

# -----------------------------------------------------------------------------
# Layout stages, each from the database of the one before
# -----------------------------------------------------------------------------

LAYOUT_STAGES := 1_floorplan:floorplan:NETLIST 2_macros:macros:1_floorplan \
                 3_pins:pins:2_macros 4_taps:taps:3_pins 5_pdn:pdn:4_taps \
                 6_scan:scan_swap:5_pdn 7_place_first:place_first:6_scan \
                 8_scan_stitch:scan_stitch:7_place_first 9_place:place:8_scan_stitch

define layout_stage
$(BUILD)/$(1).inputs: flow/$(2).tcl $(FLOW_COMMON) $(SDC_FILES) $(STACK) \
                      $(if $(filter NETLIST,$(3)),$(NETLIST),$(BUILD)/$(3).odb)
$(BUILD)/$(1).odb: $(BUILD)/$(1).inputs
	$$(call run_layout,flow/$(2).tcl,$(BUILD)/$(1).log)
	@cat $(BUILD)/$(1).rpt
endef
POST_STAGES   := 10_cts:cts:9_place 11_grt:grt:10_cts 12_route:drt:11_grt 13_eco:eco:12_route
LAYOUT_STAGES += $(POST_STAGES)
FLOW_POST     := flow/settings_post.tcl flow/corners.tcl
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))
$(foreach stage,$(POST_STAGES),$(eval $(BUILD)/$(word 1,$(subst :, ,$(stage))).inputs: $(FLOW_POST)))

floorplan: $(BUILD)/6_scan.odb
place: $(BUILD)/9_place.odb
cts: $(BUILD)/10_cts.odb
grt: $(BUILD)/11_grt.odb
route: $(BUILD)/12_route.odb
eco: $(BUILD)/13_eco.odb
gds: $(BUILD)/$(TOP).gds
clock-report: $(BUILD)/13_eco_clock.rpt
mode-timing: $(BUILD)/9_place_func_timing.rpt $(BUILD)/9_place_shift_timing.rpt

$(BUILD)/9_place_%_timing.rpt: $(BUILD)/9_place.odb flow/mode_timing.tcl $(SDC_FILES)
	$(call run_layout,flow/mode_timing.tcl,$(BUILD)/9_place_$*_timing.log,TIMING_STAGE=9_place TIMING_MODE=$*)
	@head -5 $@
route-picture: $(BUILD)/13_eco.png

$(BUILD)/%_clock.rpt: $(BUILD)/%.odb flow/clock_report.tcl flow/clock_report.py $(FLOW_POST)
	$(call run_layout,flow/clock_report.tcl,$(BUILD)/$*_clock_slow.log,CLOCK_STAGE=$* CLOCK_CORNER=slow)
	$(call run_layout,flow/clock_report.tcl,$(BUILD)/$*_clock_typical.log,CLOCK_STAGE=$* CLOCK_CORNER=typical)
	$(call run_layout,flow/clock_report.tcl,$(BUILD)/$*_clock_fast.log,CLOCK_STAGE=$* CLOCK_CORNER=fast)
	$(PYTHON) flow/clock_report.py --build $(BUILD) --stage $*

$(BUILD)/$(TOP).gds: $(BUILD)/13_eco.odb flow/gds.py flow/stack/check_layers.py $(STACK)
	$(KLAYOUT_PY) flow/gds.py --stack $(STACK) --def $(FLOW_BUILD)/13_eco.def --top $(TOP) --out $(abspath $@)

$(BUILD)/13_eco.png: $(BUILD)/13_eco.odb flow/route_picture.tcl
	$(call run_picture,flow/route_picture.tcl,$(FLOW_BUILD)/13_eco.def,$(FLOW_BUILD)/13_eco.png)

# -----------------------------------------------------------------------------
# Checks and pictures
# -----------------------------------------------------------------------------

check-floorplan: $(BUILD)/9_place.odb
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --settings flow/settings.tcl

check-floorplan-selftest: $(BUILD)/9_place.odb
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --settings flow/settings.tcl --selftest

picture: $(BUILD)/9_place.png

$(BUILD)/9_place.png: $(BUILD)/9_place.odb flow/picture.tcl
	$(call run_picture,flow/picture.tcl,$(FLOW_BUILD)/9_place.def,$(FLOW_BUILD)/9_place.png)

clean:
	rm -rf $(BUILD)

# -----------------------------------------------------------------------------
# Tests and sign-off groups
# -----------------------------------------------------------------------------

SIGNOFF_CFG  := signoff/$(TOP).toml
PENDING      := signoff/pending
SIGNOFF_JOBS ?= 4

# An own check that fails counts as open only while signoff/pending lists
# its key, as sign-off's own items do.
open_if_pending = { grep -q '^$(1)[[:space:]]' $(PENDING) && echo "OPEN  $(1) (listed in $(PENDING))"; }

.PHONY: test-model check-route check-route-selftest power-sources fourstate fourstate-selftest signoff-function early ci

test-model:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py' -v

fourstate: $(BUILD)/fourstate/run.log
	grep -q '^XRESET PASS' $< || { grep XRESET $<; exit 1; }

$(BUILD)/fourstate/run.log: $(RTL_FILES) $(RTL_LIST) tests/xreset/talc_hpe_xreset_tb.sv $(SIM_MODELS)
	$(call run_fourstate,$(RTL_LIST),tests/xreset/talc_hpe_xreset_tb.sv,talc_hpe_xreset_tb,$@)

# The reset check must fail on a copy whose export clock gate is closed in reset
fourstate-selftest:
	rm -rf $(BUILD)/fourstate_fault && mkdir -p $(BUILD)/fourstate_fault
	git ls-files -z | xargs -0 tar cf - | tar xf - -C $(BUILD)/fourstate_fault
	cd $(BUILD)/fourstate_fault && patch -s -p1 < tests/faults/export_gate_closed.patch
	if $(MAKE) -s -C $(BUILD)/fourstate_fault BUILD=build_fault fourstate > $(BUILD)/fourstate_fault.log 2>&1; then \
	  echo "fourstate-selftest: the reset check passed a design with a closed clock gate"; exit 1; \
	fi
	grep -q 'XRESET FAIL' $(BUILD)/fourstate_fault.log
	@echo "fourstate-selftest: the reset check fails on the faulty copy, as it must"

signoff-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_function

check-route: $(BUILD)/13_eco.odb scripts/check_route.py
	$(PYTHON) scripts/check_route.py --route $(BUILD)/12_route.rpt --eco $(BUILD)/13_eco.rpt --pending $(PENDING)

# The route check must fail on a copy of the ECO report with a hold miss
check-route-selftest: $(BUILD)/13_eco.odb scripts/check_route.py
	sed -E 's/^(hold  fast +[-0-9.]+ +)[-0-9.]+$$/\1-3.0/' $(BUILD)/13_eco.rpt > $(BUILD)/13_eco_fault.rpt
	grep -q -- '-3.0$$' $(BUILD)/13_eco_fault.rpt
	if $(PYTHON) scripts/check_route.py --route $(BUILD)/12_route.rpt --eco $(BUILD)/13_eco_fault.rpt --pending /dev/null; then \
	  echo "check-route-selftest: the route check passed a hold miss"; exit 1; \
	fi
	@echo "check-route-selftest: the route check fails on the faulty report, as it must"

# IR feed points follow the grid, so they are written from the placed DEF and
# held equal to the committed copy that sign-off reads.
power-sources: $(BUILD)/9_place.odb scripts/ir_sources.py
	$(PYTHON) scripts/ir_sources.py $(BUILD)/9_place.def --out $(BUILD)/power_sources.toml
	cmp $(BUILD)/power_sources.toml signoff/power_sources.toml \
	  || { echo "signoff/power_sources.toml differs from the grid: copy $(BUILD)/power_sources.toml"; exit 1; }

early: $(BUILD)/9_place.odb
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/9_place.def -j $(SIGNOFF_JOBS)

# The ECO netlist against the RTL with scan held off, and its self-test on a
# faulty copy. The rules are in tools/tools.mk.
.PHONY: equivalence equivalence-selftest
equivalence: eqcheck
equivalence-selftest: eqcheck-selftest

ci: test-model check-layers-selftest fourstate fourstate-selftest signoff-function place check-floorplan check-floorplan-selftest power-sources gds check-route check-route-selftest early
