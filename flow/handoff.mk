# ==============================================================================
# handoff.mk  Hand-off views of both revisions
# ==============================================================================

ifndef ROUNDING_RESULTS
  $(error flow/handoff.mk is included ahead of the rounding revision's variables)
endif

HANDOFF := $(WORK)/handoff

ifndef TRACES_WORK
  $(error flow/handoff.mk is included ahead of flow/traces.mk)
endif

.PHONY: handoff handoff-rounding

handoff: $(HANDOFF)/base/SHA256SUMS
handoff-rounding: $(HANDOFF)/rounding/SHA256SUMS

# The base revision is handed off from the repaired layout
$(HANDOFF)/base/SHA256SUMS: HANDOFF_VARIANT = $(ECO_VARIANT)
$(HANDOFF)/base/SHA256SUMS: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds

$(HANDOFF)/rounding/SHA256SUMS: HANDOFF_VARIANT = $(ROUNDING_VARIANT)
$(HANDOFF)/rounding/SHA256SUMS: $(ROUNDING_RESULTS)/6_final.odb $(ROUNDING_RESULTS)/6_final.gds

# Port-trace comparisons of each revision
$(HANDOFF)/base/SHA256SUMS: HANDOFF_TRACES = reference base-netlist
$(HANDOFF)/base/SHA256SUMS: $(TRACES_WORK)/reference.txt $(TRACES_WORK)/base-netlist.txt
$(HANDOFF)/rounding/SHA256SUMS: HANDOFF_TRACES = eco-rtl eco-netlist
$(HANDOFF)/rounding/SHA256SUMS: $(TRACES_WORK)/eco-rtl.txt $(TRACES_WORK)/eco-netlist.txt

# The final report's extraction serves both corners. Each corner's timing
# model is written in a session of its own, and the slow one also writes the
# abstract and the netlist.
HANDOFF_RESULTS = $(WORK)/results/asap7/dfu/$(HANDOFF_VARIANT)
HANDOFF_RUN     = DFU_ODB=$(HANDOFF_RESULTS)/6_final.odb DFU_SPEF=$(HANDOFF_RESULTS)/6_final.spef \
                  DFU_HANDOFF=$(@D) $(ORFS) FLOW_VARIANT=$(HANDOFF_VARIANT) run \
                  RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl

$(HANDOFF)/%/SHA256SUMS: flow/handoff.tcl scripts/pin_order.py constraints/dfu_func.sdc \
    constraints/dfu_shift.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	$(HANDOFF_RUN) CORNERS=slow RUN_LOG_NAME_STEM=handoff_slow
	$(HANDOFF_RUN) CORNERS=fast RUN_LOG_NAME_STEM=handoff_fast
	openroad -no_splash -exit -python scripts/pin_order.py --odb $(HANDOFF_RESULTS)/6_final.odb \
	  --out $(@D)/dfu_pins.txt --lef $(@D)/dfu.lef
	cp $(HANDOFF_RESULTS)/6_final.gds $(@D)/dfu.gds
	cp $(HANDOFF_RESULTS)/6_final.spef $(@D)/dfu.spef
	cp constraints/dfu_func.sdc constraints/dfu_shift.sdc $(@D)
	for comparison in $(HANDOFF_TRACES); do cp $(TRACES_WORK)/$$comparison.txt $(@D)/dfu_traces_$$comparison.txt; done
	cd $(@D) && sha256sum dfu* > $(@F)
