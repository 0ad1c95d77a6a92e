# SPARE-CELL BASE
# Release 1.0's final database with a spare-cell fabric and release 1.1's
# SRAM input diodes in free sites (flow/makalu/base.tcl). The base is the
# start of release 1.2 and is not itself a release.
BASE_BUILD   ?= build/makalu_base
BASE_ENV      = $(BACK_ENV) BUILD_DIR=$(BASE_BUILD) RELEASED_DIR=$(FLOW_BUILD)
BASE_SIGNOFF  = signoff/makalu_base.toml

.PHONY: base base-signoff

ifneq ($(FLOW_BUILD),$(BASE_BUILD))
$(BASE_BUILD)/7_base.odb: $(FLOW_BUILD)/8_final.odb flow/makalu/base.tcl flow/makalu/reports.tcl $(FLOW_SETUP) $(FLOW_SDC)
	@mkdir -p $(BASE_BUILD)
	$(call run_stage,base,$(BASE_ENV) $(OPENROAD) flow/makalu/base.tcl,$(BASE_BUILD)/7_base.log,^(BASE|CHECK))

# finish.tcl reads the routed database under the name of release 1.0's last
# repair stage.
$(BASE_BUILD)/8_final.odb: $(BASE_BUILD)/7_base.odb flow/makalu/finish.tcl flow/makalu/reports.tcl $(FLOW_SETUP) $(FLOW_SDC)
	cp $(BASE_BUILD)/7_base.odb $(BASE_BUILD)/7_eco2.odb
	$(call run_stage,finish base,$(BASE_ENV) $(OPENROAD) flow/makalu/finish.tcl,$(BASE_BUILD)/8_final.log,^(FINAL|CHECK))
endif

# Release 1.0's rules, run on the base's folder with its final database taken as built.
BASE_MAKE = $(MAKE) FLOW_BUILD=$(BASE_BUILD) VIEWS_DIR=$(BASE_BUILD)/views -o $(BASE_BUILD)/8_final.odb \
	  HOLD_BUILT="-o $(BASE_BUILD)/8_final.odb"

base: $(BASE_BUILD)/8_final.odb
	$(BASE_MAKE) $(BASE_BUILD)/8_final.gds $(BASE_BUILD)/8_final.v THREADS=$(THREADS)
