SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/mgc.toml
PLACED_DB := build/flow/results/asap7/mgc/base/3_3_place_gp.odb
FINAL_DB := build/flow/results/asap7/mgc/base/6_final.odb
SIGNOFF_OUT := build/signoff/mgc

.PHONY: all bench mutants function early ci ci-flow model lint scan-sim bist-sim four-state-sim clock-report views views-check signoff clean

all: flow-final

include flow/Makefile.inc
include flow/eco.mk

# function
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

# bench, coverage and mutants, which ci runs from rtl freeze on
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# The clock gate wrapper's ICGx1 cell is read from the kit's cell model as a library. That
# model sets a timescale and the RTL does not, so the lint is given the same one.
LINT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Kit cells are instantiated only in the wrappers, in the release and in the patched copy.
KIT_CELL_WRAPPERS := mgc_clock_gate.sv mgc_sram_256x128.sv mgc_sram_64x256.sv mgc_regfile_128x64.sv mgc_keep_buffer.sv

lint: $(FLOW_STAMPS)/eco_src.$(ECO_SRC_KEY)
	verilator --lint-only -Wall --timescale 1ns/10ps --top-module mgc -Irtl rtl/lint.vlt \
	  $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  model/macro/macro_clocks.sv model/macro/*.v -v $(LINT_CELLS)
	python3 scripts/check_kit_cells.py design.json $(KIT_CELL_WRAPPERS)
	python3 scripts/check_kit_cells.py $(ECO_SRC)/design.json $(KIT_CELL_WRAPPERS)

# own netlist simulations on the final netlist, outside ci
scan-sim: flow-final
	DATABASE=$(FINAL_DB) CHAINS=$(FLOW_RESULTS)/mgc_chains.txt WORK=build/netsim/scan THREADS=$(FLOW_THREADS) \
	  scripts/scan_shift_sim.sh

bist-sim: flow-final
	DATABASE=$(FINAL_DB) WORK=build/netsim/bist THREADS=$(FLOW_THREADS) scripts/bist_sim.sh

four-state-sim: flow-final
	DATABASE=$(FINAL_DB) WORK=build/netsim/four_state scripts/four_state_sim.sh

# insertion delay, skew and interface spread for each mode and corner, on the
# parasitics that the sign-off run extracted
clock-report: flow-final
	mkdir -p build/clocks
	for mode in func shift capture bist; do for corner in slow fast; do \
	  libs=$$(if [ $$corner = slow ]; then $(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p'; \
	          else $(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p'; fi); \
	  LIB_FILES="$$libs" DATABASE=$(FINAL_DB) MODE_SDC=constraints/$$mode.sdc MODE=$$mode CORNER=$$corner \
	    SPEF=$(SIGNOFF_OUT)/parasitics/$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi).spef \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 REPORT=build/clocks/$$mode.$$corner.rpt \
	    openroad -threads 4 -no_init -exit scripts/clock_report.tcl > build/clocks/$$mode.$$corner.log 2>&1 || exit 1; \
	  cat build/clocks/$$mode.$$corner.rpt; \
	done; done

# hand-off views: GDS, LEF, netlist, SPEF, a max and a min Liberty at each
# corner, SDC for each mode, chain description, then the read-back that the
# chip will run
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4
# left empty for a placed database, whose views then take the placement estimate
VIEWS_RCX ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
# outline fixed at rtl freeze
VIEWS_DIE := 200.556 320.760
slow_libs = $$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
fast_libs = $$($(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')

views: flow-final
	mkdir -p $(VIEWS_DIR)
	for corner in slow fast; do \
	  libs=$$(if [ $$corner = slow ]; then echo $(slow_libs); else echo $(fast_libs); fi); \
	  CORNER=$$corner LIB_FILES="$$libs" DATABASE=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) \
	    $(if $(VIEWS_RCX),RCX_RULES=$(VIEWS_RCX)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -threads $(VIEWS_THREADS) -no_init -exit flow/views.tcl > $(VIEWS_DIR)/parasitics_$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift capture bist; do \
	  MODE=$$mode SLOW_LIB_FILES="$(slow_libs)" FAST_LIB_FILES="$(fast_libs)" DATABASE=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) \
	    openroad -threads $(VIEWS_THREADS) -no_init -exit flow/views_sdc.tcl > $(VIEWS_DIR)/sdc_$$mode.log 2>&1 || exit 1; \
	done
	for corner in slow fast; do \
	  libs=$$(if [ $$corner = slow ]; then echo $(slow_libs); else echo $(fast_libs); fi); \
	  for delay in max min; do \
	    CORNER=$$corner DELAY=$$delay LIB_FILES="$$libs" DATABASE=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) \
	      openroad -threads $(VIEWS_THREADS) -no_init -exit flow/views_model.tcl > $(VIEWS_DIR)/model_$${corner}_$$delay.log 2>&1 || exit 1; \
	  done; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/mgc.gds
	cp $(FLOW_RESULTS)/mgc_chains.txt $(VIEWS_DIR)/
	$(MAKE) views-check

# The views are read back as delivered: LEF and Liberty against the die and
# each other, the max and min models against the late and early flat timing of
# the netlist with the same SPEF and SDC, the GDS against the LEF, and the
# LEF's opening below M5 against the keep-out of the database.
views-check:
	mkdir -p $(VIEWS_DIR)/check
	for corner in slow fast; do \
	  libs=$$(if [ $$corner = slow ]; then echo $(slow_libs); else echo $(fast_libs); fi); \
	  CORNER=$$corner LIB_FILES="$$libs" VIEWS_DIR=$(VIEWS_DIR) FIGURES=$(VIEWS_DIR)/check/flat_$$corner.txt \
	    LEF_FILES="$$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	    openroad -threads $(VIEWS_THREADS) -no_init -exit scripts/port_timing.tcl > $(VIEWS_DIR)/check/flat_$$corner.log 2>&1 || exit 1; \
	  ! grep -E "STA-[0-9]+\] [a-z_]+ '[^']*' not found" $(VIEWS_DIR)/check/flat_$$corner.log || exit 1; \
	  CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) FIGURES=$(VIEWS_DIR)/check/flat_$$corner.txt WORK=$(VIEWS_DIR)/check \
	    TECH_LEF=$$($(ORFS) print-TECH_LEF | sed 's/^TECH_LEF: //') DIE_SIZE="$(VIEWS_DIE)" \
	    openroad -threads $(VIEWS_THREADS) -no_init -exit scripts/read_views.tcl 2>&1 | tee $(VIEWS_DIR)/check/read_views_$$corner.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
	done
	$(PYTHON_EXE) scripts/read_gds.py $(VIEWS_DIR)/mgc.gds $(VIEWS_DIR)/mgc.lef
	DATABASE=$(FINAL_DB) LEF=$(VIEWS_DIR)/mgc.lef TECH_LEF=$$($(ORFS) print-TECH_LEF | sed 's/^TECH_LEF: //') \
	  openroad -python -exit scripts/check_lef_keepout.py

# the whole design from a clean checkout to GDS, the sign-off command and the
# project's own checks, for release 1.1 and then for the release 1.2 ECO;
# hours, outside ci
# The netlist simulations run beside the sign-off command, and every later
# check runs even when an earlier one fails, so that one run reports them all.
signoff: flow-final
	status=0; \
	$(MAKE) --output-sync=target -j2 signoff-run netlist-sims || status=1; \
	python3 scripts/check_macro_power.py $(SIGNOFF_OUT)/power/instances.tsv || status=1; \
	FLOORPLAN_DB=$(FLOW_RESULTS)/2_1_floorplan.odb PLACED_DB=$(FINAL_DB) FINAL=1 \
	  CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl || status=1; \
	DATABASE=$(FINAL_DB) openroad -python -exit scripts/check_keepout.py || status=1; \
	$(MAKE) clock-report || status=1; \
	python3 -c "import json,sys; v=json.load(open('$(SIGNOFF_OUT)/report.json'))['verdict']; print(v); sys.exit(v != 'PASS')" || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

.PHONY: signoff-run netlist-sims
signoff-run: flow-final
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) --record || true

netlist-sims: flow-final
	$(MAKE) -k scan-sim bist-sim four-state-sim

# protocol models, outside ci
model:
	$(MAKE) -C model/murphi

# constraints and taps on the placed database
early: flow-global-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB)

# the test command of the README
# The function checks run beside the flow. The flow's own make calls are held to
# one job, because ORFS names several steps in one call and would start them
# together under a job server. Metrics reports are skipped, which leaves every
# database unchanged.
ci: lint
	SKIP_REPORT_METRICS=1 $(MAKE) --output-sync=target -j3 function eco-function ci-flow

ci-flow:
	$(MAKE) -j1 flow-ci
	$(MAKE) -j1 early

clean:
	rm -rf build/flow build/signoff
