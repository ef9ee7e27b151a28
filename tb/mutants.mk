# ==============================================================================
# mutants.mk  Proofs and hand-made mutants behind the mutation figures
# ==============================================================================

MUTANTS_WORK ?= $(CURDIR)/build/mutants
MUTANTS_JOBS ?= 4
SBY          ?= sby
MUTATE       := python3 tests/formal/mutate.py

.PHONY: mutant-answers formal-link formal-link-observable formal-digits \
        formal-digits-observable eco-mutants gate-mutants eco-gate-mutants

mutant-answers: formal-link formal-link-observable formal-digits formal-digits-observable eco-mutants \
                gate-mutants eco-gate-mutants

# ------------------------------------------------------------------------------
# Link flop of the register block
# ------------------------------------------------------------------------------

# Survivor 109 of the draw --seed 2 sets the link early. Setting it never is
# the observable twin, which the port-only task must fail.
LINK_FILES := tb/models/ICGx2_ASAP7_75t_L.sv rtl/dfu_sync.sv rtl/dfu_icg.sv rtl/dfu_csr.sv \
              tests/formal/csr_link.sv tests/formal/csr_link_clock.v tests/formal/csr_link.sby
LINK_LINE  := link <= link | ~request_seen;

formal-link:
	rm -rf $(MUTANTS_WORK)/link && mkdir -p $(MUTANTS_WORK)/link
	cp $(LINK_FILES) $(MUTANTS_WORK)/link
	$(MUTATE) rtl/dfu_csr.sv $(MUTANTS_WORK)/link/dfu_csr_mutant.sv "$(LINK_LINE)" "link <= link | 1'b1;"
	cd $(MUTANTS_WORK)/link && $(SBY) -f csr_link.sby prove

formal-link-observable:
	rm -rf $(MUTANTS_WORK)/link-observable && mkdir -p $(MUTANTS_WORK)/link-observable
	cp $(LINK_FILES) $(MUTANTS_WORK)/link-observable
	$(MUTATE) rtl/dfu_csr.sv $(MUTANTS_WORK)/link-observable/dfu_csr_mutant.sv "$(LINK_LINE)" "link <= link | 1'b0;"
	cd $(MUTANTS_WORK)/link-observable && if $(SBY) -f csr_link.sby ports; then \
	  echo "formal-link-observable: the observable mutant passed"; exit 1; fi
	grep -q 'DONE (FAIL, rc=2)' $(MUTANTS_WORK)/link-observable/csr_link_ports/logfile.txt

# ------------------------------------------------------------------------------
# Digit count of the normalizer
# ------------------------------------------------------------------------------

# Survivor 28 of the draw --seed 2 moves the tens bound of group 16 from 1010
# to 498. The lemma holds the top group below 100, as any product of two
# coefficients of 34 digits does. Moving the lower bound from 10 to 8 is the
# observable twin.
DIGITS_FILES := tb/models/ICGx2_ASAP7_75t_L.sv rtl/dfu_icg.sv rtl/dfu_norm.sv \
                tests/formal/norm_count.sv tests/formal/norm_count.sby
DIGITS_LINE  := value >= 11'd10 && value < 11'd1000 || value >= 11'd1010;

formal-digits:
	rm -rf $(MUTANTS_WORK)/digits && mkdir -p $(MUTANTS_WORK)/digits
	cp $(DIGITS_FILES) $(MUTANTS_WORK)/digits
	$(MUTATE) rtl/dfu_norm.sv $(MUTANTS_WORK)/digits/dfu_norm_mutant.sv "$(DIGITS_LINE)" \
	  "value >= 11'd10 && value < 11'd1000 || value >= (j == 16 ? 11'd498 : 11'd1010);"
	cd $(MUTANTS_WORK)/digits && $(SBY) -f norm_count.sby

formal-digits-observable:
	rm -rf $(MUTANTS_WORK)/digits-observable && mkdir -p $(MUTANTS_WORK)/digits-observable
	cp $(DIGITS_FILES) $(MUTANTS_WORK)/digits-observable
	$(MUTATE) rtl/dfu_norm.sv $(MUTANTS_WORK)/digits-observable/dfu_norm_mutant.sv "$(DIGITS_LINE)" \
	  "value >= (j == 16 ? 11'd8 : 11'd10) && value < 11'd1000 || value >= 11'd1010;"
	cd $(MUTANTS_WORK)/digits-observable && if $(SBY) -f norm_count.sby; then \
	  echo "formal-digits-observable: the observable mutant passed"; exit 1; fi
	grep -q 'DONE (FAIL, rc=2)' $(MUTANTS_WORK)/digits-observable/norm_count/logfile.txt

# ------------------------------------------------------------------------------
# Increment lines of the rounding-mode ECO
# ------------------------------------------------------------------------------

# signoff draws by seed and cannot be aimed at lines, so the two new lines
# get hand-made mutants, each run through the ECO bench
eco-mutants: eco-rtl
	python3 scripts/eco_mutants.py --rtl $(ROUNDING_RTL) --work $(MUTANTS_WORK)/eco --jobs $(MUTANTS_JOBS)

# ------------------------------------------------------------------------------
# Clock-gate test enables
# ------------------------------------------------------------------------------

# Mutant 11 of the draws holds the test enable of one clock gate at 0, and
# the seed picks the gate, so the capture phase of core_reset is run with
# each of the 48 gates held in turn
gate-mutants:
	python3 scripts/gate_mutants.py --work $(MUTANTS_WORK)/gates --jobs $(MUTANTS_JOBS)

eco-gate-mutants: eco-rtl
	python3 scripts/gate_mutants.py --design eco/design.json --rtl $(ROUNDING_RTL) \
	  --work $(MUTANTS_WORK)/eco-gates --jobs $(MUTANTS_JOBS)
