# Hand-off view rules
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
ifndef COMMIT
COMMIT := $(shell git rev-parse --short HEAD)
endif
RUN ?= $(COMMIT)
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) RUN=$(RUN) COMMIT=$(COMMIT)
HANDOFF_INPUTS = $(addprefix $(BUILD_DIR)/,7_final.odb 7_final.gds 7_final_slow.spef 7_final_typ.spef 7_final_fast.spef) $(SRAM_LIBS)

.PHONY: handoff handoff-compare

# The views are written from whatever final database BUILD_DIR holds, and no flow stage is
# run again, so that a closure run in its own folder is handed off exactly as it was built.
handoff:
	@for input in $(HANDOFF_INPUTS); do \
	  [ -s $$input ] || { echo "handoff: missing $$input"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_DIR) $(LOGS)
	@rm -f $(HANDOFF_DIR)/MANIFEST
	cp $(BUILD_DIR)/7_final.gds $(HANDOFF_DIR)/sharpen.gds
	cp $(BUILD_DIR)/7_final_slow.spef $(HANDOFF_DIR)/sharpen_max.spef
	cp $(BUILD_DIR)/7_final_fast.spef $(HANDOFF_DIR)/sharpen_min.spef
	$(HANDOFF_ENV) $(OPENROAD) scripts/handoff_views.tcl 2>&1 | tee $(LOGS)/handoff_views.log
	scripts/handoff_lef_check.tcl $(HANDOFF_DIR)/sharpen.lef 2>&1 | tee $(LOGS)/handoff_lef.log
	$(HANDOFF_ENV) MODE=func MODE_SDC=$(SDC_FILE) $(OPENROAD) scripts/handoff_sdc.tcl 2>&1 | tee $(LOGS)/handoff_func_sdc.log
	$(HANDOFF_ENV) MODE=shift MODE_SDC=$(SHIFT_SDC_FILE) $(OPENROAD) scripts/handoff_sdc.tcl 2>&1 | tee $(LOGS)/handoff_shift_sdc.log
	$(HANDOFF_ENV) scripts/handoff_sdc_check.sh 2>&1 | tee $(LOGS)/handoff_sdc_check.log
	for corner in slow typ fast; do \
	  $(HANDOFF_ENV) CORNER=$$corner $(OPENROAD) $(FLOW_DIR)/handoff.tcl 2>&1 | tee $(LOGS)/handoff_$$corner.log || exit 1; \
	done
	$(HANDOFF_ENV) POWER_DIR=$(POWER_DIR) POWER_LOG=$(LOGS)/power.log scripts/handoff_power.sh
	$(HANDOFF_ENV) scripts/handoff_manifest.sh
	ls -l $(HANDOFF_DIR)

# Port timing of each model against the block on the same database
handoff-compare:
	@mkdir -p $(LOGS)
	$(HANDOFF_ENV) scripts/handoff_compare.sh 2>&1 | tee $(LOGS)/handoff_compare.log
