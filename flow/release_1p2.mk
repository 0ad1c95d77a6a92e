# RELEASE 1.2
# Release 1.1's RTL and bench (the patches in eco/) carried onto the spare-cell
# base in metal only: scripts/eco_spare.py finds the change against the base's
# netlist and flow/makalu/eco_1p2.tcl moves pins between nets.
REL_BUILD    ?= build/makalu_1p2
REL_ENV       = $(BACK_ENV) BUILD_DIR=$(REL_BUILD) BASE_DIR=$(BASE_BUILD)
REL_SIGNOFF   = signoff/makalu_1p2.toml
SPARE_MIX     = sg13g2_inv_1=2,sg13g2_buf_2=1,sg13g2_nand2_1=2,sg13g2_nor2_1=2,sg13g2_nand3_1=1,sg13g2_a21oi_1=1,sg13g2_o21ai_1=1,sg13g2_a22oi_1=1,sg13g2_mux2_1=1,sg13g2_xor2_1=1
SPARE_REACH   = 260

.PHONY: release-1p2 signoff-base signoff-1p2 base-checks final-checks-1p2 base-layers base-layers-bad spare-spread spare-spread-bad spare-picture eco-spare-bad

ifneq ($(FLOW_BUILD),$(REL_BUILD))
# The edits of flow/makalu/eco_1p2_edits.txt, on the nearest tie nets and
# free spares of the base, and checked against the resynthesized netlist.
ECO_SPARE = python3 scripts/eco_spare.py --liberty $(ECO_LIBERTY) --released $(BASE_BUILD)/8_final.v \
	  --new $(ECO_BUILD)/1_synth.v --def $(BASE_BUILD)/8_final.def --edits flow/makalu/eco_1p2_edits.txt \
	  --skip-load 'u_pad_status_*/c2p'

$(REL_BUILD)/eco_1p2_changes.txt: $(ECO_BUILD)/1_synth.v $(BASE_BUILD)/8_final.v $(BASE_BUILD)/8_final.odb \
	flow/makalu/eco_1p2_edits.txt scripts/eco_spare.py scripts/eco_patch.py
	@mkdir -p $(REL_BUILD)
	$(ECO_SPARE) --changes $@.tmp --report $(REL_BUILD)/eco_1p2_patch.txt
	mv $@.tmp $@

$(REL_BUILD)/7_eco_1p2.odb: $(REL_BUILD)/eco_1p2_changes.txt $(BASE_BUILD)/8_final.odb flow/makalu/eco_1p2.tcl \
	flow/makalu/reports.tcl $(FLOW_SETUP) $(FLOW_SDC)
	$(call run_stage,eco 1.2,$(REL_ENV) $(OPENROAD) flow/makalu/eco_1p2.tcl,$(REL_BUILD)/7_eco_1p2.log,^(ECO_1P2|CHECK))

$(REL_BUILD)/8_final.odb: $(REL_BUILD)/7_eco_1p2.odb flow/makalu/finish.tcl flow/makalu/reports.tcl $(FLOW_SETUP) $(FLOW_SDC)
	cp $(REL_BUILD)/7_eco_1p2.odb $(REL_BUILD)/7_eco2.odb
	$(call run_stage,finish 1.2,$(REL_ENV) $(OPENROAD) flow/makalu/finish.tcl,$(REL_BUILD)/8_final.log,^(FINAL|CHECK))
endif

REL_MAKE = $(MAKE) FLOW_BUILD=$(REL_BUILD) VIEWS_DIR=$(REL_BUILD)/views -o $(REL_BUILD)/8_final.odb \
	  HOLD_BUILT="-o $(REL_BUILD)/8_final.odb"

release-1p2: $(REL_BUILD)/8_final.odb
	$(REL_MAKE) $(REL_BUILD)/8_final.gds views $(REL_BUILD)/8_final.v THREADS=$(THREADS)

# SIGN-OFF OF THE BASE
# The base is no release: the checks that judge its layout and its equality
# with release 1.0 run, the rest (decks, power, gate-level runs) is release
# 1.2's. The bench runs for the figures that the specification's goals read.
BASE_CHECKS = bench,frozen,goals,equiv,structure,placement,routing,antenna,electrical,slack

signoff-base: base
	@mkdir -p build/signoff
	$(SIGNOFF) run $(BASE_SIGNOFF) -D build=$(BASE_BUILD) --only $(BASE_CHECKS) -j $(THREADS); \
	  echo $$? > build/signoff/verdict_base.exit
	$(MAKE) base-checks THREADS=$(THREADS)
	test "$$(cat build/signoff/verdict_base.exit)" = 0

# SPARE FABRIC
# Spares by type and the largest distance from a logic cell to a whole
# cluster. Release 1.0 has no spare, and a copy of the base without its
# central cluster must fail on the count. One missing cluster stays within
# the reach on this grid, so a copy without the two central clusters must
# fail on the distance too.
SPARE_CHECK    = openroad -no_init -exit -python scripts/spare_spread.py --mix $(SPARE_MIX) --prefix spare_ \
	  --max-distance $(SPARE_REACH) --grid 7x10
