SHELL   := /bin/bash
THREADS ?= 4
PYTHON  ?= python3
SIGNOFF ?= signoff

.PHONY: all lint bench model cases check-model ci signoff views clean

all: ci

-include flow/flow.mk

# RTL AND BENCH
RTL_FILES := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module makalu \
	  $(RTL_FILES) scripts/lint_cells.v

bench:
	$(SIGNOFF) run signoff/makalu.toml --only lock,design,bench --out build/signoff/bench

cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_bench_cases.py

check-model:
	$(PYTHON) model/test_wmbus.py

# MURPHI MODELS, outside CI
model:
	bash model/murphi/run.sh

ci:
	bash .ci/run

clean:
	rm -rf build/makalu build/signoff
