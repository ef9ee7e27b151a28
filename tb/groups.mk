# ==============================================================================
# groups.mk  Top bench at four multiplier groups per pass
# ==============================================================================

GROUPS_WORK    ?= $(CURDIR)/build/groups
GROUPS_RTL     ?= rtl
GROUPS_JOBS    ?= 4
GROUPS_SECONDS ?= 60

# Passes and grant to write-back at G = 4, from the Driftwood-DFU Specification,
# section 1.1
GROUPS         := 4
GROUPS_PASSES  := 3
GROUPS_LATENCY := 16

GROUPS_FILES  := $(patsubst rtl/%,$(GROUPS_RTL)/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))
GROUPS_PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' design.json)
GROUPS_RUNS   := $(shell python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json)

.PHONY: bench-g4

# Every run of design.json, GROUPS_JOBS at a time. A run fails on a crash,
# a time-out, any BENCH FAIL or a last bench line other than BENCH PASS.
# Lines from "- " on are the simulator's own report.
bench-g4:
	rm -rf $(GROUPS_WORK) && mkdir -p $(GROUPS_WORK)/runs
	verilator --binary --timing -Wno-fatal -MAKEFLAGS OPT_FAST=-O0 -j $(GROUPS_JOBS) --top-module dfu_tb \
	  --Mdir $(GROUPS_WORK)/obj --timescale 1ns/1ps -Itb +define+DFU_MUL_GROUPS=$(GROUPS) \
	  tb/models/*.sv $(GROUPS_FILES) tb/dfu_tb.sv > $(GROUPS_WORK)/build.log 2>&1 \
	  || { tail -20 $(GROUPS_WORK)/build.log; exit 1; }
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json \
	  | xargs -P $(GROUPS_JOBS) -I{} sh -c 'name=$$(echo "{}" | tr " " "," | tr -d "+"); \
	    timeout $(GROUPS_SECONDS) $(GROUPS_WORK)/obj/Vdfu_tb {} +period_ns=$(GROUPS_PERIOD) \
	      > "$(GROUPS_WORK)/runs/$$name.log" 2>&1; echo $$? > "$(GROUPS_WORK)/runs/$$name.exit"'
	@failed=0; runs=0; \
	for log in $(GROUPS_WORK)/runs/*.log; do \
	  name=$$(basename "$$log" .log); runs=$$((runs + 1)); \
	  code=$$(cat "$(GROUPS_WORK)/runs/$$name.exit" 2>/dev/null || echo none); \
	  last=$$(sed '/^- /,$$d' "$$log" | tail -1); \
	  if [ "$$code" = 124 ]; then verdict="FAIL, time-out after $(GROUPS_SECONDS) s"; \
	  elif [ "$$code" != 0 ]; then verdict="FAIL, exit code $$code"; \
	  elif grep -q 'BENCH FAIL' "$$log"; then verdict="FAIL, $$(grep -m1 'BENCH FAIL' "$$log")"; \
	  elif [ "$$last" != "BENCH PASS" ]; then verdict="FAIL, last line '$$last'"; \
	  else verdict=PASS; fi; \
	  echo "bench-g4 $$name: $$verdict"; \
	  [ "$$verdict" = PASS ] || failed=$$((failed + 1)); \
	done; \
	[ $$runs -eq $(GROUPS_RUNS) ] || { echo "bench-g4: $$runs runs of $(GROUPS_RUNS)"; failed=$$((failed + 1)); }; \
	workload=$(GROUPS_WORK)/runs/test=workload.log; \
	for figure in "multiplier_groups $(GROUPS)" "cycles_per_multiply $(GROUPS_PASSES)" \
	              "grant_to_writeback_cycles $(GROUPS_LATENCY)"; do \
	  grep -qx "FIGURE $$figure" $$workload \
	    || { echo "bench-g4: workload does not print FIGURE $$figure"; failed=$$((failed + 1)); }; \
	done; \
	grep '^FIGURE' $$workload || true; \
	echo "bench-g4: $$failed failed"; \
	[ $$failed -eq 0 ]
