# CLOCK TREE, ROUTING AND FINISHING
# The clock tree starts from the stitched database. Until stitching lands,
# CTS_INPUT can name the placed one instead.
CTS_INPUT  ?= $(FLOW_BUILD)/5_scan.odb
VIEWS_DIR  ?= $(FLOW_BUILD)/views
BACK_ENV    = $(FLOW_ENV) CTS_INPUT=$(CTS_INPUT) VIEWS_DIR=$(VIEWS_DIR)
KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH)
VIEW_CORNERS = slow typ fast
VIEW_MODES   = func shift capture bist

.PHONY: cts route eco finish views

cts: $(FLOW_BUILD)/6_cts.odb
route: $(FLOW_BUILD)/7_route.odb
eco: $(FLOW_BUILD)/7_eco3.odb
finish: $(FLOW_BUILD)/8_final.gds
views: $(VIEWS_DIR)/makalu.gds $(VIEWS_DIR)/makalu.lef $(VIEWS_DIR)/makalu.v $(VIEWS_DIR)/makalu_pg.v \
	$(VIEWS_DIR)/makalu_pads.csv $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/makalu_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/makalu_$(corner).lib $(VIEWS_DIR)/makalu_$(corner).spef)

# Runs one stage into its log and prints its summary lines and its time.
# $(1) stage, $(2) command, $(3) log, $(4) summary pattern
define run_stage
	@echo "$(1) -> $@"
	@start=$$(date +%s); $(2) > $(3) 2>&1 || { grep -E '^(CHECK|Error|\[ERROR)' $(3); tail -5 $(3); exit 1; }; \
	  echo "$(1) took $$(( $$(date +%s) - start )) s" >> $(3)
	@grep -E '$(4)|took [0-9]+ s$$' $(3)
endef

$(FLOW_BUILD)/6_cts.odb: $(CTS_INPUT) flow/makalu/cts.tcl flow/makalu/reports.tcl $(FLOW_SETUP) $(FLOW_SDC)
	$(call run_stage,cts,$(BACK_ENV) $(OPENROAD) flow/makalu/cts.tcl,$(FLOW_BUILD)/6_cts.log,^(CTS|CHECK))

$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/6_cts.odb flow/makalu/route.tcl flow/makalu/reports.tcl $(FLOW_SETUP) $(FLOW_SDC)
	$(call run_stage,route,$(BACK_ENV) $(OPENROAD) flow/makalu/route.tcl,$(FLOW_BUILD)/7_route.log,^(ROUTE|CHECK))

# The routed database is extracted in a session of its own, for the ECO stage.
$(FLOW_BUILD)/7_route_slow.spef: $(FLOW_BUILD)/7_route.odb flow/makalu/extract.tcl flow/makalu/reports.tcl $(FLOW_SETUP)
	$(call run_stage,extract,$(BACK_ENV) $(OPENROAD) flow/makalu/extract.tcl,$(FLOW_BUILD)/7_extract.log,^EXTRACT)

$(FLOW_BUILD)/7_route_typ.spef $(FLOW_BUILD)/7_route_fast.spef: $(FLOW_BUILD)/7_route_slow.spef

# Post-route repair on extracted wires
$(FLOW_BUILD)/7_eco.odb: $(FLOW_BUILD)/7_route.odb $(FLOW_BUILD)/7_route_slow.spef flow/makalu/eco.tcl \
	flow/makalu/reports.tcl $(FLOW_SETUP) $(FLOW_SDC)
	$(call run_stage,eco,$(BACK_ENV) $(OPENROAD) flow/makalu/eco.tcl,$(FLOW_BUILD)/7_eco.log,^(ECO|CHECK))

# A second round on the first round's extracted wires: the first round's
# rerouting moves neighbours and clock wires, which left one setup and one
# hold endpoint 0.02 ns short at sign-off in run clean-530a0a2.
$(FLOW_BUILD)/7_eco_slow.spef: $(FLOW_BUILD)/7_eco.odb flow/makalu/extract.tcl flow/makalu/reports.tcl $(FLOW_SETUP)
	$(call run_stage,extract eco,$(BACK_ENV) EXTRACT_INPUT=$(FLOW_BUILD)/7_eco.odb EXTRACT_OUTPUT=$(FLOW_BUILD)/7_eco \
	  $(OPENROAD) flow/makalu/extract.tcl,$(FLOW_BUILD)/7_eco_extract.log,^EXTRACT)

$(FLOW_BUILD)/7_eco_typ.spef $(FLOW_BUILD)/7_eco_fast.spef: $(FLOW_BUILD)/7_eco_slow.spef

