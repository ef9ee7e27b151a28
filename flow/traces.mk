# ==============================================================================
# traces.mk  Port-trace comparisons of both revisions
# ==============================================================================

ifndef ROUNDING_RESULTS
  $(error flow/traces.mk is included ahead of the rounding revision's variables)
endif

TRACES_WORK      ?= $(CURDIR)/build/traces
TRACES_REFERENCE ?= 905931c
TRACES_FROZEN    ?= 2b11706
TRACES_MONITOR   ?= tests/unit/read_gate_monitor.sv
TRACES_EXPECTED  ?= tests/cases/traces/expected.toml
TRACES_LIBERTY   ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
BASE_NETLIST     ?= $(ECO_RESULTS)/6_final.v
ECO_NETLIST      ?= $(ROUNDING_RESULTS)/6_final.v

# Two records at a time, two Verilator threads each
TRACES_PARALLEL ?= 2
TRACES_THREADS  ?= 2

TRACE_RECORD = python3 scripts/trace.py record --jobs $(TRACES_THREADS) --out $(@D) --work $(@D)/obj
TRACE_BENCH  := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json) \
                $(wildcard tb/*.sv tb/*.svh tb/models/*.sv tests/cases/*.hex tests/cases/eco/*.hex) \
                design.json eco/design.json scripts/trace.py

TRACE_RTL_RECORDS = $(addprefix $(TRACES_WORK)/,reference-$(TRACES_REFERENCE)/record.json \
                      frozen-$(TRACES_FROZEN)/record.json base-rtl/record.json \
                      base-rtl-eco/record.json eco-rtl/record.json)

TRACE_RECORDS = $(addprefix $(TRACES_WORK)/,eco-netlist/record.json base-netlist/record.json) \
                $(TRACE_RTL_RECORDS)

TRACE_RTL_REPORTS = $(addprefix $(TRACES_WORK)/,reference.txt frozen.txt read-gate.txt eco-rtl.txt)

TRACE_REPORTS = $(addprefix $(TRACES_WORK)/,base-netlist.txt eco-netlist.txt) $(TRACE_RTL_REPORTS)

.PHONY: traces traces-rtl traces-records

# The final stage writes the netlist beside its database
$(ECO_RESULTS)/6_final.v $(ROUNDING_RESULTS)/6_final.v: %/6_final.v: %/6_final.odb
	test -f $@

# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------

# A record that fails runs still writes its record.json, and the check
# decides from the expected differences whether those failures stand.
$(TRACES_WORK)/reference-$(TRACES_REFERENCE)/record.json: $(TRACE_BENCH)
	rm -rf $(@D)/tree
	mkdir -p $(@D)/tree
	git archive $(TRACES_REFERENCE) design.json rtl | tar -x -C $(@D)/tree
	-$(TRACE_RECORD) --rtl $(@D)/tree --bench $(CURDIR) --keep-partial > $(@D)/record.txt 2>&1

# The frozen RTL stops in the core reset cases that commit 11a414d mended,
# so its partial traces are kept, as the reference's are
$(TRACES_WORK)/frozen-$(TRACES_FROZEN)/record.json: $(TRACE_BENCH)
	rm -rf $(@D)/tree
	mkdir -p $(@D)/tree
	git archive $(TRACES_FROZEN) design.json rtl | tar -x -C $(@D)/tree
	-$(TRACE_RECORD) --rtl $(@D)/tree --bench $(CURDIR) --keep-partial > $(@D)/record.txt 2>&1

# The case monitor is bound into this record only, and changes no port
$(TRACES_WORK)/base-rtl/record.json: $(TRACE_BENCH) $(TRACES_MONITOR)
	-$(TRACE_RECORD) --rtl $(CURDIR) --monitor $(TRACES_MONITOR) > $(@D)/record.txt 2>&1

# The base RTL fails every code 5 and 6 result of the ECO vectors
$(TRACES_WORK)/base-rtl-eco/record.json: $(TRACE_BENCH)
	-$(TRACE_RECORD) --rtl $(CURDIR) --runs eco/design.json --keep-failed \
	  --plusargs +error_limit=1000000 > $(@D)/record.txt 2>&1

$(TRACES_WORK)/eco-rtl/record.json: $(TRACE_BENCH) $(ROUNDING_RTL)/.patched
	-$(TRACE_RECORD) --rtl $(CURDIR) --design eco/design.json --runs eco/design.json > $(@D)/record.txt 2>&1

$(TRACES_WORK)/base-netlist/record.json: $(TRACE_BENCH) $(BASE_NETLIST)
	-$(TRACE_RECORD) --rtl $(CURDIR) --netlist $(BASE_NETLIST) --liberty-dir $(TRACES_LIBERTY) \
	  > $(@D)/record.txt 2>&1

$(TRACES_WORK)/eco-netlist/record.json: $(TRACE_BENCH) $(ECO_NETLIST) $(ROUNDING_RTL)/.patched
	-$(TRACE_RECORD) --rtl $(CURDIR) --design eco/design.json --runs eco/design.json \
	  --netlist $(ECO_NETLIST) --liberty-dir $(TRACES_LIBERTY) > $(@D)/record.txt 2>&1

$(TRACE_RECORDS): | $(TRACES_WORK)/.folders

$(TRACES_WORK)/.folders:
	mkdir -p $(dir $(TRACE_RECORDS))
	touch $@

traces-records: $(TRACE_RECORDS)

# ------------------------------------------------------------------------------
# Comparisons
# ------------------------------------------------------------------------------

# The report of a failed comparison is kept under another name, so that no
# later make or hand-off takes it for a pass.
define trace-check
python3 scripts/trace.py check $(TRACES_WORK)/$(2) $(TRACES_WORK)/$(3) --expected $(TRACES_EXPECTED) \
  --comparison $(1) --summary $(TRACES_WORK)/$(1).summary --report $@.new \
  || { mv $@.new $(TRACES_WORK)/$(1).failed.txt; false; }
mv $@.new $@
endef

$(TRACES_WORK)/reference.txt: $(TRACES_WORK)/reference-$(TRACES_REFERENCE)/record.json \
    $(TRACES_WORK)/base-rtl/record.json $(TRACES_EXPECTED)
	$(call trace-check,reference,reference-$(TRACES_REFERENCE),base-rtl)

$(TRACES_WORK)/frozen.txt: $(TRACES_WORK)/frozen-$(TRACES_FROZEN)/record.json \
    $(TRACES_WORK)/base-rtl/record.json $(TRACES_EXPECTED)
	$(call trace-check,frozen,frozen-$(TRACES_FROZEN),base-rtl)

$(TRACES_WORK)/read-gate.txt: $(TRACES_WORK)/base-rtl/record.json $(TRACES_EXPECTED)
	python3 scripts/trace.py cases $(TRACES_WORK)/base-rtl --expected $(TRACES_EXPECTED) \
	  --comparison read-gate --summary $@.new \
	  || { mv $@.new $(TRACES_WORK)/read-gate.failed.txt; false; }
	mv $@.new $@

$(TRACES_WORK)/base-netlist.txt: $(TRACES_WORK)/base-netlist/record.json $(TRACES_WORK)/base-rtl/record.json \
    $(TRACES_EXPECTED)
	$(call trace-check,base-netlist,base-rtl,base-netlist)

$(TRACES_WORK)/eco-rtl.txt: $(TRACES_WORK)/base-rtl-eco/record.json $(TRACES_WORK)/eco-rtl/record.json \
    $(TRACES_EXPECTED)
	$(call trace-check,eco-rtl,base-rtl-eco,eco-rtl)

$(TRACES_WORK)/eco-netlist.txt: $(TRACES_WORK)/eco-netlist/record.json $(TRACES_WORK)/eco-rtl/record.json \
    $(TRACES_EXPECTED)
	$(call trace-check,eco-netlist,eco-rtl,eco-netlist)

# Netlist records first, as they take longest, and every comparison even
# when another fails
traces: $(BASE_NETLIST) $(ECO_NETLIST) $(ROUNDING_RTL)/.patched
	@started=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(TRACES_PARALLEL) $(TRACE_RECORDS) $(TRACE_REPORTS); status=$$?; \
	echo "traces: $$(( $$(date +%s) - started )) s"; \
	exit $$status

# The comparisons that need no netlist
traces-rtl: $(ROUNDING_RTL)/.patched
	@started=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(TRACES_PARALLEL) $(TRACE_RTL_RECORDS) $(TRACE_RTL_REPORTS); status=$$?; \
	echo "traces-rtl: $$(( $$(date +%s) - started )) s"; \
	exit $$status
