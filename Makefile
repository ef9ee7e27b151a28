# ==============================================================================
# Makefile  Driftwood-DFU implementation flow and checks
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build/flow
NUM_CORES ?= 8

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

WORK    := $(CURDIR)/$(BUILD)
RESULTS := $(WORK)/results/asap7/dfu/base
STAMPS  := $(WORK)/stamps

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 has no scan twin, which leaves every flop a DFFHQN. The scan
# flops stay free, so that repair can size them after the swap.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE)'

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# Each stage is redone when the content of its inputs changes. Its stamp holds
# a hash of the previous stage's stamp, of the values of the variables below
# as ORFS sees them, and of every project file that those values name.
SYNTH_VARIABLES := DESIGN_NAME PLATFORM VERILOG_FILES SDC_FILE \
    SYNTH_HDL_FRONTEND SYNTH_ARGS SYNTH_HIERARCHICAL ABC_AREA \
    ABC_CLOCK_PERIOD_IN_PS ADDER_MAP_FILE DONT_USE_CELLS ASAP7_USE_VT \
    CORNER LIB_FILES ADDITIONAL_LEFS ADDITIONAL_LIBS GDS_ALLOW_EMPTY

FLOORPLAN_VARIABLES := CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN FOOTPRINT_TCL \
    MACRO_PLACEMENT_TCL POST_FLOORPLAN_TCL PDN_TCL MACRO_PLACE_HALO \
    MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y CORNERS SLOW_LIB_FILES \
    FAST_LIB_FILES LAYER_PARASITICS_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER

PLACE_VARIABLES := PLACE_DENSITY POST_GLOBAL_PLACE_TCL

CTS_VARIABLES := PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING \
    CTS_BUF_LIST HOLD_SLACK_MARGIN DFU_SDC_FILE DFU_SCAN_REORDER_TCL

ROUTE_VARIABLES := PRE_GLOBAL_ROUTE_TCL MAX_REPAIR_ANTENNAS_ITER_GRT \
    MAX_REPAIR_ANTENNAS_ITER_DRT DETAILED_ROUTE_END_ITERATION

FINAL_VARIABLES := PRE_FINAL_REPORT_TCL FILL_CONFIG

STAGE_VARIABLES := $(SYNTH_VARIABLES) $(FLOORPLAN_VARIABLES) \
    $(PLACE_VARIABLES) $(CTS_VARIABLES) $(ROUTE_VARIABLES) $(FINAL_VARIABLES)

# Every setting of flow/config.mk must belong to a stage
CONFIG_VARIABLES := $(shell sed -n 's/^ *export \+\([A-Z0-9_]\+\).*/\1/p' flow/config.mk)
UNSTAGED := $(filter-out $(STAGE_VARIABLES) DESIGN_NICKNAME, $(CONFIG_VARIABLES))
ifneq ($(UNSTAGED),)
  $(error flow/config.mk sets $(UNSTAGED) outside every stage list of the Makefile)
endif

empty :=
space := $(empty) $(empty)

