SHELL   := /bin/bash
THREADS ?= 4
PYTHON  ?= python3
SIGNOFF ?= signoff
FLOW_THREADS_CI ?= 8
BENCH_THREADS_CI ?= 6

.PHONY: all test bench-ci flow-ci bench tolerance quarter-bin check-alternate check-alternate-bad check-alternate-start check-alternate-start-bad queue-bench queue-bench-bad mutants coverage model cases check-model check-bad early picture signoff final-checks clean

all: test

-include flow/flow.mk
-include flow/checks.mk

# CI
# The README's test command. Each step fails the run on its own. The bench
# and the flow share nothing, so they run side by side.
test: check-model check-alternate check-alternate-bad check-alternate-start check-alternate-start-bad queue-bench queue-bench-bad
	$(MAKE) -j2 --output-sync=target bench-ci flow-ci

bench-ci:
	$(MAKE) bench THREADS=$(BENCH_THREADS_CI)

flow-ci:
	$(MAKE) scan THREADS=$(FLOW_THREADS_CI)
	$(MAKE) check-scan
	$(MAKE) check-bad
	$(MAKE) early

# RTL AND BENCH
bench:
	$(SIGNOFF) run signoff/makalu.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(THREADS)

# ALTERNATE BINS, PROOF
# Induction proves that a context holds an alternate bin only while it is
# valid, so the claim's clear of the alternate changes nothing that the
# release of the same cycle does not, and that no claim comes with an
# alternate. The proof must fail on a copy whose release keeps the alternate,
# and on one that keeps a free context as an alternate.
ALTERNATE_DIR = build/formal

check-alternate:
	@mkdir -p $(ALTERNATE_DIR)
	printf '%s\n' 'read_slang rtl/makalu_pkg.sv rtl/scheduler.sv tests/formal/alternate_invariant.sv --top alternate_invariant' \
	  'prep -top alternate_invariant' 'async2sync' 'dffunmap' \
	  'sat -tempinduct -prove-asserts -verify -set-init-zero -seq 1 -maxsteps 4' > $(ALTERNATE_DIR)/proof.ys
	yosys -q -l $(ALTERNATE_DIR)/proof.log -s $(ALTERNATE_DIR)/proof.ys
	grep -q 'Induction step proven: SUCCESS' $(ALTERNATE_DIR)/proof.log

check-alternate-bad: check-alternate
	@mkdir -p $(ALTERNATE_DIR)/bad
	sed -e 's/if (ctx_release\[i\] || retry\[i\] || claimed\[i\]) begin/if (retry[i] || claimed[i]) begin/' \
	  rtl/scheduler.sv > $(ALTERNATE_DIR)/bad/scheduler.sv
	! cmp -s rtl/scheduler.sv $(ALTERNATE_DIR)/bad/scheduler.sv
	sed -e 's|rtl/scheduler.sv|$(ALTERNATE_DIR)/bad/scheduler.sv|' $(ALTERNATE_DIR)/proof.ys > $(ALTERNATE_DIR)/bad/proof.ys
	! yosys -q -l $(ALTERNATE_DIR)/bad/proof.log -s $(ALTERNATE_DIR)/bad/proof.ys
	grep -q 'proof did fail' $(ALTERNATE_DIR)/bad/proof.log
	@mkdir -p $(ALTERNATE_DIR)/bad_claim
	sed -e 's/alternate = (s2_valid & ~|match & ~|free) ? lowest(spare)/alternate = (s2_valid \& ~|match) ? lowest(free)/' \
	  rtl/scheduler.sv > $(ALTERNATE_DIR)/bad_claim/scheduler.sv
	! cmp -s rtl/scheduler.sv $(ALTERNATE_DIR)/bad_claim/scheduler.sv
	sed -e 's|rtl/scheduler.sv|$(ALTERNATE_DIR)/bad_claim/scheduler.sv|' $(ALTERNATE_DIR)/proof.ys > $(ALTERNATE_DIR)/bad_claim/proof.ys
	! yosys -q -l $(ALTERNATE_DIR)/bad_claim/proof.log -s $(ALTERNATE_DIR)/bad_claim/proof.ys
	grep -q 'proof did fail' $(ALTERNATE_DIR)/bad_claim/proof.log

