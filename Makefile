SHELL   := /bin/bash
THREADS ?= 4
PYTHON  ?= python3
SIGNOFF ?= signoff

.PHONY: all lint test bench mutants model cases check-model check-bad early picture signoff clean

all: test

-include flow/flow.mk

# CI
# The README's test command. Each step fails the run on its own.
test: check-model bench
	$(MAKE) scan THREADS=$(THREADS)
	$(MAKE) check-scan
	$(MAKE) check-bad
	$(MAKE) early

# RTL AND BENCH
bench:
	$(SIGNOFF) run signoff/makalu.toml --only lock,design,bench --out build/signoff/bench -j $(THREADS)

mutants:
	$(SIGNOFF) run signoff/makalu.toml --only mutants --out build/signoff/mutants -j $(THREADS)

cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_bench_cases.py

check-model:
	$(PYTHON) model/test_wmbus.py
	$(PYTHON) model/test_receiver.py

# OWN CHECKS ON BAD INPUT
# The floorplan check must fail on settings that move the signal layers and
# the keep-out, and on a database that is not there.
check-bad: $(FLOW_BUILD)/5_scan.odb
	sed -e 's/^set signal_layers .*/set signal_layers Metal1-TopMetal1/' \
	    -e 's/^set keepout_edge .*/set keepout_edge 200.0/' flow/makalu/setup.tcl > $(FLOW_BUILD)/bad_setup.tcl
	! openroad -no_init -exit -python scripts/check_floorplan.py $(FLOW_BUILD)/5_scan.odb --stage scan \
	    --settings $(FLOW_BUILD)/bad_setup.tcl
	! openroad -no_init -exit -python scripts/check_floorplan.py $(FLOW_BUILD)/missing.odb --stage scan

# EARLY SIGN-OFF ON THE PLACED AND STITCHED DATABASE
early: $(FLOW_BUILD)/5_scan.odb
	$(SIGNOFF) run signoff/makalu.toml --early $(FLOW_BUILD)/5_scan.odb --out build/signoff/early -j $(THREADS)

# MURPHI MODELS, outside CI
model:
	bash model/murphi/run.sh

# LAYOUT PICTURE FOR THE README
picture: $(FLOW_BUILD)/8_final.def
	klayout -zz -r scripts/layout_picture.py -rd def=$(FLOW_BUILD)/8_final.def -rd out=doc/layout.png

clean:
	rm -rf build/makalu build/signoff