# $(1) stamp, $(2) previous stamp or nothing, $(3) variables
define write-stamp
	@pattern='^($(subst $(space),|,$(strip $(3)))): '; \
	{ $(if $(2),cat $(STAMPS)/$(2);) \
	  grep -E "$$pattern" $(STAMPS)/variables.txt; \
	  for path in $$(grep -E "$$pattern" $(STAMPS)/variables.txt | cut -d' ' -f2-); do \
	    case $$path in $(CURDIR)/*) sha256sum $$path ;; esac; \
	  done; } | sha256sum | cut -c1-64 > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1); then \
	  rm $(STAMPS)/$(1).new; \
	else \
	  mv $(STAMPS)/$(1).new $(STAMPS)/$(1); echo "stamp $(1): inputs changed"; \
	fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/variables.txt: FORCE
	@mkdir -p $(STAMPS)
	@$(ORFS) $(addprefix print-,$(STAGE_VARIABLES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth: $(STAMPS)/variables.txt FORCE
	$(call write-stamp,synth,,$(SYNTH_VARIABLES))

$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	$(call write-stamp,floorplan,synth,$(FLOORPLAN_VARIABLES))

$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	$(call write-stamp,place,floorplan,$(PLACE_VARIABLES))

$(STAMPS)/cts: $(STAMPS)/place FORCE
	$(call write-stamp,cts,place,$(CTS_VARIABLES))

$(STAMPS)/route: $(STAMPS)/cts FORCE
	$(call write-stamp,route,cts,$(ROUTE_VARIABLES))

$(STAMPS)/final: $(STAMPS)/route FORCE
	$(call write-stamp,final,route,$(FINAL_VARIABLES))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: synth floorplan global-place place cts global-route route final gds

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(STAMPS)/cts $(RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts

# Global route, with repair on its parasitics and antenna repair
$(RESULTS)/5_1_grt.odb: $(STAMPS)/route $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, extraction, the final database, netlist and reports
$(RESULTS)/6_final.odb: $(STAMPS)/final $(RESULTS)/5_route.odb
	$(ORFS) do-finish

# The register file macros have no layout in the kit: their cells stay empty
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# ------------------------------------------------------------------------------
# Repair on the routed layout
# ------------------------------------------------------------------------------

# The last slew misses are repaired on the routed database, with its own
# extraction, into the variant that sign-off judges. Its stamp holds the final
# stage's stamp, the script and the margin.
#
# The stage reads the extraction and the constraints that sign-off reads, and
# in r11 it saw the same worst figures as sign-off (hold +8.4 ps at FF, data
# slew 291 ps at SS). Its margins therefore cover rounding only: 3% of the
# 320 ps slew limit and 2 ps of hold, on top of the hold uncertainty that the
# constraints already hold. Any change re-routes the whole block (see
# flow/eco_repair.tcl), which in r11 stopped with a router error, so the stage
# changes the layout only for a miss, or a near miss, against sign-off's limits.
ECO_VARIANT     := repair
ECO_RESULTS     := $(WORK)/results/asap7/dfu/$(ECO_VARIANT)
ECO_SLEW_MARGIN := 3
ECO_CLOCK_SLEW  := 50
ECO_HOLD_MARGIN := 2

.PHONY: eco

eco: $(ECO_RESULTS)/6_final.gds

# A stage on the routed database that stops on DRT-1231 names its next attempt
# in eco_route_next, and is run again in a new session, each attempt with a
# log of its own. $(1) results folder, $(2) log stem, $(3) command
define route-attempts
	attempt=1; \
	while true; do \
	  stem=$(2); [ $$attempt -eq 1 ] || stem=$(2)_$$attempt; \
	  if DFU_ROUTE_ATTEMPT=$$attempt $(strip $(3)) RUN_LOG_NAME_STEM=$$stem; then break; fi; \
	  test -f $(1)/eco_route_next || exit 1; \
	  attempt=$$(cat $(1)/eco_route_next); rm $(1)/eco_route_next; \
	done
endef

$(STAMPS)/eco: $(STAMPS)/final FORCE
	@{ cat $(STAMPS)/final; sha256sum flow/eco_repair.tcl; echo $(ECO_SLEW_MARGIN) $(ECO_CLOCK_SLEW) $(ECO_HOLD_MARGIN); } \
	  | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp eco: inputs changed"; fi

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco $(RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/eco_route_next
	$(call route-attempts,$(ECO_RESULTS),6_0_eco_repair, \
	  DFU_ODB=$(RESULTS)/6_final.odb DFU_SDC=$(RESULTS)/6_final.sdc \
	  DFU_SPEF_SLOW=$(RESULTS)/6_final.spef DFU_SPEF_FAST=$(RESULTS)/6_final.spef \
	  DFU_ECO_DIR=$(ECO_RESULTS) DFU_SLEW_MARGIN=$(ECO_SLEW_MARGIN) DFU_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
	  DFU_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl)

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

# ------------------------------------------------------------------------------
# Rounding-mode ECO revision
# ------------------------------------------------------------------------------

# The frozen RTL stays as it is. The patch in eco/ is applied to a copy, which
# the ECO revision's synthesis and sign-off read.
ROUNDING_VARIANT := rounding
ROUNDING_RESULTS := $(WORK)/results/asap7/dfu/$(ROUNDING_VARIANT)
ROUNDING_RTL     := build/eco/rtl
ROUNDING_FILES   := $(patsubst rtl/%,$(ROUNDING_RTL)/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))

.PHONY: eco-rtl eco-synth

eco-rtl: $(ROUNDING_RTL)/.patched

# Redone when the hash of the patch and the RTL changes
$(ROUNDING_RTL)/.patched: FORCE
	@hash=$$(cat eco/rounding.patch rtl/*.sv | sha256sum | cut -c1-64); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then \
	  rm -rf $(ROUNDING_RTL); \
	  mkdir -p $(dir $(ROUNDING_RTL)); \
	  cp -r rtl $(ROUNDING_RTL); \
	  patch -p1 --no-backup-if-mismatch -d $(dir $(ROUNDING_RTL)) < eco/rounding.patch; \
	  echo $$hash > $@; \
	fi

eco-synth: $(ROUNDING_RESULTS)/1_2_yosys.v

$(ROUNDING_RESULTS)/1_2_yosys.v: $(ROUNDING_RTL)/.patched $(STAMPS)/synth
	$(ORFS) FLOW_VARIANT=$(ROUNDING_VARIANT) VERILOG_FILES='$(addprefix $(CURDIR)/,$(ROUNDING_FILES))' \
	  do-yosys-canonicalize do-yosys

# The new increment cone, gate for gate from the patched netlist
$(ROUNDING_RESULTS)/eco_cone.tcl: $(ROUNDING_RESULTS)/1_2_yosys.v scripts/eco_cone.py
	python3 scripts/eco_cone.py --netlist $< --net round.round_increment --tcl $@

.PHONY: eco-rounding

eco-rounding: $(ROUNDING_RESULTS)/6_final.gds

$(STAMPS)/rounding: $(STAMPS)/eco $(ROUNDING_RTL)/.patched FORCE
	@{ cat $(STAMPS)/eco $(ROUNDING_RTL)/.patched; sha256sum flow/eco_rounding.tcl scripts/eco_cone.py; } \
	  | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp rounding: inputs changed"; fi

$(ROUNDING_RESULTS)/6_1_fill.odb: $(STAMPS)/rounding $(ECO_RESULTS)/6_final.odb $(ROUNDING_RESULTS)/eco_cone.tcl
	rm -f $(ROUNDING_RESULTS)/eco_route_next
	$(call route-attempts,$(ROUNDING_RESULTS),6_0_eco_rounding, \
	  DFU_ODB=$(ECO_RESULTS)/6_final.odb DFU_SDC=$(RESULTS)/6_final.sdc \
	  DFU_CONE_TCL=$(ROUNDING_RESULTS)/eco_cone.tcl DFU_ECO_DIR=$(ROUNDING_RESULTS) \
	  $(ORFS) FLOW_VARIANT=$(ROUNDING_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_rounding.tcl)

$(ROUNDING_RESULTS)/6_final.odb: $(ROUNDING_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ROUNDING_VARIANT) do-6_report

$(ROUNDING_RESULTS)/6_final.gds: $(ROUNDING_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=$(ROUNDING_VARIANT) do-gds

# ------------------------------------------------------------------------------
# Hand-off views of both revisions
# ------------------------------------------------------------------------------

include flow/traces.mk
include flow/handoff.mk
include tb/mutants.mk

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

.PHONY: ci-flow check-floorplan timing-report timing-report-cts timing-report-final clock-report \
    clock-report-final congestion congestion-picture ir-report picture picture-final

# Through global placement, then constraints, macros, supplies and the
# floorplan and scan targets
ci-flow: $(RESULTS)/3_3_place_gp.odb
	DFU_ODB=$< DFU_SDC=$(CURDIR)/constraints/dfu_func.sdc \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	openroad -no_splash -exit -python scripts/check_floorplan.py --global-placement \
	  --odb $< --synth $(RESULTS)/1_synth.odb --variables $(STAMPS)/variables.txt

check-floorplan: $(RESULTS)/3_place.odb
	openroad -no_splash -exit -python scripts/check_floorplan.py \
	  --odb $< --synth $(RESULTS)/1_synth.odb --variables $(STAMPS)/variables.txt

timing-report: $(RESULTS)/3_place.odb
	DFU_ODB=$< $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_groups.tcl RUN_LOG_NAME_STEM=path_groups

# With the final extraction, whose rules serve both corners
SPEF_SLOW ?= $(ECO_RESULTS)/6_final.spef
SPEF_FAST ?= $(ECO_RESULTS)/6_final.spef

# Setup and hold by group under the func mode of sign-off: the flow's
# constraints, and the scan enable held at 0
timing-report-final: $(ECO_RESULTS)/6_final.odb
	DFU_ODB=$< DFU_CLOCK_TREE=1 DFU_SPEF_SLOW=$(abspath $(SPEF_SLOW)) DFU_SPEF_FAST=$(abspath $(SPEF_FAST)) \
	  DFU_SDC_EXTRA=$(CURDIR)/constraints/dfu_func_scan_off.sdc \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_groups.tcl RUN_LOG_NAME_STEM=path_groups_final

# Clock arrival at the port registers, SS
clock-report: $(RESULTS)/4_cts.odb
	DFU_ODB=$< $(ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report

clock-report-final: $(ECO_RESULTS)/6_final.odb
	DFU_ODB=$< DFU_SPEF=$(abspath $(SPEF_SLOW)) \
	  $(ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_final

timing-report-cts: $(RESULTS)/4_cts.odb
	DFU_ODB=$< DFU_CLOCK_TREE=1 \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_groups.tcl RUN_LOG_NAME_STEM=path_groups_cts

congestion: $(RESULTS)/3_place.odb
	DFU_ODB=$< $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=congestion

ir-report: $(RESULTS)/3_place.odb
	DFU_ODB=$< $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir_report.tcl RUN_LOG_NAME_STEM=ir_report

# Pictures go to PICTURE_DIR. Their databases can be given on the command line
# (GRT_ODB, FINAL_ODB), and are then read as they are.
PICTURE_DIR ?= $(WORK)
GRT_ODB     ?= $(RESULTS)/5_1_grt.odb
FINAL_ODB   ?= $(ECO_RESULTS)/6_final.odb

# Global-route usage per gcell, from the router's figures in the database
congestion-picture: $(GRT_ODB)
	mkdir -p $(PICTURE_DIR)
	openroad -no_splash -exit -threads 1 -python flow/congestion_map.py $< $(PICTURE_DIR)/dfu_congestion.txt
	klayout -b -r flow/congestion_picture.py -rd congestion_map=$(PICTURE_DIR)/dfu_congestion.txt \
	  -rd image=$(PICTURE_DIR)/dfu_congestion.png

# The routed layout, coloured by unit
picture-final: $(FINAL_ODB)
	mkdir -p $(PICTURE_DIR)
	lefs="$$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | cut -d' ' -f2- | tr '\n' ' ')"; \
	klayout -b -r flow/picture.py -rd placed_def=$(<:.odb=.def) \
	  -rd image=$(PICTURE_DIR)/dfu_final.png -rd lefs="$$lefs"

picture: $(RESULTS)/3_place.odb
	$(ORFS) 3_place.odb.def
	lefs="$$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | cut -d' ' -f2- | tr '\n' ' ')"; \
	klayout -b -r flow/picture.py -rd placed_def=$(RESULTS)/3_place.odb.def \
	  -rd image=$(WORK)/dfu_place.png -rd lefs="$$lefs"

.PHONY: clean-flow
clean-flow:
	rm -rf $(WORK)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The machine's signoff command judges the layout of each revision, and the
# project's own scripts measure what it does not. Each step runs even when an
# earlier one failed, and its result is written as PASS or FAIL.
#
# With `make -j2 signoff` the steps of the base revision run while the
# rounding ECO revision is built, and the ECO revision's synthesis runs beside
# the base flow. Each ORFS call and each step still runs as one serial make
# (-j1), so the parallel jobs are only these two chains. The steps of the ECO
# revision start after those of the base, so that no two sub-makes rewrite a
# stamp at the same time.
SIGNOFF_OUT          := build/signoff/dfu
SIGNOFF_ROUNDING_OUT := build/signoff/dfu-rounding
SIGNOFF_JOBS         ?= $(NUM_CORES)
SIGNOFF_RESULTS      := $(WORK)/signoff-steps
OWN_CHECKS           := check-scan check-xprop check-layout
ROUNDING_CHECKS      := check-scan-rounding check-xprop-rounding check-layout-rounding
# The port traces compare the netlists of both revisions
BASE_STEPS           := signoff-run $(OWN_CHECKS) mutant-answers pictures
ROUNDING_STEPS       := signoff-run-rounding $(ROUNDING_CHECKS) traces

.PHONY: signoff signoff-run signoff-run-rounding signoff-base-steps signoff-rounding-steps \
    own-checks pictures $(OWN_CHECKS) $(ROUNDING_CHECKS)

# $(1) steps, $(2) file that gets the number of failed steps
define run-steps
	@mkdir -p $(SIGNOFF_RESULTS); rm -f $(2); failed=0; \
	for step in $(1); do \
	  if $(MAKE) -j1 --no-print-directory $$step; then \
	    echo "SIGNOFF STEP $$step: PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "SIGNOFF STEP $$step: FAIL"; \
	  fi; \
	done; \
	echo $$failed > $(2)
endef

signoff-base-steps: $(ECO_RESULTS)/6_final.gds
	$(call run-steps,$(BASE_STEPS),$(SIGNOFF_RESULTS)/base)

signoff-rounding-steps: $(ROUNDING_RESULTS)/6_final.gds | signoff-base-steps
	$(call run-steps,$(ROUNDING_STEPS),$(SIGNOFF_RESULTS)/rounding)

signoff: signoff-base-steps signoff-rounding-steps
	@base=$$(cat $(SIGNOFF_RESULTS)/base); rounding=$$(cat $(SIGNOFF_RESULTS)/rounding); \
	echo "SIGNOFF STEPS FAILED: base $$base, rounding $$rounding"; \
	test "$$base" -eq 0 && test "$$rounding" -eq 0

signoff-run:
	signoff run signoff/dfu.toml -D flow=$(BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)

signoff-run-rounding: eco-rtl
	signoff run signoff/dfu_rounding.toml -D flow=$(BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_ROUNDING_OUT)

own-checks: $(OWN_CHECKS)

# The layout and congestion pictures of the base revision
pictures: picture-final congestion-picture

# Every chain shifted through the final netlist
check-scan: $(ECO_RESULTS)/6_final.odb
	python3 scripts/check_scan.py --odb $< --work $(WORK)/checks/scan

check-scan-rounding: $(ROUNDING_RESULTS)/6_final.odb
	python3 scripts/check_scan.py --odb $< --work $(WORK)/checks/scan_rounding

# No control output unknown after each reset, RTL and final netlist
check-xprop: $(ECO_RESULTS)/6_final.odb
	python3 scripts/check_xprop.py --work $(WORK)/checks/xprop_rtl
	python3 scripts/check_xprop.py --netlist $(ECO_RESULTS)/6_final.v --work $(WORK)/checks/xprop_netlist

check-xprop-rounding: $(ROUNDING_RESULTS)/6_final.odb
	python3 scripts/check_xprop.py --netlist $(ROUNDING_RESULTS)/6_final.v --work $(WORK)/checks/xprop_rounding

# SLVT share, outline and a single flat level
check-layout: $(ECO_RESULTS)/6_final.odb
	openroad -no_splash -exit -python scripts/check_layout.py --odb $< \
	  --synth $(RESULTS)/1_synth.odb --netlist $(ECO_RESULTS)/6_final.v

check-layout-rounding: $(ROUNDING_RESULTS)/6_final.odb
	openroad -no_splash -exit -python scripts/check_layout.py --odb $< \
	  --synth $(RESULTS)/1_synth.odb --netlist $(ROUNDING_RESULTS)/6_final.v

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

include tb/groups.mk

CI_STEPS := ci-model ci-checks ci-function bench-g4 ci-flow ci-early

.PHONY: ci ci-model ci-checks ci-function ci-early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "CI $$step: PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "CI $$step: FAIL"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# The project's own checks, each on inputs that must fail
ci-checks:
	python3 -m pytest -q -p no:cacheprovider tests/test_checks.py

ci-function:
	signoff run signoff/dfu.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci-function

ci-early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/dfu.toml --early $< -j $(NUM_CORES) --out build/signoff/ci-early
