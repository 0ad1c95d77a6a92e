# SCAN STITCHING
.PHONY: scan check-scan scan-shift

scan: $(FLOW_BUILD)/5_scan.odb $(FLOW_BUILD)/scan_chains.txt

$(FLOW_BUILD)/5_scan.odb: $(FLOW_BUILD)/4_place.odb flow/makalu/scan.tcl $(FLOW_SETUP) $(FLOW_SDC)
	@echo "scan -> $@"
	@$(FLOW_ENV) $(OPENROAD) flow/makalu/scan.tcl > $(FLOW_BUILD)/5_scan.log 2>&1 || { grep -E '^(CHECK|Error)' $(FLOW_BUILD)/5_scan.log; tail -5 $(FLOW_BUILD)/5_scan.log; exit 1; }
	@grep -E '^(SCAN|CHECK)' $(FLOW_BUILD)/5_scan.log

# The netlist is written with the database.
$(FLOW_BUILD)/5_scan.v: $(FLOW_BUILD)/5_scan.odb

$(FLOW_BUILD)/scan_chains.txt: $(FLOW_BUILD)/5_scan.odb scripts/chain_order.py
	openroad -no_init -exit -python scripts/chain_order.py $< $@

check-scan: $(FLOW_BUILD)/5_scan.odb
	openroad -no_init -exit -python scripts/check_floorplan.py $< --stage scan

scan-shift: $(FLOW_BUILD)/5_scan.v $(FLOW_BUILD)/scan_chains.txt
	python3 scripts/scan_shift.py $(FLOW_BUILD)/5_scan.v $(FLOW_BUILD)/scan_chains.txt
