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
        check-floorplan-selftest check-layers-selftest stack-selftest clean FORCE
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

STACK_MACROS := fakeram_256x128 fakeram_256x64

stack: $(STACK)

$(BUILD)/stack.inputs: flow/stack/seven_metal.py $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                       $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
                       $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/KLayout/asap7.lyp \
                       $(PLATFORM_DIR)/config.mk
$(STACK): $(BUILD)/stack.inputs
	$(PYTHON) flow/stack/seven_metal.py --kit $(PLATFORM_DIR) --out $(STACK_DIR) $(addprefix --macro ,$(STACK_MACROS))

# The set-up check must pass the written stack and fail on each faulty copy
stack-selftest: $(STACK) flow/stack/seven_metal_selftest.py
	$(PYTHON) flow/stack/seven_metal_selftest.py --kit $(PLATFORM_DIR) --stack $(STACK_DIR) --work $(BUILD)/stack_selftest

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
# Size by unit and lane function
# -----------------------------------------------------------------------------

.PHONY: size-report size-report-selftest
size-report: $(SYNTH_DIR)/size.rpt

$(SYNTH_DIR)/size.rpt: $(NETLIST) scripts/size_report.py
	$(PYTHON) scripts/size_report.py $(NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) > $@ || { cat $@; exit 1; }
	@cat $@

# The report must fail on a copy with every lane renamed, and on one in
# which lanes 2 and 3 are renamed, so that their cells stay unclassified
SIZE_SELFTEST = $(BUILD)/size_selftest
size-report-selftest: $(NETLIST) scripts/size_report.py
	rm -rf $(SIZE_SELFTEST) && mkdir -p $(SIZE_SELFTEST)
	sed -E 's/g_lane\[([0-9]+)\]\.u_lane/g_pipe[\1].u_pipe/g' $(NETLIST) > $(SIZE_SELFTEST)/no_lane.v
	sed -E 's/g_lane\[([23])\]/g_pipe[\1]/g' $(NETLIST) > $(SIZE_SELFTEST)/two_lanes.v
	@for fault in no_lane two_lanes; do \
	  if $(PYTHON) scripts/size_report.py $(SIZE_SELFTEST)/$$fault.v > $(SIZE_SELFTEST)/$$fault.log; then \
	    echo "size-report-selftest: the report passed the $$fault netlist"; exit 1; \
	  fi; \
	  cat $(SIZE_SELFTEST)/$$fault.log; \
	done
	grep -q 'no parser lane found' $(SIZE_SELFTEST)/no_lane.log
	grep -Eq 'cells \([0-9.]+%\) unclassified, over' $(SIZE_SELFTEST)/two_lanes.log
	@echo "size-report-selftest: the report fails on both faulty netlists, as it must"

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

# Pins of the pins stage on their planned edges, every bus in index order
PIN_EDGES    := west=clk,rst_n,in_* east=out_* north=hclk,hresetn,h* south=scan_*
PIN_SELFTEST  = $(BUILD)/pins_selftest
CHECK_PINS    = $(PYTHON) scripts/check_pins.py $(foreach edge,$(PIN_EDGES),--edge '$(edge)')

.PHONY: check-pins check-pins-selftest
check-pins: $(BUILD)/3_pins.odb scripts/check_pins.py
	$(CHECK_PINS) $(BUILD)/3_pins.def

# The pin check must fail on a copy of the DEF in which in_data[100] and
# in_data[101] have changed places
check-pins-selftest: $(BUILD)/3_pins.odb scripts/check_pins.py
	rm -rf $(PIN_SELFTEST) && mkdir -p $(PIN_SELFTEST)
	sed -E '/^PINS /,/^END PINS/{s/in_data\[100\]/in_data[swap]/g; s/in_data\[101\]/in_data[100]/g; s/in_data\[swap\]/in_data[101]/g}' \
	  $(BUILD)/3_pins.def > $(PIN_SELFTEST)/swapped.def
	! cmp -s $(BUILD)/3_pins.def $(PIN_SELFTEST)/swapped.def
	if $(CHECK_PINS) $(PIN_SELFTEST)/swapped.def > $(PIN_SELFTEST)/swapped.log; then \
	  cat $(PIN_SELFTEST)/swapped.log; echo "check-pins-selftest: the pin check passed two swapped bits"; exit 1; \
	fi
	grep '^check_pins: ' $(PIN_SELFTEST)/swapped.log
	grep -q '^check_pins: west: in_data bits are out of index order' $(PIN_SELFTEST)/swapped.log
	grep -q '^check_pins: FAIL, 1 fault in swapped.def' $(PIN_SELFTEST)/swapped.log
	@echo "check-pins-selftest: the pin check fails on the DEF with in_data[100] and in_data[101] swapped, as it must"

picture: $(BUILD)/9_place.png
unit-picture: $(BUILD)/9_place_units.png

# The small copies that the README and the run records show
.PHONY: figures unit-picture unit-picture-selftest
figures: $(BUILD)/9_place_units.png $(BUILD)/9_place.png $(BUILD)/13_eco.png
	convert $(BUILD)/9_place_units.png -resize 560x -colors 64 doc/figures/talc_hpe_placed.png
	convert $(BUILD)/9_place.png -resize 420x -colors 128 doc/figures/talc_hpe_grid.png
	convert $(BUILD)/13_eco.png -resize 420x -colors 128 doc/figures/talc_hpe_routed.png

$(BUILD)/9_place.png: $(BUILD)/9_place.odb flow/picture.tcl
	$(call run_picture,flow/picture.tcl,$(FLOW_BUILD)/9_place.def,$(FLOW_BUILD)/9_place.png)

$(BUILD)/9_place_units.png: $(BUILD)/9_place.odb flow/unit_picture.py scripts/size_report.py
	$(KLAYOUT_PY) flow/unit_picture.py $(BUILD)/9_place.def --lef $(CELL_LEFS) $(MACRO_LEFS) --out $@

