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

.PHONY: eco-source eco-synth eco-bench eco-1p1 eco-signoff eco-final-checks eco-antenna-strict eco-picture eco-patch-bad

# PATCHED COPY
# The copy's design.json names the patched RTL and bench, and the bench's
# data where it lies in the project. The copy is written beside the old one
# and only files whose content changed replace theirs, so that a bench
# patch leaves the resynthesis alone.
eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: design.json $(ECO_PATCHES) $(ECO_COPIED) scripts/eco_design.py
	rm -rf $(ECO_BUILD)/src.new
	mkdir -p $(ECO_BUILD)/src.new $(ECO_SOURCE)
	cp -r --parents $(ECO_COPIED) $(ECO_BUILD)/src.new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_BUILD)/src.new < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SOURCE) --root $(ECO_BUILD)/src.new > $(ECO_BUILD)/src.new/design.json
	cd $(ECO_BUILD)/src.new && find . -type f | while read -r file; do \
	  cmp -s "$$file" "../src/$$file" || install -D -m 644 "$$file" "../src/$$file" || exit 1; done
	cd $(ECO_SOURCE) && find . -type f | while read -r file; do \
	  test -e "../src.new/$$file" || rm "$$file"; done
	rm -rf $(ECO_BUILD)/src.new
	touch $@

# The patched RTL keeps its date unless its content changed.
$(ECO_RTL): $(ECO_SOURCE)/design.json ;

# RESYNTHESIS
# The 1.0 synthesis script on the patched RTL.
eco-synth: $(ECO_BUILD)/1_synth.v

ifneq ($(FLOW_BUILD),$(ECO_BUILD))
$(ECO_BUILD)/1_synth.v: $(ECO_RTL) flow/makalu/synth.tcl $(FLOW_SETUP)
	@echo "synth 1.1 -> $@"
	@$(ECO_ENV) yosys -c flow/makalu/synth.tcl > $(ECO_BUILD)/1_synth.log 2>&1 || { tail -20 $(ECO_BUILD)/1_synth.log; exit 1; }
	@grep '^SYNTH' $(ECO_BUILD)/1_synth.log
endif

# BENCH ON THE PATCHED RTL
eco-bench: $(ECO_SOURCE)/design.json
	$(SIGNOFF) run $(ECO_SIGNOFF) -D build=$(ECO_BUILD) --only lock,design,bench --out build/signoff/bench_1p1 -j $(THREADS)

# FUNCTIONAL PATCH
# The changed registers' cones of the resynthesized netlist, cut where a net
# of the released final netlist carries the same function. The status pads'
# inputs are left out: scan stitching put the chain outputs in front of them.
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_BACK_ENV = $(BACK_ENV) BUILD_DIR=$(ECO_BUILD) RELEASED_DIR=$(FLOW_BUILD)

ifneq ($(FLOW_BUILD),$(ECO_BUILD))
$(ECO_BUILD)/eco_1p1_changes.txt: $(ECO_BUILD)/1_synth.v $(FLOW_BUILD)/8_final.v $(FLOW_BUILD)/8_final.odb scripts/eco_patch.py
	python3 scripts/eco_patch.py --liberty $(ECO_LIBERTY) --released $(FLOW_BUILD)/8_final.v \
	  --new $(ECO_BUILD)/1_synth.v --def $(FLOW_BUILD)/8_final.def --skip-load 'u_pad_status_*/c2p' \
	  --changes $@.tmp --report $(ECO_BUILD)/eco_1p1_patch.txt
	mv $@.tmp $@

# ECO ON THE RELEASED DATABASE
$(ECO_BUILD)/7_eco_1p1.odb: $(ECO_BUILD)/eco_1p1_changes.txt $(FLOW_BUILD)/8_final.odb flow/makalu/eco_1p1.tcl \
	flow/makalu/reports.tcl $(FLOW_SETUP) $(FLOW_SDC)
	$(call run_stage,eco 1.1,$(ECO_BACK_ENV) $(OPENROAD) flow/makalu/eco_1p1.tcl,$(ECO_BUILD)/7_eco_1p1.log,^(ECO_1P1|CHECK))