$(FLOW_BUILD)/7_eco2.odb: $(FLOW_BUILD)/7_eco.odb $(FLOW_BUILD)/7_eco_slow.spef flow/makalu/eco.tcl \
	flow/makalu/reports.tcl $(FLOW_SETUP) $(FLOW_SDC)
	$(call run_stage,eco2,$(BACK_ENV) ECO_INPUT=$(FLOW_BUILD)/7_eco.odb ECO_OUTPUT=$(FLOW_BUILD)/7_eco2.odb \
	  $(OPENROAD) flow/makalu/eco.tcl,$(FLOW_BUILD)/7_eco2.log,^(ECO|CHECK))

# A third round on the second round's extracted wires resizes only, with a
# margin of 0.1 ns: new buffers and their wires are what the extraction
# read worse than the round's estimate.
$(FLOW_BUILD)/7_eco2_slow.spef: $(FLOW_BUILD)/7_eco2.odb flow/makalu/extract.tcl flow/makalu/reports.tcl $(FLOW_SETUP)
	$(call run_stage,extract eco2,$(BACK_ENV) EXTRACT_INPUT=$(FLOW_BUILD)/7_eco2.odb EXTRACT_OUTPUT=$(FLOW_BUILD)/7_eco2 \
	  $(OPENROAD) flow/makalu/extract.tcl,$(FLOW_BUILD)/7_eco2_extract.log,^EXTRACT)

$(FLOW_BUILD)/7_eco2_typ.spef $(FLOW_BUILD)/7_eco2_fast.spef: $(FLOW_BUILD)/7_eco2_slow.spef

$(FLOW_BUILD)/7_eco3.odb: $(FLOW_BUILD)/7_eco2.odb $(FLOW_BUILD)/7_eco2_slow.spef flow/makalu/eco.tcl \
	flow/makalu/reports.tcl $(FLOW_SETUP) $(FLOW_SDC)
	$(call run_stage,eco3,$(BACK_ENV) ECO_INPUT=$(FLOW_BUILD)/7_eco2.odb ECO_OUTPUT=$(FLOW_BUILD)/7_eco3.odb \
	  ECO_SIZING_ONLY=1 ECO_SETUP_MARGIN=0.1 $(OPENROAD) flow/makalu/eco.tcl,$(FLOW_BUILD)/7_eco3.log,^(ECO|CHECK))

$(FLOW_BUILD)/8_final.odb: $(FLOW_BUILD)/7_eco3.odb flow/makalu/finish.tcl flow/makalu/reports.tcl $(FLOW_SETUP) $(FLOW_SDC)
	$(call run_stage,finish,$(BACK_ENV) $(OPENROAD) flow/makalu/finish.tcl,$(FLOW_BUILD)/8_final.log,^(FINAL|CHECK))

# The seal ring and fill are added to the streamed layout in the design's own top cell.
$(FLOW_BUILD)/8_final.gds: $(FLOW_BUILD)/8_final.odb flow/makalu/stream.py flow/makalu/fill.py flow/makalu/metal_patch.txt
	$(call run_stage,stream,$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r flow/makalu/stream.py \
	  -rd design=$(FLOW_BUILD)/8_final.def -rd output=$(FLOW_BUILD)/8_streamed.gds,$(FLOW_BUILD)/8_stream.log,^STREAM)
	$(call run_stage,sealring,$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	  -rd input=$(FLOW_BUILD)/8_streamed.gds -rd output=$(FLOW_BUILD)/8_sealed.gds \
	  -rd width=$$(cat $(FLOW_BUILD)/8_final.die) -rd height=$$(cat $(FLOW_BUILD)/8_final.die),$(FLOW_BUILD)/8_sealring.log,^Error)
	$(call run_stage,fill,$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r flow/makalu/fill.py \
	  -rd input=$(FLOW_BUILD)/8_sealed.gds -rd keepout_file=$(FLOW_BUILD)/8_final.keepout \
	  -rd output=$(FLOW_BUILD)/8_filled.gds,$(FLOW_BUILD)/8_fill.log,^FILL)
	$(call run_stage,top metal fill,$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/filler.py \
	  -rd no_activ -rd no_metal -rd output_file=$@ $(FLOW_BUILD)/8_filled.gds,$(FLOW_BUILD)/8_top_fill.log,^Start)

# VIEWS
# Each corner and each mode is written in a session of its own (views.tcl).
$(VIEWS_DIR)/makalu_%.lib $(VIEWS_DIR)/makalu_%.spef: $(FLOW_BUILD)/8_final.odb flow/makalu/views.tcl $(FLOW_SETUP) $(FLOW_SDC)
	@mkdir -p $(VIEWS_DIR)
	$(call run_stage,views $*,$(BACK_ENV) VIEW_CORNER=$* $(OPENROAD) flow/makalu/views.tcl,$(FLOW_BUILD)/9_views_$*.log,^VIEWS)

