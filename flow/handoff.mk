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

handoff: $(HANDOFF)/base-timing.txt
handoff-rounding: $(HANDOFF)/rounding-timing.txt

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

# The constraints that sign-off reads in each mode, as its [[mode]] tables
# list them
HANDOFF_FUNC_SDC  := constraints/dfu_func.sdc constraints/dfu_func_scan_off.sdc
HANDOFF_SHIFT_SDC := constraints/dfu_shift.sdc

# The extractions that sign-off judged are handed off, one a corner, and each
# corner's timing model is written with its own in a session of its own. The
# slow session also writes the abstract and the netlist. A failed check of the
# views removes the list, so that the next make writes them again.
HANDOFF_RUN = DFU_ODB=$(abspath $(HANDOFF_RESULTS)/6_final.odb) DFU_HANDOFF=$(abspath $(@D)) \
              $(ORFS) FLOW_VARIANT=$(HANDOFF_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl

# The constraints of each mode are written once for each corner, in a session
# with that corner's Liberty and extraction, as sign-off reads them. Their
# port delays count from the register nearest the mean clock arrival, which
# is another register at each corner.
# $(1) mode, $(2) corner, $(3) its name at sign-off, $(4) its Liberty
# variable, $(5) constraints
define handoff-constraints
DFU_SPEF=$(abspath $(HANDOFF_SPEF)/$(3).spef) DFU_VIEW_SDC=dfu_$(1)_$(2).sdc DFU_MODE_SDC='$(abspath $(5))' \
  $(HANDOFF_RUN) CORNERS=$(2) $(4)="$$(cat $(@D)-work/$(2).txt)" RUN_LOG_NAME_STEM=handoff_$(1)_$(2)
endef

# In the kit's Liberty the clock gate passes the rising clock edge through an
# arc without a condition, and the falling edge through two arcs with one.
# Where scan_mode holds the gates open, OpenSTA takes the true condition of
# one falling arc to disable the unconditioned arc, and no rising edge reaches
# the gated registers in shift. The constraints are written and timed with
# copies of the sequential libraries without that condition, as sign-off
# times the block. A copy that does not differ from its original stops make.
define handoff-liberty
for corner in slow fast; do \
  for file in $$($(ORFS) print-$${corner^^}_LIB_FILES | cut -d' ' -f2-); do \
    copy=$(@D)-work/$$(basename $$file); \
    case $$file in \
      *_SEQ_*) perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $$file > $$copy; \
               if cmp -s $$file $$copy; then echo "$$file: no clock gate condition" >&2; exit 1; fi; \
               echo $$copy ;; \
      *)       echo $$file ;; \
    esac; \
  done > $(@D)-work/$$corner.txt; \
done
endef

$(HANDOFF)/%/SHA256SUMS: flow/handoff.tcl scripts/pin_order.py scripts/check_views.py \
    $(HANDOFF_FUNC_SDC) $(HANDOFF_SHIFT_SDC)
	rm -rf $(@D) $(@D)-work
	mkdir -p $(@D) $(@D)-work
	$(handoff-liberty)
	DFU_SPEF=$(abspath $(HANDOFF_SPEF)/SS.spef) $(HANDOFF_RUN) CORNERS=slow RUN_LOG_NAME_STEM=handoff_slow
	DFU_SPEF=$(abspath $(HANDOFF_SPEF)/FF.spef) $(HANDOFF_RUN) CORNERS=fast RUN_LOG_NAME_STEM=handoff_fast
	$(call handoff-constraints,func,slow,SS,SLOW_LIB_FILES,$(HANDOFF_FUNC_SDC))
	$(call handoff-constraints,func,fast,FF,FAST_LIB_FILES,$(HANDOFF_FUNC_SDC))
	$(call handoff-constraints,shift,slow,SS,SLOW_LIB_FILES,$(HANDOFF_SHIFT_SDC))
	$(call handoff-constraints,shift,fast,FF,FAST_LIB_FILES,$(HANDOFF_SHIFT_SDC))
	openroad -no_splash -exit -python scripts/pin_order.py --odb $(HANDOFF_RESULTS)/6_final.odb \
	  --out $(@D)/dfu_pins.txt --lef $(@D)/dfu.lef
	cp $(HANDOFF_RESULTS)/6_final.gds $(@D)/dfu.gds
	cp $(HANDOFF_SPEF)/SS.spef $(@D)/dfu_slow.spef
	cp $(HANDOFF_SPEF)/FF.spef $(@D)/dfu_fast.spef
	for comparison in $(HANDOFF_TRACES); do cp $(TRACES_WORK)/$$comparison.txt $(@D)/dfu_traces_$$comparison.txt; done
	cd $(@D) && sha256sum dfu* > $(@F)
	klayout -b -r scripts/check_views.py -rd views=$(@D) -rd traces='$(HANDOFF_TRACES)' || { rm $@; false; }

# ------------------------------------------------------------------------------
# Constraints timed against sign-off
# ------------------------------------------------------------------------------

# The views are timed in plain OpenSTA, from the netlist, the constraints of
# each mode and corner and the corner's extraction, and every port group and
# end point must equal sign-off's own figures within 1 ps. A failure removes
# the list of sums, as a failed check of the views does, and keeps its report
# under another name.
$(HANDOFF)/base-timing.txt: HANDOFF_SIGNOFF = $(HANDOFF_BASE_SIGNOFF)
$(HANDOFF)/rounding-timing.txt: HANDOFF_SIGNOFF = $(HANDOFF_ROUNDING_SIGNOFF)

$(HANDOFF)/%-timing.txt: $(HANDOFF)/%/SHA256SUMS scripts/check_view_timing.py
	rm -rf $(HANDOFF)/$*-work/timing $@ $(HANDOFF)/$*-timing.failed.txt
	python3 scripts/check_view_timing.py --views $(HANDOFF)/$* --signoff $(HANDOFF_SIGNOFF) \
	  --work $(HANDOFF)/$*-work/timing --slow-liberty $$(cat $(HANDOFF)/$*-work/slow.txt) \
	  --fast-liberty $$(cat $(HANDOFF)/$*-work/fast.txt) | tee $@.new \
	  || { rm -f $<; mv $@.new $(HANDOFF)/$*-timing.failed.txt; false; }
	mv $@.new $@