# finish.tcl reads the routed database under the name of release 1.0's last
# repair stage.
$(ECO_BUILD)/8_final.odb: $(ECO_BUILD)/7_eco_1p1.odb flow/makalu/finish.tcl flow/makalu/reports.tcl $(FLOW_SETUP) $(FLOW_SDC)
	cp $(ECO_BUILD)/7_eco_1p1.odb $(ECO_BUILD)/7_eco2.odb
	$(call run_stage,finish 1.1,$(ECO_BACK_ENV) $(OPENROAD) flow/makalu/finish.tcl,$(ECO_BUILD)/8_final.log,^(FINAL|CHECK))
endif

# STREAM, VIEWS AND NETLIST
# Release 1.0's rules, run on the ECO's folder with its final database taken as built.
ECO_MAKE = $(MAKE) FLOW_BUILD=$(ECO_BUILD) VIEWS_DIR=$(ECO_BUILD)/views -o $(ECO_BUILD)/8_final.odb \
	  HOLD_BUILT="-o $(ECO_BUILD)/8_final.odb"

eco-1p1: $(ECO_BUILD)/8_final.odb
	$(ECO_MAKE) $(ECO_BUILD)/8_final.gds views $(ECO_BUILD)/8_final.v THREADS=$(THREADS)

# SIGN-OFF OF RELEASE 1.1
# The verdict decides the exit status once our own checks have run too.
eco-signoff: eco-1p1
	@mkdir -p build/signoff
	$(SIGNOFF) run $(ECO_SIGNOFF) -D build=$(ECO_BUILD) -j $(THREADS); echo $$? > build/signoff/verdict_1p1.exit
	$(MAKE) eco-final-checks THREADS=$(THREADS)
	test "$$(cat build/signoff/verdict_1p1.exit)" = 0

eco-final-checks: $(ECO_BUILD)/8_final.odb
	$(MAKE) eco-patch-bad
	$(ECO_MAKE) final-checks THREADS=$(THREADS) SIGNOFF_IR=build/signoff/makalu_1p1/ir \
	  CHECK_DESIGN=$(ECO_SOURCE)/design.json BIST_IDCODE=0x25742001
	$(MAKE) eco-antenna-strict THREADS=$(THREADS)

# STRICTER ANTENNA RUN OF RELEASE 1.1
eco-antenna-strict: $(ECO_BUILD)/8_final.odb
	$(ECO_MAKE) antenna-strict THREADS=$(THREADS)

# PICTURE OF THE ECO FOR ITS RUN RECORD
eco-picture: $(ECO_BUILD)/8_final.odb
	klayout -zz -r scripts/eco_picture.py -rd def=$(ECO_BUILD)/8_final.def -rd cells=$(ECO_BUILD)/7_eco_1p1_cells.txt \
	  -rd before=$(FLOW_BUILD)/8_final.def -rd out=runs/eco-1.1.png

# BAD INPUT
# With 2,048 patterns a seed, nets that differ only on rare patterns pass for
# equal and the patch reuses them, which the second seed's simulation of the
# patched netlist must catch.
eco-patch-bad: $(ECO_BUILD)/1_synth.v $(FLOW_BUILD)/8_final.v $(FLOW_BUILD)/8_final.odb
	! python3 scripts/eco_patch.py --patterns 2048 --liberty $(ECO_LIBERTY) --released $(FLOW_BUILD)/8_final.v \
	  --new $(ECO_BUILD)/1_synth.v --def $(FLOW_BUILD)/8_final.def --skip-load 'u_pad_status_*/c2p' \
	  --changes $(ECO_BUILD)/bad_changes.txt --report $(ECO_BUILD)/bad_patch.txt > $(ECO_BUILD)/bad_patch.log 2>&1
	grep -q 'loads still differ after the patch' $(ECO_BUILD)/bad_patch.log
