# SCAN STITCHING
.PHONY: scan check-scan scan-shift scan-order scan-order-doc test-pins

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

# TEST HAND-OFF
# The chain order of the final database is written with the views, so that the
# sign-off run can hold the committed copy in doc/ to it. scan-order-doc
# refreshes that copy, and test-pins the pad table of doc/test.rst.
scan-order: $(FLOW_BUILD)/scan_chains_final.txt

views: $(FLOW_BUILD)/scan_chains_final.txt

$(FLOW_BUILD)/scan_chains_final.txt: $(FLOW_BUILD)/8_final.odb scripts/chain_order.py
	openroad -no_init -exit -python scripts/chain_order.py $< $@

scan-order-doc: $(FLOW_BUILD)/scan_chains_final.txt
	cp $< doc/scan_chains.txt

test-pins: $(FLOW_BUILD)/8_final.odb scripts/pin_map.py
	openroad -no_init -exit -python scripts/pin_map.py $< doc/test.rst