SPARE_CLUSTERS = 65

base-checks: spare-spread spare-spread-bad

spare-spread:
	set -o pipefail; $(SPARE_CHECK) $(BASE_BUILD)/8_final.odb --expect-clusters $(SPARE_CLUSTERS) \
	  --report $(BASE_BUILD)/spare_spread.txt | tee $(BASE_BUILD)/spare_spread.log

spare-spread-bad:
	! $(SPARE_CHECK) $(FLOW_BUILD)/8_final.odb --expect-clusters $(SPARE_CLUSTERS) > $(BASE_BUILD)/spread_1p0.log
	grep -q '^SPREAD FAIL no spare' $(BASE_BUILD)/spread_1p0.log
	openroad -no_init -exit -python tests/checks/remove_cluster.py $(BASE_BUILD)/8_final.odb $(BASE_BUILD)/bad_cluster1.odb --clusters 1
	! $(SPARE_CHECK) $(BASE_BUILD)/bad_cluster1.odb --expect-clusters $(SPARE_CLUSTERS) > $(BASE_BUILD)/bad_spread1.log
	grep '^SPREAD FAIL whole clusters 64 under $(SPARE_CLUSTERS)$$' $(BASE_BUILD)/bad_spread1.log
	openroad -no_init -exit -python tests/checks/remove_cluster.py $(BASE_BUILD)/8_final.odb $(BASE_BUILD)/bad_cluster2.odb --clusters 2
	! $(SPARE_CHECK) $(BASE_BUILD)/bad_cluster2.odb --expect-clusters $(SPARE_CLUSTERS) > $(BASE_BUILD)/bad_spread2.log
	grep '^SPREAD FAIL max_distance_um .* over $(SPARE_REACH), whole clusters 63 under $(SPARE_CLUSTERS)$$' $(BASE_BUILD)/bad_spread2.log

# SIGN-OFF OF RELEASE 1.2
signoff-1p2: release-1p2
	@mkdir -p build/signoff
	$(SIGNOFF) run $(REL_SIGNOFF) -D build=$(REL_BUILD) -j $(THREADS); echo $$? > build/signoff/verdict_1p2.exit
	$(MAKE) final-checks-1p2 THREADS=$(THREADS)
	test "$$(cat build/signoff/verdict_1p2.exit)" = 0

final-checks-1p2: $(REL_BUILD)/8_final.odb
	$(MAKE) eco-spare-bad
	$(REL_MAKE) final-checks THREADS=$(THREADS) SIGNOFF_IR=build/signoff/makalu_1p2/ir \
	  CHECK_DESIGN=$(ECO_SOURCE)/design.json BIST_IDCODE=0x25742001
	$(REL_MAKE) antenna-strict THREADS=$(THREADS)
	$(MAKE) base-layers base-layers-bad THREADS=$(THREADS)
	set -o pipefail; $(SPARE_CHECK) $(REL_BUILD)/8_final.odb --report $(REL_BUILD)/spare_spread.txt \
	  | tee $(REL_BUILD)/spare_spread.log

# BASE LAYERS OF RELEASE 1.2
# Release 1.2 changes metal only, so its GDS must match the base's on every
# layer below Metal1, Activ and GatPoly fill included.
base-layers:
	@mkdir -p $(REL_BUILD)
	klayout -b -r scripts/base_layers_xor.py -rd a=$(BASE_BUILD)/8_final.gds -rd b=$(REL_BUILD)/8_final.gds \
	  -rd threads=$(THREADS) -rd out=$(REL_BUILD)/base_layers_xor.gds > $(REL_BUILD)/base_layers.log 2>&1 \
	  || { cat $(REL_BUILD)/base_layers.log; exit 1; }
	grep '^BASE_LAYERS SAME' $(REL_BUILD)/base_layers.log

# The base added its spares to release 1.0, so their base layers must differ.
base-layers-bad:
	@mkdir -p $(REL_BUILD)
	! klayout -b -r scripts/base_layers_xor.py -rd a=$(FLOW_BUILD)/8_final.gds -rd b=$(BASE_BUILD)/8_final.gds \
	  -rd threads=$(THREADS) > $(REL_BUILD)/base_layers_bad.log 2>&1
	grep '^BASE_LAYERS DIFFER' $(REL_BUILD)/base_layers_bad.log

# The change without its first tie must leave irq_core's input differing.
eco-spare-bad:
	@mkdir -p $(REL_BUILD)
	! $(ECO_SPARE) --drop-edit 4 --changes $(REL_BUILD)/bad_changes.txt --report $(REL_BUILD)/bad_spare.txt \
	  > $(REL_BUILD)/bad_spare.log 2>&1
	grep 'loads still differ after the change on the check patterns: irq_core/D' $(REL_BUILD)/bad_spare.log
