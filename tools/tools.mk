# =============================================================================
# tools.mk : tool invocations of the build
# =============================================================================

THREADS        ?= 8

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR        := $(PLATFORM_DIR)/lib/NLDM

# Slow corner, LVT first since the first Vt named gives the registers
SLOW_VTS       ?= LVT RVT SLVT
slow_libs       = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
fast_libs       = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_FF_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_FF_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_FF_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_FF_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_FF_nldm_220123.lib
SLOW_LIBS      := $(foreach vt,$(SLOW_VTS),$(call slow_libs,$(vt)))
FAST_LIBS      := $(foreach vt,$(SLOW_VTS),$(call fast_libs,$(vt)))
MACRO_LIBS     := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
typical_libs    = $(subst _SS_,_TT_,$(call slow_libs,$(1)))
TYPICAL_LIBS   := $(foreach vt,$(SLOW_VTS),$(call typical_libs,$(vt)))
ECO_SPEF_DIR   ?=

CELL_LEFS      := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS     := $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# -----------------------------------------------------------------------------
# Synthesis (gatesyn)
# -----------------------------------------------------------------------------

# $(1) output folder, $(2) RTL files, $(3) SDC, $(4) technology LEF
define run_synthesis
	@echo "synthesis: $(TOP) into $(1)"
	@mkdir -p $(1)
	@SYNTH_TOP=$(TOP) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(1) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(4) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_THREADS=$(THREADS) \
	gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
endef

# -----------------------------------------------------------------------------
# Layout (laypnr)
# -----------------------------------------------------------------------------

# The stage scripts read their inputs from the environment set here.
# $(1) stage script, $(2) log file, $(3) more environment settings
define run_layout
	@echo "layout: $(1)"
	@$(3) FLOW_THREADS=$(THREADS) FLOW_BUILD=$(FLOW_BUILD) FLOW_STACK=$(STACK_DIR) \
	FLOW_NETLIST=$(NETLIST) FLOW_SDC_FUNC=$(abspath constraints/$(TOP)_func.sdc) \
	FLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FLOW_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	FLOW_LIBS_FAST="$(FAST_LIBS) $(MACRO_LIBS)" FLOW_LIBS_TYPICAL="$(TYPICAL_LIBS) $(MACRO_LIBS)" \
	ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	laypnr -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# Pictures come from OpenROAD, which can read the DEF that laypnr writes.
# $(1) script, $(2) DEF, $(3) PNG
define run_picture
	@echo "picture: $(3)"
	@QT_QPA_PLATFORM=offscreen FLOW_STACK=$(STACK_DIR) FLOW_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	PICTURE_DEF=$(2) PICTURE_PNG=$(3) \
	openroad -no_init -no_splash -threads 4 -exit $(1) > $(3).log 2>&1 \
	  || { tail -30 $(3).log; exit 1; }
endef

# -----------------------------------------------------------------------------
# Tool check
# -----------------------------------------------------------------------------

.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr openroad eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(or $(PYTHON_EXE),python3) -c "import klayout.db" || { echo "missing KLayout Python module"; exit 1; }
	@gatesyn --version | head -1
	@laypnr --version | head -1
	@eqcheck --version | head -1

# -----------------------------------------------------------------------------
# Four-state simulation (poppy)
# -----------------------------------------------------------------------------

SIM_MODELS     := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
                  tb/models/ICGx1_ASAP7_75t_L.sv

# $(1) RTL option file, $(2) bench files, $(3) bench top, $(4) log file
define run_fourstate
	mkdir -p $(dir $(4))
	poppy sim --threads 4 -f $(1) $(SIM_MODELS) $(2) --top $(3) --seed 1 > $(4) 2>&1 \
	  || { tail -30 $(4); exit 1; }
endef

# The bench with probes bound into the RTL, for one run
# $(1) RTL option file, $(2) bench and probe files, $(3) bench top,
# $(4) plusargs, $(5) log file
define run_bench_probe
	mkdir -p $(dir $(5))
	poppy sim --threads 4 -f $(1) $(SIM_MODELS) $(2) --top $(3) --timescale 1ns/1ps \
	  --seed 1 $(4) > $(5) 2>&1 || { tail -30 $(5); exit 1; }
endef

# -----------------------------------------------------------------------------
# Scan shift simulation of the final netlist (poppy)
# -----------------------------------------------------------------------------

SCAN_SHIFT_MODELS  := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
SCAN_SHIFT_TIMEOUT ?= 1200

