# RELEASE 1.1
# Release 1.0's RTL, bench and flow stay as they are. Release 1.1 is the
# patches in eco/ applied to a copy, resynthesized, and brought into 1.0's
# routed database by flow/makalu/eco_1p1.tcl.
ECO_BUILD    ?= build/makalu_1p1
ECO_SOURCE    = $(ECO_BUILD)/src
ECO_PATCHES   = $(sort $(wildcard eco/*.patch))
ECO_COPIED    = $(shell git ls-files rtl tb 2>/dev/null || find rtl tb -type f)
ECO_RTL       = $(addprefix $(ECO_SOURCE)/,$(FLOW_RTL))
ECO_ENV       = $(FLOW_ENV) BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)"
ECO_SIGNOFF   = signoff/makalu_1p1.toml

.PHONY: eco-source eco-synth eco-bench eco-1p1 eco-views eco-signoff eco-final-checks

# PATCHED COPY
# The copy's design.json names the patched RTL and bench, and the bench's
# data where it lies in the project.
eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: design.json $(ECO_PATCHES) $(ECO_COPIED) scripts/eco_design.py
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r --parents $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SOURCE) > $@.tmp
	mv $@.tmp $@

$(ECO_RTL): $(ECO_SOURCE)/design.json

# RESYNTHESIS
# The 1.0 synthesis script on the patched RTL.
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(ECO_SOURCE)/design.json flow/makalu/synth.tcl $(FLOW_SETUP)
	@echo "synth 1.1 -> $@"
	@$(ECO_ENV) yosys -c flow/makalu/synth.tcl > $(ECO_BUILD)/1_synth.log 2>&1 || { tail -20 $(ECO_BUILD)/1_synth.log; exit 1; }
	@grep '^SYNTH' $(ECO_BUILD)/1_synth.log

# BENCH ON THE PATCHED RTL
eco-bench: $(ECO_SOURCE)/design.json
	$(SIGNOFF) run $(ECO_SIGNOFF) -D build=$(ECO_BUILD) --only lock,design,bench --out build/signoff/bench_1p1 -j $(THREADS)