# ALTERNATE START, PROOF
# A copy of the scheduler whose alternate start has no reset gives the same
# outputs as the scheduler itself, so that register's reset is unobservable.
# Induction over a miter of the two proves it, under the demodulator's rule
# that a retry comes only for a context that holds an alternate. The proof
# must fail on a copy that drops the reset of the tag's start instead.
START_DIR = build/formal/start

check-alternate-start:
	@mkdir -p $(START_DIR)
	sed -e 's/^module scheduler (/module scheduler_unreset (/' -e "/^      alternate_start <= '0;$$/d" \
	  rtl/scheduler.sv > $(START_DIR)/scheduler_unreset.sv
	! cmp -s rtl/scheduler.sv $(START_DIR)/scheduler_unreset.sv
	printf '%s\n' 'read_slang rtl/makalu_pkg.sv rtl/scheduler.sv $(START_DIR)/scheduler_unreset.sv tests/formal/alternate_start_miter.sv --top alternate_start_miter' \
	  'prep -top alternate_start_miter' 'async2sync' 'dffunmap' \
	  'sat -tempinduct -prove-asserts -set-assumes -verify -set-init-zero -seq 1 -maxsteps 4' > $(START_DIR)/proof.ys
	yosys -q -l $(START_DIR)/proof.log -s $(START_DIR)/proof.ys
	grep -q 'Induction step proven: SUCCESS' $(START_DIR)/proof.log

check-alternate-start-bad: check-alternate-start
	@mkdir -p $(START_DIR)/bad
	sed -e 's/^module scheduler (/module scheduler_unreset (/' -e "/^      tag_start <= '0;$$/d" \
	  rtl/scheduler.sv > $(START_DIR)/bad/scheduler_unreset.sv
	! cmp -s $(START_DIR)/scheduler_unreset.sv $(START_DIR)/bad/scheduler_unreset.sv
	sed -e 's|$(START_DIR)/scheduler_unreset.sv|$(START_DIR)/bad/scheduler_unreset.sv|' $(START_DIR)/proof.ys > $(START_DIR)/bad/proof.ys
	! yosys -q -l $(START_DIR)/bad/proof.log -s $(START_DIR)/bad/proof.ys
	grep -q 'proof did fail' $(START_DIR)/bad/proof.log

# T-MODE TOLERANCE, A LISTED MISS
# The bench's tolerance run plays T-mode frames at 80 kHz deviation on bin
# edges, which the correlator's 50 kHz templates do not detect in their own
# bin, so the run fails. Its frames at 40 kHz deviation may also be queued more
# than 2.6 kHz from their carrier. It stays out of design.json's runs, where it would
# fail the bench and gatesim checks and kill every mutant, and runs alone
# here on a copy of the configuration. The target fails while the miss lasts.
TOLERANCE_DIR = build/signoff/tolerance-config

tolerance:
	@mkdir -p $(TOLERANCE_DIR)
	$(PYTHON) -c "import json; d = json.load(open('design.json')); d['bench']['plusargs'] = ['+test=tolerance +max_failures=100']; \
	  json.dump(d, open('$(TOLERANCE_DIR)/design.json', 'w'), indent=1)"
	sed -e 's|^design = .*|design = "$(TOLERANCE_DIR)/design.json"|' signoff/makalu.toml > $(TOLERANCE_DIR)/makalu.toml
	$(SIGNOFF) run $(TOLERANCE_DIR)/makalu.toml --only design,bench --out build/signoff/tolerance

# FRAME QUEUE UNIT BENCH
# Icarus with the kit's models of the clock gate and the two-port SRAM. The
# run passes only on the bench's own PASS line.
QUEUE_BUILD  = build/queue
KIT_MODELS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
QUEUE_MODELS = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
QUEUE_BENCH  = tests/queue/frame_queue_tb.sv rtl/clock_gate.sv rtl/sram_2p_512x32.sv