# The picture must fail on a copy of the placed DEF without lane 2
unit-picture-selftest: $(BUILD)/9_place.odb flow/unit_picture.py
	sed -E 's/g_lane\\\[2\\\]/g_pipe\\[2\\]/g' $(BUILD)/9_place.def > $(BUILD)/9_place_no_lane.def
	grep -q 'g_pipe' $(BUILD)/9_place_no_lane.def
	if $(KLAYOUT_PY) flow/unit_picture.py $(BUILD)/9_place_no_lane.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --out $(BUILD)/9_place_no_lane.png > $(BUILD)/9_place_no_lane.log; then \
	  echo "unit-picture-selftest: the picture was drawn without lane 2"; exit 1; \
	fi
	cat $(BUILD)/9_place_no_lane.log
	grep -q "unit 'lane 2' .* matches no instance" $(BUILD)/9_place_no_lane.log
	@echo "unit-picture-selftest: the picture fails on the DEF without lane 2, as it must"

clean:
	rm -rf $(BUILD)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

VIEW_DIR       = $(BUILD)/views
VIEW_CORNERS  := slow typical fast
VIEW_MODES    := func shift
VIEW_LOG_DIR   = $(BUILD)/views_log
VIEW_CHECK_DIR = $(BUILD)/views_check
MODEL_SDC_DIR  = $(BUILD)/model_sdc
VIEW_INPUTS    = $(BUILD)/13_eco.odb flow/views.tcl $(FLOW_COMMON)
VIEW_NETLIST   = $(VIEW_DIR)/$(TOP).v
VIEW_LIBS      = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)
VIEW_SPEFS     = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef)
VIEW_SDCS      = $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_SDCS   = $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_handoff_$(mode).sdc)
ARRIVALS       = $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(VIEW_LOG_DIR)/arrival_$(mode)_$(corner).txt))
corner_libs    = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS))) $(MACRO_LIBS)

.PHONY: views view-abstract view-models view-sdc view-spef view-gds views-check views-selftest \
        check-abstract check-abstract-selftest check-models check-models-selftest check-sdc check-sdc-selftest

views: view-abstract view-models view-sdc view-spef view-gds check-abstract
	@ls -l $(VIEW_DIR)
view-abstract: $(VIEW_DIR)/$(TOP).lef
view-models: $(VIEW_LIBS)
view-sdc: $(VIEW_SDCS) $(HANDOFF_SDCS) $(VIEW_DIR)/constraints/$(TOP)_func.sdc
view-spef: $(VIEW_SPEFS)
view-gds: $(VIEW_DIR)/$(TOP).gds

# Timing sessions of the routed netlist in OpenSTA, one corner each.
# $(1) session kind, $(2) corner, $(3) output, $(4) log, $(5) more environment
define run_sta
	@echo "timing: $(1) session, $(2) corner, into $(3)"
	@mkdir -p $(dir $(3)) $(dir $(4))
	@$(5) VIEW_KIND=$(1) VIEW_CORNER=$(2) VIEW_OUT=$(abspath $(3)) VIEW_LIBS="$(call corner_libs,$(2))" \
	VIEW_NETLIST=$(abspath $(VIEW_NETLIST)) \
	sta -no_init -no_splash -threads $(THREADS) -exit flow/views_sta.tcl > $(4) 2>&1 \
	  || { grep -v '^Warning 1212' $(4) | tail -30; exit 1; }
endef

# The abstract session also writes both netlists
$(VIEW_DIR)/$(TOP).lef: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_LOG_DIR)
	$(call run_layout,flow/views.tcl,$(VIEW_LOG_DIR)/abstract.log,VIEW_KIND=abstract)
	@grep '^views:' $(VIEW_LOG_DIR)/abstract.log

$(VIEW_NETLIST): $(VIEW_DIR)/$(TOP).lef
	@test -s $@

# The kit has one set of extraction rules, so the three corners' SPEF
# files carry the same parasitics and differ only in their comment line.
$(VIEW_SPEFS): $(VIEW_DIR)/$(TOP)_%.spef: $(BUILD)/13_eco.odb
	@mkdir -p $(VIEW_DIR)
	sed '1a // $* corner. The kit has one set of extraction rules, so every corner holds the same parasitics.' \
	  $(BUILD)/13_eco.spef > $@
	@test $$(sed -n 2p $@ | grep -c '^// $* corner') -eq 1