$(VIEWS_DIR)/makalu_%.sdc: $(FLOW_BUILD)/8_final.odb flow/makalu/views.tcl $(FLOW_SETUP) $(FLOW_SDC)
	@mkdir -p $(VIEWS_DIR)
	$(call run_stage,views $*,$(BACK_ENV) VIEW_MODE=$* $(OPENROAD) flow/makalu/views.tcl,$(FLOW_BUILD)/9_views_$*.log,^VIEWS)

$(VIEWS_DIR)/makalu.lef $(VIEWS_DIR)/makalu.v $(VIEWS_DIR)/makalu_pg.v $(VIEWS_DIR)/makalu_pads.csv &: $(FLOW_BUILD)/8_final.odb flow/makalu/views.tcl $(FLOW_SETUP)
	@mkdir -p $(VIEWS_DIR)
	$(call run_stage,views,$(BACK_ENV) $(OPENROAD) flow/makalu/views.tcl,$(FLOW_BUILD)/9_views.log,^VIEWS)

$(VIEWS_DIR)/makalu.gds: $(FLOW_BUILD)/8_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# CLOCK REPORT
# Clock trees, lockup-latch hold and worst paths from the routed database,
# one session for each mode and corner as sign-off times them. CLOCK_SPEF
# names the extraction without its corner; 'estimate' times a database that
# has none with placement estimates.
CLOCK_DB      ?= $(FLOW_BUILD)/8_final.odb
CLOCK_SPEF    ?= $(FLOW_BUILD)/8_final
CLOCK_MODES   ?= func shift capture bist
CLOCK_CORNERS ?= slow fast
CLOCK_OUT     ?= $(FLOW_BUILD)/clock_report

.PHONY: clock-report

clock-report:
	@rm -rf $(CLOCK_OUT) $(CLOCK_OUT).txt && mkdir -p $(CLOCK_OUT)
	@for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  echo "clock report $$mode $$corner"; \
	  $(BACK_ENV) CLOCK_REPORT_DB=$(CLOCK_DB) CLOCK_REPORT_SPEF=$(CLOCK_SPEF) CLOCK_REPORT_MODE=$$mode \
	    CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_OUTPUT=$(CLOCK_OUT)/$${mode}_$$corner.txt \
	    $(OPENROAD) scripts/clock_report.tcl > $(CLOCK_OUT)/$${mode}_$$corner.log 2>&1 \
	    || { grep -E '^Error|ERROR' $(CLOCK_OUT)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/clock_table.py $(CLOCK_OUT) --modes $(CLOCK_MODES) --corners $(CLOCK_CORNERS) > $(CLOCK_OUT).txt
	@cat $(CLOCK_OUT).txt

# STRICT ANTENNA RUN
# The kit's antenna deck counts a driver's diffusion that only a higher metal
# joins, so a run-time copy counts only diodes over 0.16 um2. It reads the
# final GDS, with seal ring and fill. Gates up to a ratio of 220 stand. Not
# part of sign-off or CI. The deck reads a relative report path from the
# input's folder, so the path is made absolute.
ANTENNA_DECKS = $(KLAYOUT_TECH)/tech/drc/rule_decks
ANTENNA_OUT  ?= $(FLOW_BUILD)/antenna_strict
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: antenna-strict
antenna-strict: $(FLOW_BUILD)/8_final.gds
	@mkdir -p $(ANTENNA_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(FLOW_BUILD))/8_final.gds -rd topcell=makalu \
	  -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb -rd threads=$(THREADS) > $(ANTENNA_OUT)/strict.log 2>&1
	$(KLAYOUT_PYTHON) scripts/antenna_strict.py $(ANTENNA_OUT)/antenna.lyrdb --log $(ANTENNA_OUT)/strict.log

# PINS BEHIND THE STRICT RUN'S GATES
# After antenna-strict on release 1.0: traces each gate over 200 to the SRAM
# pin that its net reaches, and fails unless those pins are release 1.1's
# diode list in flow/makalu/eco_1p1.tcl, which is this output.
.PHONY: antenna-pins
antenna-pins:
	$(KLAYOUT_PYTHON) scripts/antenna_trace.py $(FLOW_BUILD)/8_streamed.gds makalu $(ANTENNA_OUT)/antenna.lyrdb \
	  > $(ANTENNA_OUT)/trace.txt
	openroad -no_init -exit -python scripts/pin_at.py $(FLOW_BUILD)/8_final.odb $(ANTENNA_OUT)/trace.txt \
	  > $(ANTENNA_OUT)/pins.txt
	grep '^PIN ' $(ANTENNA_OUT)/pins.txt
	sed -n '/^set diode_pins {/,/^}/p' flow/makalu/eco_1p1.tcl | grep / | tr -d ' ' > $(ANTENNA_OUT)/pins_listed.txt
	awk '/^PIN /{print $$2}' $(ANTENNA_OUT)/pins.txt | diff - $(ANTENNA_OUT)/pins_listed.txt