queue-bench:
	@mkdir -p $(QUEUE_BUILD)/good
	iverilog -g2012 -DFUNCTIONAL -s frame_queue_tb -o $(QUEUE_BUILD)/good/bench.vvp \
	  $(QUEUE_BENCH) rtl/frame_queue.sv $(QUEUE_MODELS) 2> $(QUEUE_BUILD)/good/compile.log \
	  || { grep -v 'sorry: ifnone' $(QUEUE_BUILD)/good/compile.log; false; }
	vvp -n $(QUEUE_BUILD)/good/bench.vvp > $(QUEUE_BUILD)/good/bench.log 2>&1; status=$$?; \
	  cat $(QUEUE_BUILD)/good/bench.log; test $$status = 0
	grep -q '^QUEUE BENCH PASS$$' $(QUEUE_BUILD)/good/bench.log
	! grep -q 'FAIL' $(QUEUE_BUILD)/good/bench.log

# The commit engine leaves ROOM at once, so the eighth record is copied over
# the first before the host has read it.
queue-bench-bad:
	@mkdir -p $(QUEUE_BUILD)/bad
	sed -e "s/if (10'(record_words) <= free_words) begin/if (1'b1) begin/" rtl/frame_queue.sv \
	  > $(QUEUE_BUILD)/bad/frame_queue.sv
	! cmp -s rtl/frame_queue.sv $(QUEUE_BUILD)/bad/frame_queue.sv
	iverilog -g2012 -DFUNCTIONAL -s frame_queue_tb -o $(QUEUE_BUILD)/bad/bench.vvp \
	  $(QUEUE_BENCH) $(QUEUE_BUILD)/bad/frame_queue.sv $(QUEUE_MODELS) 2> $(QUEUE_BUILD)/bad/compile.log \
	  || { grep -v 'sorry: ifnone' $(QUEUE_BUILD)/bad/compile.log; false; }
	vvp -n $(QUEUE_BUILD)/bad/bench.vvp > $(QUEUE_BUILD)/bad/bench.log 2>&1; cat $(QUEUE_BUILD)/bad/bench.log
	grep -q '^QUEUE BENCH FAIL .*overwrites a visible word' $(QUEUE_BUILD)/bad/bench.log
	! grep -q 'QUEUE BENCH PASS' $(QUEUE_BUILD)/bad/bench.log

mutants:
	$(SIGNOFF) run signoff/makalu.toml --only mutants --out build/signoff/mutants -j $(THREADS)

coverage:
	$(SIGNOFF) run signoff/makalu.toml --only coverage --out build/signoff/coverage -j $(THREADS)

cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_bench_cases.py

check-model:
	$(PYTHON) model/test_wmbus.py
	$(PYTHON) model/test_receiver.py

# A LISTED MISS
# chain_1's record must lie within a quarter bin of its carrier, and fails
# while the miss lasts.
quarter-bin:
	$(PYTHON) model/test_receiver.py --misses

# OWN CHECKS ON BAD INPUT
# The floorplan check must fail on a copy of the flow's settings that moves
# the signal layers, the keep-out edge or the utilization target, each alone,
# and on a database that is not there.
check-bad: $(FLOW_BUILD)/5_scan.odb
	@mkdir -p $(CHECKS_DIR)
	sed -e 's/^set signal_layers .*/set signal_layers Metal1-TopMetal1/' flow/makalu/setup.tcl > $(CHECKS_DIR)/bad_layers.tcl
	! cmp -s flow/makalu/setup.tcl $(CHECKS_DIR)/bad_layers.tcl
	openroad -no_init -exit -python scripts/check_floorplan.py $< --stage scan --settings $(CHECKS_DIR)/bad_layers.tcl \
	  > $(CHECKS_DIR)/bad_layers.log 2>&1; status=$$?; cat $(CHECKS_DIR)/bad_layers.log; test $$status != 0
	grep -q "^  the flow's signal_layers is Metal1-TopMetal1" $(CHECKS_DIR)/bad_layers.log

	sed -e 's/^set keepout_edge .*/set keepout_edge 200.0/' flow/makalu/setup.tcl > $(CHECKS_DIR)/bad_keepout.tcl
	! cmp -s flow/makalu/setup.tcl $(CHECKS_DIR)/bad_keepout.tcl
	openroad -no_init -exit -python scripts/check_floorplan.py $< --stage scan --settings $(CHECKS_DIR)/bad_keepout.tcl \
	  > $(CHECKS_DIR)/bad_keepout.log 2>&1; status=$$?; cat $(CHECKS_DIR)/bad_keepout.log; test $$status != 0
	grep -q "^  the flow's keepout_edge is 200.0, not 250" $(CHECKS_DIR)/bad_keepout.log

	sed -e 's/^set target_utilization .*/set target_utilization 45.0/' flow/makalu/setup.tcl > $(CHECKS_DIR)/bad_utilization.tcl
	! cmp -s flow/makalu/setup.tcl $(CHECKS_DIR)/bad_utilization.tcl
	openroad -no_init -exit -python scripts/check_floorplan.py $< --stage scan --settings $(CHECKS_DIR)/bad_utilization.tcl \
	  > $(CHECKS_DIR)/bad_utilization.log 2>&1; status=$$?; cat $(CHECKS_DIR)/bad_utilization.log; test $$status != 0
	grep -q "^  the flow's target_utilization is 45.0, not 52" $(CHECKS_DIR)/bad_utilization.log

	! openroad -no_init -exit -python scripts/check_floorplan.py $(FLOW_BUILD)/missing.odb --stage scan