# Zero-delay run from X. The exit status is left to the caller, since the
# self-test expects a failure.
# $(1) folder with netlist.f and chains.svh, $(2) log file
run_scan_shift = timeout $(SCAN_SHIFT_TIMEOUT) poppy sim --threads 4 -nospecify -f $(1)/netlist.f \
                 $(SCAN_SHIFT_MODELS) +incdir+$(1) tests/scan/talc_hpe_scan_tb.sv \
                 --top talc_hpe_scan_tb --seed 1 > $(2) 2>&1

# -----------------------------------------------------------------------------
# Equivalence (eqcheck)
# -----------------------------------------------------------------------------

EQCHECK_JOB     := tools/eqcheck_job.py
EQCHECK_BUDGET  ?= 1800
EQCHECK_THREADS ?= $(THREADS)
EQCHECK_CLOCKS  := clk hclk
EQCHECK_RESETS  := rst_n=0 hresetn=0
EQCHECK_PORTS   := scan_out

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved build folder with every input in in/.
# The RTL reads counter 7 of the fabric, which does not exist, as x, so the
# job takes x of the reference as don't care.
# $(1) work folder, $(2) netlist, $(3) more options of the netlist copy
define run_eqcheck
	@echo "equivalence: $(2) against the RTL"
	@rm -rf $(1) && mkdir -p $(1)/in
	@set -e; work=$$(cd $(1) && pwd -P); \
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  $(addprefix --remove-port ,$(EQCHECK_PORTS)) --findings $$work/in/ref.findings \
	  -o $$work/in/ref.v $(RTL_FILES) > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; exit 1; }; \
	grep -E '^(x|z|undriven|full_case|parallel_case) ' $$work/in/ref.findings | sed 's/^/  reference: /'; \
	$(PYTHON) $(EQCHECK_JOB) netlist $(2) $$work/in/net.v $(addprefix --remove-port ,$(EQCHECK_PORTS)) $(3); \
	cp -al $(SYNTH_DIR)/hints $$work/in/hints 2> /dev/null || cp -r $(SYNTH_DIR)/hints $$work/in/hints; \
	$(PYTHON) $(EQCHECK_JOB) job $$work/job.yaml --golden in/ref.v --candidate in/net.v \
	  --boxes in/ref.v.boxes --top $(TOP) --hints in/hints --budget $(EQCHECK_BUDGET) \
	  --threads $(EQCHECK_THREADS) $(addprefix --clock ,$(EQCHECK_CLOCKS)) --constant scan_en=0 \
	  $(addprefix --reset ,$(EQCHECK_RESETS)) --unset-registers chosen_after_reset \
	  --golden-x dont_care $(SLOW_LIBS) $(MACRO_LIBS); \
	cd $$work; \
	eqcheck --config job.yaml > run.log 2>&1 && echo 0 > exit_code || echo $$? > exit_code; \
	grep -E 'Verdict|diagnosis' run.log | cut -c1-400 | sed 's/^/  /'
endef

.PHONY: equivalence equivalence-selftest

# The netlist of the ECO stage against the RTL, with scan held off
equivalence: $(BUILD)/13_eco.odb $(NETLIST)
	$(call run_eqcheck,$(BUILD)/eqcheck,$(FLOW_BUILD)/13_eco.v)
	$(PYTHON) $(EQCHECK_JOB) verdict $(BUILD)/eqcheck/report.json $$(cat $(BUILD)/eqcheck/exit_code)

# The same job must find the difference in a copy with one inverter made a
# buffer, the first that feeds an output port
equivalence-selftest: EQCHECK_BUDGET = 900
equivalence-selftest: $(BUILD)/13_eco.odb $(NETLIST)
	$(call run_eqcheck,$(BUILD)/eqcheck_fault,$(FLOW_BUILD)/13_eco.v,--fault)
	@if $(PYTHON) $(EQCHECK_JOB) verdict $(BUILD)/eqcheck_fault/report.json $$(cat $(BUILD)/eqcheck_fault/exit_code); then \
	  echo "equivalence-selftest: the check passed a netlist with an inverter made a buffer"; exit 1; \
	fi
	$(PYTHON) $(EQCHECK_JOB) verdict --difference $(BUILD)/eqcheck_fault/report.json $$(cat $(BUILD)/eqcheck_fault/exit_code)
	@echo "equivalence-selftest: the check fails on the faulty netlist, as it must"