# The models are written from a copy of the constraints without
# set_driving_cell, since the model would count the driver into every arc.
$(MODEL_SDC_DIR)/$(TOP)_func.sdc: $(SDC_FILES)
	rm -rf $(MODEL_SDC_DIR) && mkdir -p $(MODEL_SDC_DIR)
	grep -q '^[[:space:]]*set_driving_cell' $(SDC_FILES)
	for sdc in $(SDC_FILES); do \
	  sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $$sdc > $(MODEL_SDC_DIR)/$$(basename $$sdc); \
	done
	! grep -n 'set_driving_cell' $(MODEL_SDC_DIR)/*.sdc

$(VIEW_LIBS): $(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_INPUTS) $(MODEL_SDC_DIR)/$(TOP)_func.sdc $(VIEW_DIR)/$(TOP)_%.spef
	@mkdir -p $(VIEW_LOG_DIR)
	$(call run_layout,flow/views.tcl,$(VIEW_LOG_DIR)/model_$*.log,VIEW_KIND=model VIEW_CORNER=$* \
	  VIEW_SDC=$(abspath $(MODEL_SDC_DIR)/$(TOP)_func.sdc) VIEW_SPEF=$(abspath $(VIEW_DIR)/$(TOP)_$*.spef))
	@grep -m1 '^views:' $(VIEW_LOG_DIR)/model_$*.log

# The committed constraints, as sign-off reads them
$(VIEW_DIR)/constraints/$(TOP)_func.sdc: $(SDC_FILES)
	@mkdir -p $(VIEW_DIR)/constraints
	cp $(SDC_FILES) $(VIEW_DIR)/constraints/

# Each mode's constraints, read with the tree counted at the slow corner
# and written out
$(VIEW_SDCS): $(VIEW_DIR)/$(TOP)_%.sdc: $(VIEW_NETLIST) $(VIEW_DIR)/$(TOP)_slow.spef flow/views_sta.tcl $(SDC_FILES)
	$(call run_sta,sdc,slow,$(VIEW_LOG_DIR)/written_$*.txt,$(VIEW_LOG_DIR)/sdc_$*.log,\
	  VIEW_MODE=$* VIEW_SDC=$(abspath constraints/$(TOP)_$*.sdc) VIEW_SPEF=$(abspath $(VIEW_DIR)/$(TOP)_slow.spef) \
	  VIEW_SDC_OUT=$(abspath $@))
	@test -s $@

# The mean clock arrival of each mode at the slow and fast corners, counted
# from the clock pin itself. The copy without set_driving_cell is read, since
# the chip's own tree drives the clock pins.
$(ARRIVALS): $(VIEW_LOG_DIR)/arrival_%.txt: $(VIEW_NETLIST) $(VIEW_SPEFS) flow/views_sta.tcl $(MODEL_SDC_DIR)/$(TOP)_func.sdc
	$(call run_sta,sdc,$(lastword $(subst _, ,$*)),$@,$(VIEW_LOG_DIR)/arrival_$*.log,\
	  VIEW_MODE=$(firstword $(subst _, ,$*)) \
	  VIEW_SDC=$(abspath $(MODEL_SDC_DIR)/$(TOP)_$(firstword $(subst _, ,$*)).sdc) \
	  VIEW_SPEF=$(abspath $(VIEW_DIR)/$(TOP)_$(lastword $(subst _, ,$*)).spef))
	@cat $@

$(HANDOFF_SDCS): $(VIEW_DIR)/$(TOP)_handoff_%.sdc: $(VIEW_DIR)/$(TOP)_%.sdc $(VIEW_LOG_DIR)/arrival_%_slow.txt \
                 $(VIEW_LOG_DIR)/arrival_%_fast.txt scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py --mode $* --sdc $< --slow $(VIEW_LOG_DIR)/arrival_$*_slow.txt \
	  --fast $(VIEW_LOG_DIR)/arrival_$*_fast.txt --out $@

$(VIEW_DIR)/$(TOP).gds: $(BUILD)/$(TOP).gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# -----------------------------------------------------------------------------
# Checks of the hand-off views
# -----------------------------------------------------------------------------

views-check: check-abstract check-models check-sdc
views-selftest: check-abstract-selftest check-models-selftest check-sdc-selftest

# Abstract against the DEF, the plan's pin edges and the stack
ABSTRACT_EDGES := $(PIN_EDGES)
CHECK_ABSTRACT  = $(PYTHON) scripts/check_abstract.py --tech $(STACK_DIR)/asap7_tech_7m.lef \
                  --netlist $(VIEW_NETLIST) --def $(BUILD)/13_eco.def --settings flow/settings.tcl \
                  $(addprefix --edge ,$(ABSTRACT_EDGES)) --top-metal 7

check-abstract: $(VIEW_DIR)/$(TOP).lef scripts/check_abstract.py
	$(CHECK_ABSTRACT) $(VIEW_DIR)/$(TOP).lef

# The abstract check must fail on each faulty copy: a pin shape on M8, an
# ingress pin moved to the east edge, a wrong height, an implant
# obstruction, and a supply pin cut short of the south edge.
ABSTRACT_FAULTS := \
  pin_m8:'/^ *PIN /{pin=1} pin && !done && /LAYER M[57] ;/{sub(/LAYER M[57] ;/, "LAYER M8 ;"); done=1} {print}' \
  pin_edge:'/^ *PIN in_valid$$/{pin=1} pin && /^ *RECT / && !done {$$2 = 212.696; $$4 = 212.78; done=1} {print}' \
  size:'/^ *SIZE /{$$4 = 300.0} {print}' \
  implant_obs:'/^ *OBS/{print; print "    LAYER SLVTN ;"; print "     RECT  0 0 212.78 297.892 ;"; next} {print}' \
  supply_short:'/^ *PIN VSS$$/{pin=1} pin && /^ *RECT / && $$3 == 0 {$$3 = 1.0} /^ *END VSS/{pin=0} {print}'
check-abstract-selftest: $(VIEW_DIR)/$(TOP).lef scripts/check_abstract.py
	@mkdir -p $(VIEW_CHECK_DIR)
	@for entry in $(ABSTRACT_FAULTS); do \
	  fault=$${entry%%:*}; program=$${entry#*:}; \
	  awk "$$program" $(VIEW_DIR)/$(TOP).lef > $(VIEW_CHECK_DIR)/$(TOP)_$$fault.lef; \
	  if cmp -s $(VIEW_DIR)/$(TOP).lef $(VIEW_CHECK_DIR)/$(TOP)_$$fault.lef; then \
	    echo "check-abstract-selftest: the $$fault fault changed nothing"; exit 1; \
	  fi; \
	  if $(CHECK_ABSTRACT) $(VIEW_CHECK_DIR)/$(TOP)_$$fault.lef > $(VIEW_CHECK_DIR)/abstract_$$fault.log; then \
	    echo "check-abstract-selftest: the abstract check passed the $$fault fault"; exit 1; \
	  fi; \
	  grep -m2 '^check_abstract: ' $(VIEW_CHECK_DIR)/abstract_$$fault.log; \
	done
	@echo "check-abstract-selftest: the abstract check fails on every faulty abstract, as it must"

# Each model against port timing of the routed netlist in a session of its
# own at the same corner, from the same constraints
MODEL_OPTIMISTIC  ?= 2.0
MODEL_PESSIMISTIC ?= 20.0
MODEL_REFERENCES = $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/reference_$(corner).tsv)
MODEL_REPORTS    = $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/models_$(corner).rpt)

$(MODEL_REFERENCES): $(VIEW_CHECK_DIR)/reference_%.tsv: $(VIEW_NETLIST) $(VIEW_DIR)/$(TOP)_%.spef \
                     $(MODEL_SDC_DIR)/$(TOP)_func.sdc flow/views_sta.tcl
	$(call run_sta,reference,$*,$@,$(VIEW_CHECK_DIR)/reference_$*.log,\
	  VIEW_SDC=$(abspath $(MODEL_SDC_DIR)/$(TOP)_func.sdc) VIEW_SPEF=$(abspath $(VIEW_DIR)/$(TOP)_$*.spef))

check_models = $(PYTHON) scripts/check_models.py --corner $(1) --lib $(2) --reference $(VIEW_CHECK_DIR)/reference_$(1).tsv \
               --sdc $(VIEW_DIR)/$(TOP)_func.sdc --optimistic $(MODEL_OPTIMISTIC) \
               --pessimistic $(MODEL_PESSIMISTIC) --report $(3)

check-models: $(VIEW_LIBS) $(MODEL_REFERENCES) $(VIEW_DIR)/$(TOP)_func.sdc scripts/check_models.py
	@status=0; for corner in $(VIEW_CORNERS); do \
	  $(call check_models,$$corner,$(VIEW_DIR)/$(TOP)_$$corner.lib,$(VIEW_CHECK_DIR)/models_$$corner.rpt) || status=1; \
	done; exit $$status

# The model check must fail on a copy of the slow model whose first setup
# value of in_valid is 20 ps short, and on the slow model judged against
# the fast corner's timing.
check-models-selftest: $(VIEW_LIBS) $(MODEL_REFERENCES) $(VIEW_DIR)/$(TOP)_func.sdc scripts/check_models.py
	@mkdir -p $(VIEW_CHECK_DIR)
	awk '/pin\("in_valid"\)/{pin=1} pin && /setup_rising/{setup=1} setup && /values\(/ && !done \
	  {match($$0, /-?[0-9.]+/); $$0 = substr($$0, 1, RSTART - 1) (substr($$0, RSTART, RLENGTH) - 20) substr($$0, RSTART + RLENGTH); done=1} {print}' \
	  $(VIEW_DIR)/$(TOP)_slow.lib > $(VIEW_CHECK_DIR)/$(TOP)_slow_fault.lib
	! cmp -s $(VIEW_DIR)/$(TOP)_slow.lib $(VIEW_CHECK_DIR)/$(TOP)_slow_fault.lib
	@if $(call check_models,slow,$(VIEW_CHECK_DIR)/$(TOP)_slow_fault.lib,$(VIEW_CHECK_DIR)/models_slow_fault.rpt) > /dev/null; then \
	  echo "check-models-selftest: the model check passed a setup arc 20 ps short"; exit 1; \
	fi
	grep -m1 '^fault .*in_valid setup' $(VIEW_CHECK_DIR)/models_slow_fault.rpt
	@if $(call check_models,fast,$(VIEW_DIR)/$(TOP)_slow.lib,$(VIEW_CHECK_DIR)/models_fast_fault.rpt) > /dev/null; then \
	  echo "check-models-selftest: the model check passed the slow model at the fast corner"; exit 1; \
	fi
	grep '^check_models: FAIL, [0-9]* faults at the fast corner' $(VIEW_CHECK_DIR)/models_fast_fault.rpt
	@echo "check-models-selftest: the model check fails on both faulty models, as it must"

# Every SDC read back into a fresh session of the routed netlist, with no
# object unmatched and no endpoint unconstrained
READBACK_SDCS = $(VIEW_SDCS) $(HANDOFF_SDCS)
readback_log  = $(VIEW_CHECK_DIR)/readback_$(basename $(notdir $(1))).log

check-sdc: $(READBACK_SDCS) $(VIEW_NETLIST) flow/views_sta.tcl scripts/check_readback.py
	@status=0; for sdc in $(READBACK_SDCS); do \
	  log=$(VIEW_CHECK_DIR)/readback_$$(basename $$sdc .sdc).log; \
	  $(MAKE) --no-print-directory $$log READBACK_SDC=$$sdc || status=1; \
	  $(PYTHON) scripts/check_readback.py $$log || status=1; \
	done; exit $$status

$(VIEW_CHECK_DIR)/readback_%.log: FORCE
	$(call run_sta,readback,slow,$(VIEW_CHECK_DIR)/readback_$*.out,$@,VIEW_SDC=$(abspath $(READBACK_SDC)))

# The readback check must fail on a copy of the func SDC with a misspelt
# port, and on one without the output delays of out_data.
check-sdc-selftest: $(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_NETLIST) flow/views_sta.tcl scripts/check_readback.py
	@mkdir -p $(VIEW_CHECK_DIR)
	sed 's/\[get_ports {in_valid}\]/[get_ports {in_valid_x}]/' $(VIEW_DIR)/$(TOP)_func.sdc > $(VIEW_CHECK_DIR)/$(TOP)_func_unmatched.sdc
	grep '^set_output_delay.*out_data' $(VIEW_DIR)/$(TOP)_func.sdc > /dev/null
	sed '/^set_output_delay.*out_data/d' $(VIEW_DIR)/$(TOP)_func.sdc > $(VIEW_CHECK_DIR)/$(TOP)_func_unconstrained.sdc
	@for fault in unmatched unconstrained; do \
	  ! cmp -s $(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_CHECK_DIR)/$(TOP)_func_$$fault.sdc || exit 1; \
	  $(MAKE) --no-print-directory $(VIEW_CHECK_DIR)/readback_$(TOP)_func_$$fault.log \
	    READBACK_SDC=$(VIEW_CHECK_DIR)/$(TOP)_func_$$fault.sdc || exit 1; \
	  if $(PYTHON) scripts/check_readback.py $(VIEW_CHECK_DIR)/readback_$(TOP)_func_$$fault.log \
	    > $(VIEW_CHECK_DIR)/readback_$(TOP)_func_$$fault.txt; then \
	    echo "check-sdc-selftest: the readback check passed the $$fault copy"; exit 1; \
	  fi; \
	  grep -m1 "fault  *$$fault" $(VIEW_CHECK_DIR)/readback_$(TOP)_func_$$fault.txt || exit 1; \
	done
	@echo "check-sdc-selftest: the readback check fails on both faulty SDC files, as it must"

# -----------------------------------------------------------------------------
# Tests and sign-off groups
# -----------------------------------------------------------------------------

SIGNOFF_CFG  := signoff/$(TOP).toml
PENDING      := signoff/pending
SIGNOFF_JOBS ?= 4

# An own check that fails counts as open only while signoff/pending lists
# its key, as sign-off's own items do.
open_if_pending = { grep -q '^$(1)[[:space:]]' $(PENDING) && echo "OPEN  $(1) (listed in $(PENDING))"; }

.PHONY: test-model check-route check-route-selftest power-sources fourstate fourstate-selftest reset-cone reset-cone-selftest lane-probe lane-probe-selftest reset-probe reset-probe-selftest signoff-function early ci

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

# Registers that the asynchronously asserted reset reaches, traced in the RTL.
# The fabric clock gate opens on hrst so that the fabric registers take their
# reset. hrst changes its enable only while the fabric is idle, when every
# register behind the gate holds its reset value or has its enable low, and
# read_data is cleared again at the next edge, so a short pulse of the gated
# clock there changes no state that is read.
RESET_CONE_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.sv
RESET_CONE_GATES  := u_ahb.u_fabric_gate.u_icg
CHECK_RESET_CONE   = $(PYTHON) scripts/check_reset_cone.py -f $(RTL_LIST) --top $(TOP) \
                     $(addprefix --lib ,$(RESET_CONE_MODELS)) --sync u_rst_sync --sync u_hrst_sync \
                     $(addprefix --allow-gate ,$(RESET_CONE_GATES))
RESET_CONE_FAULT   = $(BUILD)/reset_cone_fault

reset-cone: $(RTL_FILES) $(RTL_LIST) scripts/check_reset_cone.py
	$(CHECK_RESET_CONE) --work $(BUILD)/reset_cone

# The cone check must fail on a copy whose AHB core registers take the reset
# straight from the second synchroniser stage, as ack and rdata did before
reset-cone-selftest:
	rm -rf $(RESET_CONE_FAULT) && mkdir -p $(RESET_CONE_FAULT)
	git ls-files -z | xargs -0 tar cf - | tar xf - -C $(RESET_CONE_FAULT)
	cd $(RESET_CONE_FAULT) && patch -s -p1 < tests/faults/reset_cone_async_ahb.patch
	if $(MAKE) -s -C $(RESET_CONE_FAULT) BUILD=build_fault reset-cone > $(RESET_CONE_FAULT).log 2>&1; then \
	  echo "reset-cone-selftest: the cone check passed an AHB core on the unsynchronised reset"; exit 1; \
	fi
	grep 'FAULT' $(RESET_CONE_FAULT).log
	grep -q '^  FAULT u_ahb.u_core.ack: ' $(RESET_CONE_FAULT).log
	grep -q '^  FAULT u_ahb.u_core.rdata: ' $(RESET_CONE_FAULT).log
	grep -q '^check_reset_cone: FAIL, ' $(RESET_CONE_FAULT).log
	@echo "reset-cone-selftest: the cone check fails on the faulty copy, as it must"

# Each five-lane contexts-full section of the onebank run must bring a lane
# to the state that it is written for: idle, all three contexts taken, and
# asked for the connection that it parses, and the lane 2 sections must
# bring lane 2 there. The sections written for four
# lanes stay in the run, but with five lanes no lane reaches the state in
# them, so they are not checked. The probe binds into the lanes, so the
# check runs on the RTL alone.
LANE_PROBE_LOG     := $(BUILD)/lane_probe/run.log
LANE_PROBE_SECTION := contexts full, 5 lanes, lead
LANE_PROBE_LANE2   := contexts full, lane 2, lead
LANE_PROBE_LEADS   := 40 60

lane-probe: $(RTL_FILES) $(RTL_LIST) tb/talc_hpe_tb.sv tests/probes/talc_lane_probe.sv tests/cases/onebank_stim.hex
	$(call run_bench_probe,$(RTL_LIST),tb/talc_hpe_tb.sv tests/probes/talc_lane_probe.sv,talc_hpe_tb,+test=onebank,$(LANE_PROBE_LOG))
	grep -q '^BENCH PASS' $(LANE_PROBE_LOG) || { tail -5 $(LANE_PROBE_LOG); exit 1; }
	@for lead in $(LANE_PROBE_LEADS); do \
	  grep -q "^LANE PROBE .*section '$(LANE_PROBE_SECTION) $$lead'" $(LANE_PROBE_LOG) \
	    || { echo "lane-probe: no lane reached the state in the five-lane section with lead $$lead"; exit 1; }; \
	  grep -q "^LANE PROBE .*g_lane\[2\].*section '$(LANE_PROBE_LANE2) $$lead'" $(LANE_PROBE_LOG) \
	    || { echo "lane-probe: lane 2 did not reach the state in its section with lead $$lead"; exit 1; }; \
	done
	@grep '^LANE PROBE' $(LANE_PROBE_LOG)

# The probe check must fail on a copy of the vectors whose five-lane lead 60
# section waits 400 cycles instead of 24 before the release path. The
# connection that lane 0 parses turns old in the wait and is written back
# first, so no lane reaches the state there, while the bench still passes
# and the five-lane lead 40 section still reaches it. The note word ends in
# the hex of '5 lanes, lead 60' and one zero byte.
LANE_PROBE_FAULT = $(BUILD)/lane_probe_fault
lane-probe-selftest:
	rm -rf $(LANE_PROBE_FAULT) && mkdir -p $(LANE_PROBE_FAULT)
	git ls-files -z | xargs -0 tar cf - | tar xf - -C $(LANE_PROBE_FAULT)
	awk '/^0e/ {lead60 = /35206c616e65732c206c65616420363000$$/} lead60 && /^02/ {sub(/00000018$$/, "00000190")} {print}' \
	  tests/cases/onebank_stim.hex > $(LANE_PROBE_FAULT)/tests/cases/onebank_stim.hex
	test $$(diff tests/cases/onebank_stim.hex $(LANE_PROBE_FAULT)/tests/cases/onebank_stim.hex | grep -c '^>') -eq 1
	if $(MAKE) -s -C $(LANE_PROBE_FAULT) BUILD=build_fault lane-probe > $(LANE_PROBE_FAULT).log 2>&1; then \
	  echo "lane-probe-selftest: the probe check passed vectors whose five-lane lead 60 section misses the state"; exit 1; \
	fi
	grep -q '^BENCH PASS' $(LANE_PROBE_FAULT)/build_fault/lane_probe/run.log
	grep "^LANE PROBE .*'$(LANE_PROBE_SECTION) 40'" $(LANE_PROBE_FAULT)/build_fault/lane_probe/run.log
	grep 'lane-probe: no lane reached the state in the five-lane section with lead 60' $(LANE_PROBE_FAULT).log
	@echo "lane-probe-selftest: the probe check fails on the faulty vectors, as it must"

# No beat and no record may be taken at a clk edge at which the core
# registers see their reset. The bench cannot see that edge, so the probe
# binds into the top and watches the core reset net. The resets run must
# offer a beat and a record at the first edge after a fall of rst_n.
RESET_PROBE_LOG := $(BUILD)/reset_probe/run.log

reset-probe: $(RTL_FILES) $(RTL_LIST) tb/talc_hpe_tb.sv tests/probes/talc_reset_probe.sv tests/cases/resets_stim.hex
	$(call run_bench_probe,$(RTL_LIST),tb/talc_hpe_tb.sv tests/probes/talc_reset_probe.sv,talc_hpe_tb,+test=resets,$(RESET_PROBE_LOG))
	grep -q '^BENCH PASS' $(RESET_PROBE_LOG) || { tail -5 $(RESET_PROBE_LOG); exit 1; }
	@grep '^RESET PROBE:' $(RESET_PROBE_LOG)
	@grep -q '^RESET PROBE: [1-9][0-9]* core resets, [1-9][0-9]* clk edges in reset checked, 0 transfers in reset, first edge after rst_n fell: [1-9][0-9]* beats, [1-9][0-9]* records$$' $(RESET_PROBE_LOG) \
	  || { echo "reset-probe: a transfer in core reset, or no reset with a beat and a record at its first edge"; exit 1; }

# The reset probe must fail on a copy whose core registers take the reset at
# the same edge as in_ready, which is then still 1 at that edge
RESET_PROBE_FAULT = $(BUILD)/reset_probe_fault
reset-probe-selftest:
	rm -rf $(RESET_PROBE_FAULT) && mkdir -p $(RESET_PROBE_FAULT)
	git ls-files -z | xargs -0 tar cf - | tar xf - -C $(RESET_PROBE_FAULT)
	cd $(RESET_PROBE_FAULT) && patch -s -p1 < tests/faults/core_reset_with_ports.patch
	if $(MAKE) -s -C $(RESET_PROBE_FAULT) BUILD=build_fault reset-probe > $(RESET_PROBE_FAULT).log 2>&1; then \
	  echo "reset-probe-selftest: the probe passed a design that accepts a beat in core reset"; exit 1; \
	fi
	grep -q 'beat accepted at a clk edge in core reset' $(RESET_PROBE_FAULT)/build_fault/reset_probe/run.log
	@echo "reset-probe-selftest: the probe fails on the faulty copy, as it must"

signoff-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_function

check-route: $(BUILD)/13_eco.odb scripts/check_route.py
	$(PYTHON) scripts/check_route.py --route $(BUILD)/12_route.rpt --eco $(BUILD)/13_eco.rpt --pending $(PENDING)

# The route check must fail on copies of the ECO report with a hold miss,
# an open supply pin and an illegal macro
ROUTE_FAULTS := 's/^(hold  fast +[-0-9.]+ +)[-0-9.]+$$/\1-3.0/' 's/^(open_supply +)0$$/\11/' 's/^(illegal_macros +)0$$/\11/'
check-route-selftest: $(BUILD)/13_eco.odb scripts/check_route.py
	@for fault in $(ROUTE_FAULTS); do \
	  sed -E "$$fault" $(BUILD)/13_eco.rpt > $(BUILD)/13_eco_fault.rpt; \
	  if cmp -s $(BUILD)/13_eco.rpt $(BUILD)/13_eco_fault.rpt; then \
	    echo "check-route-selftest: '$$fault' changed nothing in the report"; exit 1; \
	  fi; \
	  if $(PYTHON) scripts/check_route.py --route $(BUILD)/12_route.rpt --eco $(BUILD)/13_eco_fault.rpt --pending /dev/null; then \
	    echo "check-route-selftest: the route check passed the fault '$$fault'"; exit 1; \
	  fi; \
	done
	@echo "check-route-selftest: the route check fails on each faulty report, as it must"

# IR feed points follow the grid, so they are written from the placed DEF and
# held equal to the committed copy that sign-off reads.
power-sources: $(BUILD)/9_place.odb scripts/ir_sources.py
	$(PYTHON) scripts/ir_sources.py $(BUILD)/9_place.def --out $(BUILD)/power_sources.toml
	cmp $(BUILD)/power_sources.toml signoff/power_sources.toml \
	  || { echo "signoff/power_sources.toml differs from the grid: copy $(BUILD)/power_sources.toml"; exit 1; }

# The final netlist is shifted through every chain from the chain list
SCAN_SHIFT_DIR  = $(BUILD)/scan_shift
SCAN_SHIFT_PREP = $(PYTHON) tests/scan/scan_shift.py --netlist $(BUILD)/13_eco.v \
                  --chains $(BUILD)/scan_chains.txt --kit $(PLATFORM_DIR)/verilog/stdcell
SCAN_FAULTS    := bypass invert swap relist

.PHONY: scan-shift scan-shift-selftest scan-en-tree scan-en-tree-selftest

scan-shift: $(BUILD)/13_eco.odb
	$(SCAN_SHIFT_PREP) --out $(SCAN_SHIFT_DIR)
	$(call run_scan_shift,$(SCAN_SHIFT_DIR),$(SCAN_SHIFT_DIR)/run.log) || { tail -30 $(SCAN_SHIFT_DIR)/run.log; exit 1; }
	grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/run.log || { tail -30 $(SCAN_SHIFT_DIR)/run.log; exit 1; }
	@sed -n '/^chain  length/,/^SCAN SHIFT/p' $(SCAN_SHIFT_DIR)/run.log

# Each fault must fail chain 5 in the simulation itself, not by a crash or
# a time-out
scan-shift-selftest: $(BUILD)/13_eco.odb
	@for fault in $(SCAN_FAULTS); do \
	  folder=$(SCAN_SHIFT_DIR)_$$fault; \
	  $(SCAN_SHIFT_PREP) --out $$folder --fault $$fault --fault-chain 5 || exit 1; \
	  if $(call run_scan_shift,$$folder,$$folder/run.log); then \
	    echo "scan-shift-selftest: the shift simulation passed a netlist with a $$fault fault"; exit 1; \
	  fi; \
	  grep -Eq '^ +5 .* FAIL$$' $$folder/run.log && grep -Eq 'SCAN SHIFT FAIL: [0-9]+ of [0-9]+ chains wrong' $$folder/run.log \
	    || { echo "scan-shift-selftest: the $$fault run ended without failing chain 5"; tail -20 $$folder/run.log; exit 1; }; \
	  grep -E '^ +5 .* FAIL$$' $$folder/run.log; \
	  echo "scan-shift-selftest: chain 5 with the $$fault fault fails, as it must"; \
	done

SCAN_EN_FANOUT := $(shell sed -n 's/^set scan_en_max_fanout  *//p' flow/settings_post.tcl)

