SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/mgc.toml
PLACED_DB := build/flow/results/asap7/mgc/base/3_3_place_gp.odb

.PHONY: all bench mutants early ci model lint scan-sim bist-sim four-state-sim clean

all: flow-place

include flow/Makefile.inc

# function
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module mgc -Irtl \
	  $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  model/macro/*.v

# own netlist simulations on the placed database, outside ci
scan-sim: flow-place
	DATABASE=$(FLOW_RESULTS)/3_place.odb scripts/scan_shift_sim.sh

bist-sim: flow-place
	DATABASE=$(FLOW_RESULTS)/3_place.odb scripts/bist_sim.sh

four-state-sim: flow-place
	DATABASE=$(FLOW_RESULTS)/3_place.odb scripts/four_state_sim.sh

# protocol models, outside ci
model:
	$(MAKE) -C model/murphi

# constraints and taps on the placed database
early: flow-global-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB)

# the test command of the README
ci: mutants flow-ci early

clean:
	rm -rf build/flow build/signoff
