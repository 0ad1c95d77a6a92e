# IMPLEMENTATION FLOW
FLOW_BUILD    ?= build/makalu
FLOW_RTL      ?= $(or $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null),$(wildcard rtl/*.sv))
FLOW_THREADS  ?= $(or $(THREADS),4)
# The core edge puts the final database's cells and macros at 52.4% of the
# core less the keep-out, and the scan stage's at 49.1%: the floorplan check
# holds both to 52 +- 3%.
CORE_EDGE     ?= 1808
PLACE_DENSITY ?= 0.60
FLOW_STAGE    ?= pre-scan
SYNTH_ABC_SCRIPT ?=

FLOW_ENV = BUILD_DIR=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) CORE_EDGE=$(CORE_EDGE) \
	PLACE_DENSITY=$(PLACE_DENSITY) RTL_FILES="$(FLOW_RTL)" SYNTH_ABC_SCRIPT="$(SYNTH_ABC_SCRIPT)" TMPDIR=/tmp
FLOW_SETUP = flow/makalu/setup.tcl $(wildcard flow/lib/*.tcl)
FLOW_SDC   = $(wildcard constraints/*.sdc)
OPENROAD   = openroad -no_init -exit -threads $(FLOW_THREADS)

.PHONY: synth floorplan pdn place check-floorplan

# A stage reruns when a variable it reads changes, not only its files.
FLOW_GOALS = synth floorplan pdn place check-floorplan scan check-scan scan-shift cts route eco finish views $(FLOW_BUILD)/%
ifneq ($(filter $(FLOW_GOALS),$(MAKECMDGOALS)),)
flow_stamp = $(shell mkdir -p $(FLOW_BUILD) && (echo '$(2)' | cmp -s - $(FLOW_BUILD)/$(1).vars || echo '$(2)' > $(FLOW_BUILD)/$(1).vars))
$(call flow_stamp,synth,$(FLOW_RTL) $(SYNTH_ABC_SCRIPT))
$(call flow_stamp,floorplan,$(CORE_EDGE))
$(call flow_stamp,place,$(PLACE_DENSITY))
endif

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb

$(FLOW_BUILD)/1_synth.v: $(FLOW_RTL) flow/makalu/synth.tcl $(FLOW_SETUP) $(wildcard $(FLOW_BUILD)/synth.vars)
	@mkdir -p $(FLOW_BUILD)
	@echo "synth -> $@"
	@$(FLOW_ENV) yosys -c flow/makalu/synth.tcl > $(FLOW_BUILD)/1_synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/1_synth.log; exit 1; }
	@grep '^SYNTH' $(FLOW_BUILD)/1_synth.log

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/makalu/floorplan.tcl $(FLOW_SETUP) $(FLOW_SDC) $(wildcard $(FLOW_BUILD)/floorplan.vars)
	@echo "floorplan -> $@"
	@$(FLOW_ENV) $(OPENROAD) flow/makalu/floorplan.tcl > $(FLOW_BUILD)/2_floorplan.log 2>&1 || { grep -E '^(CHECK|Error)' $(FLOW_BUILD)/2_floorplan.log; tail -5 $(FLOW_BUILD)/2_floorplan.log; exit 1; }
	@grep -E '^(FLOORPLAN|CHECK)' $(FLOW_BUILD)/2_floorplan.log

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb flow/makalu/pdn.tcl $(FLOW_SETUP) $(FLOW_SDC)
	@echo "pdn -> $@"
	@$(FLOW_ENV) $(OPENROAD) flow/makalu/pdn.tcl > $(FLOW_BUILD)/3_pdn.log 2>&1 || { grep -E '^(CHECK|Error)' $(FLOW_BUILD)/3_pdn.log; tail -5 $(FLOW_BUILD)/3_pdn.log; exit 1; }
	@grep -E '^(PDN|CHECK)' $(FLOW_BUILD)/3_pdn.log

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/3_pdn.odb flow/makalu/place.tcl $(FLOW_SETUP) $(FLOW_SDC) $(wildcard $(FLOW_BUILD)/place.vars)
	@echo "place -> $@"
	@$(FLOW_ENV) $(OPENROAD) flow/makalu/place.tcl > $(FLOW_BUILD)/4_place.log 2>&1 || { grep -E '^(CHECK|Error)' $(FLOW_BUILD)/4_place.log; tail -5 $(FLOW_BUILD)/4_place.log; exit 1; }
	@grep -E '^(PLACE|CHECK)' $(FLOW_BUILD)/4_place.log

check-floorplan: $(FLOW_BUILD)/4_place.odb
	openroad -no_init -exit -python scripts/check_floorplan.py $(FLOW_BUILD)/4_place.odb --stage $(FLOW_STAGE)

include flow/scan.mk
include flow/back.mk