scan-en-tree: $(BUILD)/13_eco.odb
	$(PYTHON) tests/scan/scan_en_tree.py $(BUILD)/13_eco.v --max-fanout $(SCAN_EN_FANOUT)

# The tree check must fail on a copy where the port drives every enable pin
scan-en-tree-selftest: $(BUILD)/13_eco.odb
	sed -E 's/\.SE\([^)]*\)/.SE(scan_en)/' $(BUILD)/13_eco.v > $(BUILD)/13_eco_flat_scan_en.v
	if $(PYTHON) tests/scan/scan_en_tree.py $(BUILD)/13_eco_flat_scan_en.v --max-fanout $(SCAN_EN_FANOUT) > $(BUILD)/scan_en_tree_fault.log 2>&1; then \
	  echo "scan-en-tree-selftest: the tree check passed an enable without a tree"; exit 1; \
	fi
	grep 'scan_en_tree: FAIL .*above $(SCAN_EN_FANOUT)' $(BUILD)/scan_en_tree_fault.log
	@echo "scan-en-tree-selftest: the tree check fails on the unbuffered copy, as it must"

early: $(BUILD)/9_place.odb
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/9_place.def -j $(SIGNOFF_JOBS)

# The ECO netlist against the RTL with scan held off (equivalence), and its
# self-test on a faulty copy (equivalence-selftest), are ruled in tools/tools.mk.