# A signal wire planted in the keep-out of the routed database must fail it.
check-keepout-bad: $(FLOW_BUILD)/8_final.odb
	openroad -no_init -exit -python tests/checks/plant_keepout_wire.py $< $(FLOW_BUILD)/bad_keepout.odb
	! openroad -no_init -exit -python scripts/check_floorplan.py $(FLOW_BUILD)/bad_keepout.odb --stage scan --tolerance 10 \
	  > $(FLOW_BUILD)/bad_keepout.log 2>&1
	cat $(FLOW_BUILD)/bad_keepout.log
	grep -q '^FAIL keep-out:' $(FLOW_BUILD)/bad_keepout.log
	grep -q '^  signal wire on Metal3' $(FLOW_BUILD)/bad_keepout.log

# EARLY SIGN-OFF ON THE PLACED AND STITCHED DATABASE
early: $(FLOW_BUILD)/5_scan.odb
	$(SIGNOFF) run signoff/makalu.toml --early $(FLOW_BUILD)/5_scan.odb --out build/signoff/early -j $(THREADS)

# SIGN-OFF
# Every stage from what is committed, then the sign-off command and our own
# checks. The command's verdict decides the exit status once every check ran.
signoff:
	$(MAKE) finish views THREADS=$(THREADS)
	$(MAKE) picture THREADS=$(THREADS)
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/makalu.toml -j $(THREADS); echo $$? > build/signoff/verdict.exit
	$(MAKE) final-checks THREADS=$(THREADS)
	test "$$(cat build/signoff/verdict.exit)" = 0

$(FLOW_BUILD)/8_final.v: $(FLOW_BUILD)/8_final.odb flow/makalu/netlist.tcl
	$(FLOW_ENV) openroad -no_init -exit flow/makalu/netlist.tcl

final-checks: $(FLOW_BUILD)/8_final.odb $(FLOW_BUILD)/8_final.v $(FLOW_BUILD)/scan_chains_final.txt
	openroad -no_init -exit -python scripts/check_floorplan.py $(FLOW_BUILD)/8_final.odb --stage scan
	python3 scripts/scan_shift.py $(FLOW_BUILD)/8_final.v $(FLOW_BUILD)/scan_chains_final.txt
	$(MAKE) clock-report THREADS=$(THREADS)
	$(MAKE) checks CHECK_NETLIST=$(FLOW_BUILD)/8_final.v
	$(MAKE) check-keepout-bad

# MURPHI MODELS, outside CI
model:
	bash model/murphi/run.sh

# LAYOUT PICTURE FOR THE README
picture: $(FLOW_BUILD)/8_final.def
	klayout -zz -r scripts/layout_picture.py -rd def=$(FLOW_BUILD)/8_final.def -rd out=doc/layout.png

clean:
	rm -rf build/makalu build/signoff
