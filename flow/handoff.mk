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

# Final databases and sign-off folders of each revision. A path given on the
# command line that no rule makes is only read.
HANDOFF_BASE_RESULTS     ?= $(ECO_RESULTS)
HANDOFF_ROUNDING_RESULTS ?= $(ROUNDING_RESULTS)
HANDOFF_BASE_SIGNOFF     ?= $(SIGNOFF_OUT)
HANDOFF_ROUNDING_SIGNOFF ?= $(SIGNOFF_ROUNDING_OUT)

# The sign-off folders are set further down the Makefile, so their
# prerequisites are expanded a second time
.SECONDEXPANSION:

# The base revision is handed off from the repaired layout
$(HANDOFF)/base/SHA256SUMS: HANDOFF_VARIANT = $(ECO_VARIANT)
$(HANDOFF)/base/SHA256SUMS: HANDOFF_RESULTS = $(HANDOFF_BASE_RESULTS)
$(HANDOFF)/base/SHA256SUMS: HANDOFF_SPEF = $(HANDOFF_BASE_SIGNOFF)/parasitics
$(HANDOFF)/base/SHA256SUMS: $(HANDOFF_BASE_RESULTS)/6_final.odb $(HANDOFF_BASE_RESULTS)/6_final.gds \
    $$(HANDOFF_BASE_SIGNOFF)/parasitics/SS.spef $$(HANDOFF_BASE_SIGNOFF)/parasitics/FF.spef

$(HANDOFF)/rounding/SHA256SUMS: HANDOFF_VARIANT = $(ROUNDING_VARIANT)
$(HANDOFF)/rounding/SHA256SUMS: HANDOFF_RESULTS = $(HANDOFF_ROUNDING_RESULTS)
$(HANDOFF)/rounding/SHA256SUMS: HANDOFF_SPEF = $(HANDOFF_ROUNDING_SIGNOFF)/parasitics
$(HANDOFF)/rounding/SHA256SUMS: $(HANDOFF_ROUNDING_RESULTS)/6_final.odb $(HANDOFF_ROUNDING_RESULTS)/6_final.gds \
    $$(HANDOFF_ROUNDING_SIGNOFF)/parasitics/SS.spef $$(HANDOFF_ROUNDING_SIGNOFF)/parasitics/FF.spef

# Port-trace comparisons of each revision
$(HANDOFF)/base/SHA256SUMS: HANDOFF_TRACES = reference base-netlist
$(HANDOFF)/base/SHA256SUMS: $(TRACES_WORK)/reference.txt $(TRACES_WORK)/base-netlist.txt
$(HANDOFF)/rounding/SHA256SUMS: HANDOFF_TRACES = eco-rtl eco-netlist
$(HANDOFF)/rounding/SHA256SUMS: $(TRACES_WORK)/eco-rtl.txt $(TRACES_WORK)/eco-netlist.txt

# The extractions that sign-off judged are handed off, one a corner, and each
# corner's timing model is written with its own in a session of its own. The
# slow session also writes the abstract and the netlist. A failed check of the
# views removes the list, so that the next make writes them again.
HANDOFF_RUN = DFU_ODB=$(abspath $(HANDOFF_RESULTS)/6_final.odb) DFU_HANDOFF=$(abspath $(@D)) \
              $(ORFS) FLOW_VARIANT=$(HANDOFF_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl

$(HANDOFF)/%/SHA256SUMS: flow/handoff.tcl scripts/pin_order.py scripts/check_views.py \
    constraints/dfu_func.sdc constraints/dfu_shift.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	DFU_SPEF=$(abspath $(HANDOFF_SPEF)/SS.spef) $(HANDOFF_RUN) CORNERS=slow RUN_LOG_NAME_STEM=handoff_slow
	DFU_SPEF=$(abspath $(HANDOFF_SPEF)/FF.spef) $(HANDOFF_RUN) CORNERS=fast RUN_LOG_NAME_STEM=handoff_fast
	openroad -no_splash -exit -python scripts/pin_order.py --odb $(HANDOFF_RESULTS)/6_final.odb \
	  --out $(@D)/dfu_pins.txt --lef $(@D)/dfu.lef
	cp $(HANDOFF_RESULTS)/6_final.gds $(@D)/dfu.gds
	cp $(HANDOFF_SPEF)/SS.spef $(@D)/dfu_slow.spef
	cp $(HANDOFF_SPEF)/FF.spef $(@D)/dfu_fast.spef
	cp constraints/dfu_func.sdc constraints/dfu_shift.sdc $(@D)
	for comparison in $(HANDOFF_TRACES); do cp $(TRACES_WORK)/$$comparison.txt $(@D)/dfu_traces_$$comparison.txt; done
	cd $(@D) && sha256sum dfu* > $(@F)
	klayout -b -r scripts/check_views.py -rd views=$(@D) -rd traces='$(HANDOFF_TRACES)' || { rm $@; false; }