# -----------------------------------------------------------------------------
# Mutant proofs
# -----------------------------------------------------------------------------

# Surviving mutants of sign-off, each proven against the original module as
# NAME:module:source:recorded verdict. The mutated copy is made in the build
# folder from tests/faults/NAME.patch. Sign-off mutates mutant 24 at one
# position of the unrolled loop, so the positions that the testbench misses
# are proven one by one beside the whole term. Since the line-end tables
# are resolved only where the state step reads them, the low-value entry of
# position 0 is read by nothing, and the mutants at x = 0 are equivalent.
MUTANT_PROOFS := mutant08_ack_clear:talc_ahb_core:rtl/talc_ahb_core.sv:equivalent \
                 mutant24_low_value:talc_lane_class:rtl/talc_lane_class.sv:different \
                 mutant24_x0_i0:talc_lane_class:rtl/talc_lane_class.sv:equivalent \
                 mutant24_x0_i1:talc_lane_class:rtl/talc_lane_class.sv:equivalent \
                 mutant24_x0_i2:talc_lane_class:rtl/talc_lane_class.sv:equivalent \
                 mutant24_x0_i3:talc_lane_class:rtl/talc_lane_class.sv:equivalent \
                 mutant24_x0_i4:talc_lane_class:rtl/talc_lane_class.sv:equivalent \
                 mutant24_x0_i5:talc_lane_class:rtl/talc_lane_class.sv:equivalent \
                 mutant24_x0_i6:talc_lane_class:rtl/talc_lane_class.sv:equivalent \
                 mutant24_x5_i5:talc_lane_class:rtl/talc_lane_class.sv:different \
                 mutant24_x6_i6:talc_lane_class:rtl/talc_lane_class.sv:different
