# OWN CHECKS
# Targets of the specification that the sign-off command does not measure.
# None of them builds its input: a netlist, database or run that is missing
# fails the check.
CHECKS_DIR    ?= $(FLOW_BUILD)/checks
CHECK_NETLIST ?= $(or $(wildcard $(FLOW_BUILD)/8_final.v),$(FLOW_BUILD)/5_scan.v)
CHECK_ODB     ?= $(FLOW_BUILD)/8_final.odb
SIGNOFF_IR    ?= build/signoff/makalu/ir
CHECK_PYTHON   = openroad -no_init -exit -python
CHECK_DESIGN  ?= design.json
BIST_IDCODE   ?= 0x65742001

.PHONY: checks bist-sim reset-xcheck current-density hold-buffers \
	checks-bad bist-sim-bad reset-xcheck-bad current-density-bad hold-buffers-bad

checks: bist-sim reset-xcheck current-density hold-buffers

bist-sim:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/bist_sim.py $(CHECK_NETLIST) --idcode $(BIST_IDCODE) --work $(CHECKS_DIR)/bist | tee $(CHECKS_DIR)/bist_sim.log

reset-xcheck:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/reset_xcheck.py --rtl --design $(CHECK_DESIGN) --netlist $(CHECK_NETLIST) --work $(CHECKS_DIR)/reset \
	  | tee $(CHECKS_DIR)/reset_xcheck.log

current-density:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(CHECK_PYTHON) scripts/current_density.py $(SIGNOFF_IR) $(CHECK_ODB) \
	  | tee $(CHECKS_DIR)/current_density.log

hold-buffers:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(CHECK_PYTHON) scripts/hold_buffers.py $(CHECK_ODB) | tee $(CHECKS_DIR)/hold_buffers.log

# BAD INPUTS
# Each check must fail, for the reason given, on a copy that is known to be wrong.
checks-bad: bist-sim-bad reset-xcheck-bad current-density-bad hold-buffers-bad

# Address bit 8 of ring1's march port tied low, so the upper half aliases the
# lower and the clean run reports ring1 at word 256. Then the context macro's
# compare flop is tied low, so the march is blind to its planted bit, and the
# procedure gives step 1 a tck count that the bench does not take.
bist-sim-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	sed -e "/u_capture_ring.u_ring1.u_macro /,/);/ s/\.A_BIST_ADDR({[^,]*,/.A_BIST_ADDR({1'b0,/" \
	  $(CHECK_NETLIST) > $(CHECKS_DIR)/bad/ring1_address.v
	! cmp -s $(CHECK_NETLIST) $(CHECKS_DIR)/bad/ring1_address.v
	! python3 scripts/bist_sim.py $(CHECKS_DIR)/bad/ring1_address.v --idcode $(BIST_IDCODE) --work $(CHECKS_DIR)/bad/bist \
	  > $(CHECKS_DIR)/bad/bist_sim.log
	grep -q '^FAIL good: .*fail flags 010000 (ring0 first), ring1 first failing address 256' $(CHECKS_DIR)/bad/bist_sim.log
	sed -e '/u_core.u_mbist.mismatch\[3\] /,/);/ s/\.D([^)]*)/.D(1'"'"'b0)/' \
	  $(CHECK_NETLIST) > $(CHECKS_DIR)/bad/context_blind.v
	! cmp -s $(CHECK_NETLIST) $(CHECKS_DIR)/bad/context_blind.v
	! python3 scripts/bist_sim.py $(CHECKS_DIR)/bad/context_blind.v --idcode $(BIST_IDCODE) --work $(CHECKS_DIR)/bad/bist_blind \
	  > $(CHECKS_DIR)/bad/bist_blind.log
	grep -q '^PASS good: ' $(CHECKS_DIR)/bad/bist_blind.log
	grep -q '^FAIL planted_context .*fail flags 000000' $(CHECKS_DIR)/bad/bist_blind.log
	sed -e '/^1  *reset the TAP/ s/ 6$$/ 5/' doc/test.rst > $(CHECKS_DIR)/bad/test.rst
	! cmp -s doc/test.rst $(CHECKS_DIR)/bad/test.rst
	! python3 scripts/bist_sim.py $(CHECK_NETLIST) --idcode $(BIST_IDCODE) --procedure $(CHECKS_DIR)/bad/test.rst \
	  --work $(CHECKS_DIR)/bad/bist_procedure > $(CHECKS_DIR)/bad/bist_procedure.log
	grep -q '^  tck per step .*1: 6,' $(CHECKS_DIR)/bad/bist_procedure.log
	! python3 scripts/bist_sim.py $(CHECKS_DIR)/bad/missing.v --idcode $(BIST_IDCODE) > $(CHECKS_DIR)/bad/bist_missing.log

# The ownership flop loses its reset.
reset-xcheck-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	sed -e "/bist_own *<= 1'b0;/d" rtl/mbist.sv > $(CHECKS_DIR)/bad/mbist.sv
	! cmp -s rtl/mbist.sv $(CHECKS_DIR)/bad/mbist.sv
	! python3 scripts/reset_xcheck.py --rtl --replace rtl/mbist.sv=$(CHECKS_DIR)/bad/mbist.sv \
	  --work $(CHECKS_DIR)/bad/reset > $(CHECKS_DIR)/bad/reset_xcheck.log
	grep -q '^  u_core.bist_own x' $(CHECKS_DIR)/bad/reset_xcheck.log

# One VDD segment carries 1 A, and then one VSS line loses a field.
current-density-bad:
	@mkdir -p $(CHECKS_DIR)/bad/ir_high $(CHECKS_DIR)/bad/ir_cut
	awk -F, -v OFS=, 'NR == 2 { $$7 = 1.0 } { print }' $(SIGNOFF_IR)/VDD.current.csv > $(CHECKS_DIR)/bad/ir_high/VDD.current.csv
	cp $(SIGNOFF_IR)/VSS.current.csv $(CHECKS_DIR)/bad/ir_high/VSS.current.csv
	! $(CHECK_PYTHON) scripts/current_density.py $(CHECKS_DIR)/bad/ir_high $(CHECK_ODB) > $(CHECKS_DIR)/bad/current_high.log
	grep -q '1250.000 mA' $(CHECKS_DIR)/bad/current_high.log
	cp $(SIGNOFF_IR)/VDD.current.csv $(CHECKS_DIR)/bad/ir_cut/VDD.current.csv
	awk -F, -v OFS=, 'NR == 3 { NF = 6 } { print }' $(SIGNOFF_IR)/VSS.current.csv > $(CHECKS_DIR)/bad/ir_cut/VSS.current.csv
	! $(CHECK_PYTHON) scripts/current_density.py $(CHECKS_DIR)/bad/ir_cut $(CHECK_ODB) > $(CHECKS_DIR)/bad/current_cut.log
	grep -q 'VSS.current.csv line 3 cannot be read' $(CHECKS_DIR)/bad/current_cut.log

# A limit below the measured share, and a database from before the clock tree.
hold-buffers-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	! $(CHECK_PYTHON) scripts/hold_buffers.py $(CHECK_ODB) --limit 0.5 > $(CHECKS_DIR)/bad/hold_limit.log
	grep -q '^FAIL hold buffers: [0-9]* cells' $(CHECKS_DIR)/bad/hold_limit.log
	! $(CHECK_PYTHON) scripts/hold_buffers.py $(FLOW_BUILD)/5_scan.odb > $(CHECKS_DIR)/bad/hold_early.log
	grep -q 'has no clock tree' $(CHECKS_DIR)/bad/hold_early.log
