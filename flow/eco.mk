# Release 1.2 is an ECO on release 1.1's final database. The patches in eco/
# go onto a copy of the sources, the copy is synthesized with the release's
# settings, and the difference is implemented by script in a build folder of
# its own, so the release's build is never written.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/mgc/base
ECO_REPORTS := $(ECO_FLOW)/reports/asap7/mgc/base
ECO_DB := $(ECO_RESULTS)/6_final.odb
ECO_CHAINS := $(ECO_RESULTS)/mgc_chains.txt
ECO_SIGNOFF_CONFIG := signoff/mgc_eco.toml
ECO_SIGNOFF_OUT := build/signoff/mgc-eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

ECO_SRC_KEY := $(shell (cat $(ECO_PATCHES) design.json rtl/* tb/* model/*.sv flow/config.mk flow/synth_canonicalize.tcl \
  flow/scan_swap.tcl $(FLOW_SDC) constraints/mgc_*.tcl; echo "$(FLOW_DONT_USE)") | sha256sum | cut -c1-16)
ECO_SYNTH_KEY := $(shell echo $(ECO_SRC_KEY) | sha256sum | cut -c1-16)
ECO_STAGE_KEY := $(shell echo $(FINAL_KEY) $(ECO_SYNTH_KEY) | cat - flow/eco_registers.py flow/eco_netlist.py \
  flow/eco_functional.tcl flow/eco_extract.tcl flow/fastroute.tcl flow/final.tcl scripts/write_chains.py | sha256sum | cut -c1-16)

ORFS_ECO_SYNTH := env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(ECO_SRC)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_FLOW) NUM_CORES=$(FLOW_THREADS) \
  SDC_FILE=$(CURDIR)/$(ECO_SRC)/$(FLOW_SDC) DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS_ECO := $(subst WORK_HOME=$(CURDIR)/$(FLOW_BUILD),WORK_HOME=$(CURDIR)/$(ECO_FLOW),$(ORFS_BACKEND))
eco_lib_files = $$($(ORFS_BACKEND) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')
eco_setting = $$($(ORFS_BACKEND) print-$(1) | sed -n 's/^$(1): //p')
eco_layers = MIN_ROUTING_LAYER="$(call eco_setting,MIN_ROUTING_LAYER)" MAX_ROUTING_LAYER="$(call eco_setting,MAX_ROUTING_LAYER)" \
  MIN_CLK_ROUTING_LAYER="$(call eco_setting,MIN_CLK_ROUTING_LAYER)"

.PHONY: eco-src eco-synth eco-flow eco-function eco-bench eco-scan-sim eco-bist-sim eco-four-state-sim eco-clock-report eco-views
.PHONY: eco-signoff eco-signoff-run eco-netlist-sims eco-picture
eco-src: $(FLOW_STAMPS)/eco_src.$(ECO_SRC_KEY)
eco-synth: $(FLOW_STAMPS)/eco_synth.$(ECO_SYNTH_KEY)
eco-flow: $(FLOW_STAMPS)/eco_functional.$(ECO_STAGE_KEY)

# patched copy
# The copy's design description names the copy's files, since sign-off reads
# every path from the project's root.
$(FLOW_STAMPS)/eco_src.$(ECO_SRC_KEY):
	mkdir -p $(FLOW_STAMPS)
	rm -f $(FLOW_STAMPS)/eco_src.*
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model flow constraints design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c "import json; path = '$(ECO_SRC)/design.json'; design = json.load(open(path)); \
	  local = lambda name: '$(ECO_SRC)/' + name; \
	  design['files'] = [local(name) for name in design['files']]; \
	  design['bench']['files'] = [local(name) for name in design['bench']['files']]; \
	  design['model'] = local(design['model']); \
	  json.dump(design, open(path, 'w'), indent=2)"
	touch $@

$(FLOW_STAMPS)/eco_synth.$(ECO_SYNTH_KEY): $(FLOW_STAMPS)/eco_src.$(ECO_SRC_KEY)
	rm -f $(FLOW_STAMPS)/eco_synth.*
	$(call flow_timed,YOSYS_MAX_THREADS=$(FLOW_THREADS) $(ORFS_ECO_SYNTH) do-yosys-canonicalize do-yosys do-1_synth,eco_synth)
	touch $@

# The ECO stage: changed registers, the edits, placement, repair and route of
# the new cells, then the release's final stage in the ECO's folder. The
# chain description written by the stitch step must match the one written
# again from the final database.
$(FLOW_STAMPS)/eco_functional.$(ECO_STAGE_KEY): $(FLOW_STAMPS)/final.$(FINAL_KEY) $(FLOW_STAMPS)/eco_synth.$(ECO_SYNTH_KEY)
	rm -f $(FLOW_STAMPS)/eco_functional.*
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_*
	$(call flow_timed,RELEASE_DIR=. PATCHED_DIR=$(ECO_SRC) WORK=$(ECO_BUILD)/registers OUTPUT=$(ECO_BUILD)/registers.txt \
	  RELEASE_NETS=$(ECO_BUILD)/release_nets.txt python3 flow/eco_registers.py && \
	  DATABASE=$(FINAL_DB) NETLIST=$(ECO_RESULTS)/1_2_yosys.v REGISTERS=$(ECO_BUILD)/registers.txt \
	  RELEASE_NETS=$(ECO_BUILD)/release_nets.txt \
	  CHAINS=$(FLOW_RESULTS)/mgc_chains.txt EXPECTED_CHAINS=$(ECO_CHAINS) OUTPUT=$(ECO_BUILD)/edits.tcl \
	  openroad -python -exit flow/eco_netlist.py > $(ECO_BUILD)/eco_netlist.log 2>&1 && \
	  DATABASE=$(FINAL_DB) OUTPUT=$(ECO_BUILD)/eco_1.odb EDITS=$(ECO_BUILD)/edits.tcl LOG=$(ECO_BUILD)/eco_1.log \
	  FLOW_SDC=$(FLOW_SDC) REPORT_DIR=$(ECO_REPORTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  SLOW_LIB_FILES="$(call eco_lib_files,SLOW)" FAST_LIB_FILES="$(call eco_lib_files,FAST)" \
	  FILL_CELLS="$(call eco_setting,FILL_CELLS)" $(eco_layers) \
	  openroad -threads $(FLOW_THREADS) -no_init -exit flow/eco_functional.tcl > $(ECO_BUILD)/eco_1.log 2>&1 && \
	  DATABASE=$(ECO_BUILD)/eco_1.odb SPEF=$(ECO_BUILD)/eco_1.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -threads $(FLOW_THREADS) -no_init -exit flow/eco_extract.tcl > $(ECO_BUILD)/eco_1_extract.log 2>&1 && \
	  DATABASE=$(ECO_BUILD)/eco_1.odb SPEF=$(ECO_BUILD)/eco_1.spef OUTPUT=$(ECO_RESULTS)/5_route.odb LOG=$(ECO_BUILD)/eco_2.log \
	  FLOW_SDC=$(FLOW_SDC) REPORT_DIR=$(ECO_REPORTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  SLOW_LIB_FILES="$(call eco_lib_files,SLOW)" FAST_LIB_FILES="$(call eco_lib_files,FAST)" \
	  FILL_CELLS="$(call eco_setting,FILL_CELLS)" $(eco_layers) \
	  openroad -threads $(FLOW_THREADS) -no_init -exit flow/eco_functional.tcl > $(ECO_BUILD)/eco_2.log 2>&1 && \
	  cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
	  $(ORFS_ECO) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  DATABASE=$(ECO_DB) CHAINS=$(ECO_BUILD)/chains_from_database.txt openroad -python -exit scripts/write_chains.py && \
	  diff <(grep -v '^#' $(ECO_CHAINS)) <(grep -v '^#' $(ECO_BUILD)/chains_from_database.txt),eco_functional)
	touch $@

# bench, coverage and mutants of the patched copy, which ci runs
eco-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mgc-eco-function

# own checks on the ECO's final netlist
eco-scan-sim: eco-flow
	DATABASE=$(ECO_DB) CHAINS=$(ECO_CHAINS) WORK=build/netsim/eco_scan THREADS=$(FLOW_THREADS) scripts/scan_shift_sim.sh

eco-bist-sim: eco-flow
	DATABASE=$(ECO_DB) WORK=build/netsim/eco_bist THREADS=$(FLOW_THREADS) scripts/bist_sim.sh

eco-four-state-sim: eco-flow
	DATABASE=$(ECO_DB) WORK=build/netsim/eco_four_state scripts/four_state_sim.sh

eco-clock-report: eco-flow
	mkdir -p build/eco_clocks
	for mode in func shift capture bist; do for corner in slow fast; do \
	  libs=$$(if [ $$corner = slow ]; then $(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p'; \
	          else $(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p'; fi); \
	  LIB_FILES="$$libs" DATABASE=$(ECO_DB) MODE_SDC=constraints/$$mode.sdc MODE=$$mode CORNER=$$corner \
	    SPEF=$(ECO_SIGNOFF_OUT)/parasitics/$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi).spef \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 REPORT=build/eco_clocks/$$mode.$$corner.rpt \
	    openroad -threads 4 -no_init -exit scripts/clock_report.tcl > build/eco_clocks/$$mode.$$corner.log 2>&1 || exit 1; \
	  cat build/eco_clocks/$$mode.$$corner.rpt; \
	done; done

eco-views: eco-flow
	$(MAKE) views FINAL_DB=$(ECO_DB) FLOW_RESULTS=$(ECO_RESULTS) VIEWS_DIR=build/eco_views

eco-signoff-run: eco-flow
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) --record || true

eco-netlist-sims: eco-flow
	$(MAKE) -k eco-scan-sim eco-bist-sim eco-four-state-sim

# the ECO's sign-off command and the project's own checks, as for the release
eco-signoff: eco-flow
	status=0; \
	$(MAKE) --output-sync=target -j2 eco-signoff-run eco-netlist-sims || status=1; \
	python3 scripts/check_macro_power.py $(ECO_SIGNOFF_OUT)/power/instances.tsv --config signoff/mgc_eco.toml || status=1; \
	FLOORPLAN_DB=$(FLOW_RESULTS)/2_1_floorplan.odb PLACED_DB=$(ECO_DB) FINAL=1 \
	  CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl || status=1; \
	DATABASE=$(ECO_DB) openroad -python -exit scripts/check_keepout.py || status=1; \
	$(MAKE) eco-clock-report || status=1; \
	python3 -c "import json,sys; v=json.load(open('$(ECO_SIGNOFF_OUT)/report.json'))['verdict']; print(v); sys.exit(v != 'PASS')" || status=1; \
	exit $$status

# layout picture with the ECO's new cells marked
eco-picture: eco-flow
	DATABASE=$(ECO_DB) BOXES=$(ECO_BUILD)/6_final.boxes NEW_CELLS="eco_* u_apb_regs.slot_peak*" \
	  openroad -no_init -exit flow/picture.tcl
	klayout -zz -r flow/picture.py -rd boxes=$(ECO_BUILD)/6_final.boxes -rd png=$(ECO_BUILD)/6_final.png