MUTANT_FAULT  := ack_clear_at_once:talc_ahb_core:rtl/talc_ahb_core.sv:equivalent
MUTANT_DIR     = $(BUILD)/mutants

mutant_field  = $(word $(2),$(subst :, ,$(1)))
mutant_name   = $(call mutant_field,$(1),1)
mutant_source = $(MUTANT_DIR)/$(call mutant_name,$(1)).sv

# $(1) proof as in MUTANT_PROOFS
define mutant_copy
	@mkdir -p $(MUTANT_DIR)
	cp $(call mutant_field,$(1),3) $(call mutant_source,$(1))
	patch -s $(call mutant_source,$(1)) < tests/faults/$(call mutant_name,$(1)).patch
	! cmp -s $(call mutant_field,$(1),3) $(call mutant_source,$(1))
endef
mutant_run = $(call run_mutant_proof,$(MUTANT_DIR)/$(call mutant_name,$(1)),$(call mutant_name,$(1)),$(call mutant_field,$(1),2),$(abspath $(call mutant_field,$(1),3)),$(call mutant_field,$(1),4),$(abspath $(call mutant_source,$(1))))

define mutant_proof
.PHONY: mutant-proof-$(call mutant_name,$(1))
mutant-proof-$(call mutant_name,$(1)):
	$$(call mutant_copy,$(1))
	@$$(call mutant_run,$(1))