# -----------------------------------------------------------------------------
# Mutant proofs at module scope (eqcheck, or Yosys and ABC)
# -----------------------------------------------------------------------------

MUTANT_BUDGET  ?= 600
MUTANT_PERIOD  := 870
MUTANT_MITER   := tools/mutant_miter.tcl

# On talc_ahb_core eqcheck's register pairing finds no relation and ends
# with exit 2, because the proof needs an invariant (ack and rdata are 0 in
# IDLE and BUSY). Its proofs run as a miter under ABC's pdr instead.
MUTANT_ENGINE_talc_ahb_core := miter
mutant_engine = $(or $(MUTANT_ENGINE_$(1)),eqcheck)

# Each run ends in one line "mutant-proof: NAME VERDICT in N s", with VERDICT
# equivalent, different or undecided, and fails unless VERDICT is $(5). It is
# one subshell, so that a self-test can expect it to fail.
# $(1) work folder, $(2) name, $(3) top module, $(4) original source,
# $(5) recorded verdict, $(6) mutated source
run_mutant_proof = ( set -e; rm -rf $(1); mkdir -p $(1)/in; \
	work=$$(cd $(1) && pwd -P); start=$$(date +%s); \
	$(call mutant_$(call mutant_engine,$(3)),$(3),$(4),$(6)); \
	echo "mutant-proof: $(2) $$verdict in $$(( $$(date +%s) - start )) s" | tee $$work/verdict.txt; \
	[ "$$verdict" = "$(5)" ] || { echo "mutant-proof: $(2) is recorded as $(5)"; exit 1; } )

# Golden is the reference of the original module, candidate a synthesis of
# the mutated copy. The copy is also proven against its own reference, so a
# difference cannot come from synthesis.
mutant_eqcheck = \
	gatesyn ref --top $(1) --findings $$work/in/ref.findings -o $$work/in/ref.v $(2) > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; exit 1; }; \
	gatesyn ref --top $(1) -o $$work/in/self.v $(3) > $$work/self_ref.log 2>&1 \
	  || { tail -20 $$work/self_ref.log; exit 1; }; \
	gatesyn --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) --threads 1 --period $(MUTANT_PERIOD) \
	  --same-polarity --registers keep --dont-use 'SDF*' --dont-use 'ICG*' \
	  --stages $$work/in/stages -o $$work/in/net.v $(3) > $$work/synth.log 2>&1 \
	  || { tail -20 $$work/synth.log; exit 1; }; \
	for golden in ref self; do \
	  $(PYTHON) $(EQCHECK_JOB) job $$work/$$golden.yaml --golden in/$$golden.v --candidate in/net.v \
	    --boxes in/$$golden.v.boxes --top $(1) --hints in/stages --budget $(MUTANT_BUDGET) --threads 1 \
	    --clock clk --golden-x dont_care --report $$golden.json --log $$golden.eqcheck.log $(SLOW_LIBS); \
	  (cd $$work && eqcheck --config $$golden.yaml > $$golden.out 2>&1 && echo 0 > $$golden.exit || echo $$? > $$golden.exit); \
	done; \
	$(PYTHON) $(EQCHECK_JOB) verdict $$work/self.json $$(cat $$work/self.exit) \
	  || { echo "mutant-proof: the synthesis of the mutated copy is not proven equal to it"; exit 1; }; \
	verdict=$$($(PYTHON) $(EQCHECK_JOB) outcome $$work/ref.json $$(cat $$work/ref.exit))

# Both copies start from the all-zero state, which a reset reaches, and rst
# stays a free input. ABC's verdict lines are read as they are printed.
mutant_miter = \
	MITER_TOP=$(1) MITER_GOLDEN=$(2) MITER_MUTANT=$(3) MITER_AIGER=$$work/miter.aig \
	  yosys -q -l $$work/miter.log -c $(MUTANT_MITER) > /dev/null 2>&1 || { tail -20 $$work/miter.log; exit 1; }; \
	timeout $(MUTANT_BUDGET) yosys-abc -c "read_aiger $$work/miter.aig; print_stats; strash; pdr -T $(MUTANT_BUDGET)" \
	  > $$work/pdr.log 2>&1 || true; \
	if grep -q '^Property proved' $$work/pdr.log; then verdict=equivalent; \
	elif grep -q 'was asserted in frame' $$work/pdr.log; then verdict=different; \
	else verdict=undecided; fi; \
	grep -E '^Property proved|was asserted in frame|^Invariant' $$work/pdr.log | sed 's/^/  /'