endef
$(foreach proof,$(MUTANT_PROOFS),$(eval $(call mutant_proof,$(proof))))

.PHONY: mutant-proofs mutant-proofs-selftest
mutant-proofs: $(foreach proof,$(MUTANT_PROOFS),mutant-proof-$(call mutant_name,$(proof)))

# A fault that cuts every answer to one cycle, recorded here as equivalent,
# must fail the proof and be found different
mutant-proofs-selftest:
	$(call mutant_copy,$(MUTANT_FAULT))
	@if $(call mutant_run,$(MUTANT_FAULT)); then \
	  echo "mutant-proofs-selftest: the proof passed a fault recorded as equivalent"; exit 1; \
	fi
	grep -q '^mutant-proof: $(call mutant_name,$(MUTANT_FAULT)) different ' $(MUTANT_DIR)/$(call mutant_name,$(MUTANT_FAULT))/verdict.txt
	@echo "mutant-proofs-selftest: the proof finds the fault different, as it must"

ci: test-model stack-selftest check-layers-selftest size-report size-report-selftest fourstate fourstate-selftest reset-cone reset-cone-selftest lane-probe lane-probe-selftest reset-probe reset-probe-selftest signoff-function place check-floorplan check-floorplan-selftest check-pins check-pins-selftest unit-picture unit-picture-selftest power-sources gds check-route check-route-selftest scan-shift scan-shift-selftest scan-en-tree scan-en-tree-selftest check-vt-share check-vt-share-selftest check-abstract check-abstract-selftest check-models check-models-selftest check-sdc check-sdc-selftest equivalence mutant-proofs mutant-proofs-selftest early

# -----------------------------------------------------------------------------
# Final layout checks and sign-off
# -----------------------------------------------------------------------------

.PHONY: check-vt-share check-vt-share-selftest signoff

check-vt-share: $(BUILD)/13_eco.odb scripts/check_vt_share.py
	$(PYTHON) scripts/check_vt_share.py --netlist $(BUILD)/13_eco.v --report $(BUILD)/13_eco.rpt

# The share check must fail on a made-up layout whose logic is 30% SLVT,
# though fill brings the share of every cell down to 25%.
VT_SELFTEST = $(BUILD)/vt_selftest
check-vt-share-selftest: scripts/check_vt_share.py
	rm -rf $(VT_SELFTEST) && mkdir -p $(VT_SELFTEST)
	{ echo 'module talc_hpe (a, y);'; echo ' input a;'; echo ' output y;'; \
	  for n in 0 1 2 3 4 5 6; do echo " INVx1_ASAP7_75t_L lvt_$$n (.A(a), .Y(y));"; done; \
	  for n in 0 1 2; do echo " INVx1_ASAP7_75t_SL slvt_$$n (.A(a), .Y(y));"; done; \
	  for n in 0 1; do echo " FILLER_ASAP7_75t_R fill_$$n ();"; done; \
	  echo 'endmodule'; } > $(VT_SELFTEST)/fault.v
	printf 'vt_L_pct        58.3\nvt_R_pct        16.7\nvt_SL_pct       25.0\n' > $(VT_SELFTEST)/fault.rpt
	if $(PYTHON) scripts/check_vt_share.py --netlist $(VT_SELFTEST)/fault.v --report $(VT_SELFTEST)/fault.rpt \
	  > $(VT_SELFTEST)/fault.log; then \
	  cat $(VT_SELFTEST)/fault.log; echo "check-vt-share-selftest: the share check passed 30% SLVT"; exit 1; \
	fi
	cat $(VT_SELFTEST)/fault.log
	grep -q 'SLVT is 30.0% of 10 logic cells, over 25%' $(VT_SELFTEST)/fault.log
	@echo "check-vt-share-selftest: the share check fails on the made-up layout, as it must"

# Own checks of what sign-off does not measure. Each runs even when one
# before it fails, and one that fails is open only while signoff/pending
# lists its target.
OWN_CHECKS := check-floorplan check-pins power-sources check-route clock-report fourstate reset-cone \
              check-vt-share check-abstract check-models check-sdc scan-shift scan-en-tree equivalence

# From a clean checkout this builds every stage to the GDS and the views.
# Only SIGNOFF PASS with every own check passing signs the design off. The
# run rewrites runs/signoff.csv, which is committed after it. The command
# stands on a recipe line of its own, so that make -n never starts it.
#
# make signoff RELEASE=1 applies the release bars instead (signoff run
# --release): an open item then fails, and the figures are compared with
# runs/signoff.csv rather than written to it.
OWN_FAILED   = $(BUILD)/own_checks_failed.txt
SIGNOFF_MODE = $(if $(RELEASE),--release,--record)
signoff: gds views
	@mkdir -p $(BUILD) && : > $(OWN_FAILED); \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { $(call open_if_pending,$$check) || true; echo $$check >> $(OWN_FAILED); }; \
	done
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_MODE) 2>&1 | tee $(BUILD)/signoff.log
	@verdict=$$(grep '^SIGNOFF ' $(BUILD)/signoff.log | tail -1); failed=$$(tr '\n' ' ' < $(OWN_FAILED)); \
	echo "signoff: $${verdict:-no verdict}, own checks failing: $${failed:-none}"; \
	[ "$$(echo "$$verdict" | awk '{print $$1, $$2}')" = "SIGNOFF PASS" ] && [ -z "$$failed" ]
