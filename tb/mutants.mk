# ==============================================================================
# mutants.mk  Proofs and hand-made mutants behind the mutation figures
# ==============================================================================

MUTANTS_WORK ?= $(CURDIR)/build/mutants
MUTANTS_JOBS ?= 4
SBY          ?= sby
MUTATE       := python3 tests/formal/mutate.py

.PHONY: mutant-answers formal-link formal-link-observable formal-digits \
        formal-digits-observable formal-top-group formal-top-group-twins eco-mutants \
        gate-mutants eco-gate-mutants rf-unit rf-scan-read formal-write-clock \
        formal-write-clock-observable

mutant-answers: formal-link formal-link-observable formal-digits formal-digits-observable \
                formal-top-group formal-top-group-twins eco-mutants gate-mutants eco-gate-mutants \
                rf-unit rf-scan-read formal-write-clock formal-write-clock-observable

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
# Top group of the product
# ------------------------------------------------------------------------------

# The digit-count lemma holds the top group below 100. The seven proofs show
# that it is, in every state after a reset, for any operands. Each has a
# bounded twin that must fail, either on a twin design (a multiplier-free
# timer one cycle short, unpack with a leading digit of 10 or 11, an array
# whose last 3:2 level takes the feedback sum twice, an array that keeps the
# old feedback in the first pass) or with the leading group allowed to reach
# 10 in the bound the task assumes.
TOP_GROUP_FILES  := tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeregfile_64x64.sv \
                    rtl/dfu_sync.sv rtl/dfu_icg.sv rtl/dfu_rf_macro.sv rtl/dfu_rf.sv \
                    rtl/dfu_iq.sv rtl/dfu_ahb.sv rtl/dfu_csr.sv rtl/dfu_unpack.sv \
                    rtl/dfu_array.sv rtl/dfu_norm.sv rtl/dfu_round.sv rtl/dfu_pack.sv \
                    rtl/dfu.sv tests/formal/top_group.sv tests/formal/top_group_clock.v \
                    tests/formal/top_group.sby
TOP_GROUP_PROOFS := queue control products adders sums columns groups
TOP_GROUP_WORK   := $(MUTANTS_WORK)/top-group
TIMER_LINE       := localparam int HISTORY = PASSES - 2;
LEADING_LINE     := assign leading_digit = large_digit ? {3'b100, combination[0]}
MERGE_LINE       := assign updated = carry_save(merged[0], merged[1], feedback_carry);
FEEDBACK_LINE    := assign feedback_sum   = accumulate_first ? '0 : window_sum[column + MUL_GROUPS];

formal-top-group:
	rm -rf $(TOP_GROUP_WORK) && mkdir -p $(TOP_GROUP_WORK)
	cp $(TOP_GROUP_FILES) $(TOP_GROUP_WORK)
	cd $(TOP_GROUP_WORK) && $(SBY) -j 1 -f top_group.sby $(TOP_GROUP_PROOFS)

# One folder per design, because sby keeps one status file per folder. sby
# exits nonzero on the expected failure, so each log is checked for it.
formal-top-group-twins:
	rm -rf $(TOP_GROUP_WORK)-twins && mkdir -p $(TOP_GROUP_WORK)-twins
	for design in relaxed queue unpack merge feedback; do \
	  mkdir -p $(TOP_GROUP_WORK)-twins/$$design && cp $(TOP_GROUP_FILES) $(TOP_GROUP_WORK)-twins/$$design || exit 1; \
	done
	$(MUTATE) --keep-name rtl/dfu_iq.sv $(TOP_GROUP_WORK)-twins/queue/dfu_iq.sv \
	  "$(TIMER_LINE)" "localparam int HISTORY = PASSES - 3;"
	$(MUTATE) --keep-name rtl/dfu_unpack.sv $(TOP_GROUP_WORK)-twins/unpack/dfu_unpack.sv \
	  "$(LEADING_LINE)" "assign leading_digit = large_digit ? {3'b101, combination[0]}"
	$(MUTATE) --keep-name rtl/dfu_array.sv $(TOP_GROUP_WORK)-twins/merge/dfu_array.sv \
	  "$(MERGE_LINE)" "assign updated = carry_save(merged[0], merged[1], feedback_sum);"
	$(MUTATE) --keep-name rtl/dfu_array.sv $(TOP_GROUP_WORK)-twins/feedback/dfu_array.sv \
	  "$(FEEDBACK_LINE)" "assign feedback_sum   = window_sum[column + MUL_GROUPS];"
	cd $(TOP_GROUP_WORK)-twins/relaxed && $(SBY) -j 1 -f top_group.sby products_relaxed columns_relaxed \
	  groups_relaxed || true
	cd $(TOP_GROUP_WORK)-twins/queue && $(SBY) -j 1 -f top_group.sby queue_twin || true
	cd $(TOP_GROUP_WORK)-twins/unpack && $(SBY) -j 1 -f top_group.sby control_twin || true
	cd $(TOP_GROUP_WORK)-twins/merge && $(SBY) -j 1 -f top_group.sby adders_twin || true
	cd $(TOP_GROUP_WORK)-twins/feedback && $(SBY) -j 1 -f top_group.sby sums_twin || true
	for task in relaxed/top_group_products_relaxed relaxed/top_group_columns_relaxed \
	            relaxed/top_group_groups_relaxed queue/top_group_queue_twin unpack/top_group_control_twin \
	            merge/top_group_adders_twin feedback/top_group_sums_twin; do \
	  grep -q 'DONE (FAIL, rc=2)' $(TOP_GROUP_WORK)-twins/$$task/logfile.txt || \
	    { echo "formal-top-group-twins: $$task did not fail"; exit 1; }; \
	done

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
# each of the 64 gates held in turn. The 16 macro gates have the pin tied
# to 0 in the RTL, and the script finds them there.
gate-mutants:
	python3 scripts/gate_mutants.py --work $(MUTANTS_WORK)/gates --jobs $(MUTANTS_JOBS)

eco-gate-mutants: eco-rtl
	python3 scripts/gate_mutants.py --design eco/design.json --rtl $(ROUNDING_RTL) \
	  --work $(MUTANTS_WORK)/eco-gates --jobs $(MUTANTS_JOBS)

# ------------------------------------------------------------------------------
# Macro clock gates of the register file
# ------------------------------------------------------------------------------

# Survivor 4 of the default draw opens the read gate of copy A, bank 1 in
# scan mode, and survivor 95 of the draw --seed 2 that of bank 2. The unit
# bench of the register file launches reads in scan mode, and each mutant
# must fail it.
RF_FILES       := tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeregfile_64x64.sv rtl/dfu_icg.sv \
                  rtl/dfu_rf_macro.sv
RF_BENCH        = verilator --binary --timing -Wno-fatal -j $(MUTANTS_JOBS) --top-module rf_tb
SCAN_READ_LINE := .enable      (read_bank[copy][bank] & ~scan_mode),

rf-unit:
	rm -rf $(MUTANTS_WORK)/rf && mkdir -p $(MUTANTS_WORK)/rf
	$(RF_BENCH) -Mdir $(MUTANTS_WORK)/rf/obj $(RF_FILES) rtl/dfu_rf.sv tests/unit/rf_tb.sv \
	  > $(MUTANTS_WORK)/rf/build.log 2>&1
	$(MUTANTS_WORK)/rf/obj/Vrf_tb > $(MUTANTS_WORK)/rf/run.log
	grep -v '^- ' $(MUTANTS_WORK)/rf/run.log
	grep -q '^RF PASS' $(MUTANTS_WORK)/rf/run.log

rf-scan-read:
	rm -rf $(MUTANTS_WORK)/rf-scan-read
	for bank in 1 2; do \
	  folder=$(MUTANTS_WORK)/rf-scan-read/bank$$bank; \
	  mkdir -p $$folder && \
	  $(MUTATE) --keep-name rtl/dfu_rf.sv $$folder/dfu_rf.sv "$(SCAN_READ_LINE)" \
	    ".enable      (read_bank[copy][bank] & ~(scan_mode & !(copy == 0 && bank == $$bank)))," && \
	  $(RF_BENCH) -Mdir $$folder/obj $(RF_FILES) $$folder/dfu_rf.sv tests/unit/rf_tb.sv > $$folder/build.log 2>&1 && \
	  $$folder/obj/Vrf_tb > $$folder/run.log || exit 1; \
	  echo "bank $$bank: $$(grep '^RF ' $$folder/run.log)"; \
	  grep -q '^RF FAIL' $$folder/run.log || { echo "rf-scan-read: the mutant of bank $$bank passed"; exit 1; }; \
	done

# Survivor 5 clocks the write gate of the same bank on the inverted clock,
# so its writes land half a cycle early. Only a read of the register in its
# write cycle could see that, which the core never launches. The proof
# compares that bank's read data, and both observable cases must fail: the
# same mutant with such reads allowed, and the bank's read gate inverted.
WRITE_CLOCK_FILES := tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeregfile_64x64.sv rtl/dfu_icg.sv \
                     rtl/dfu_rf_macro.sv rtl/dfu_rf.sv tests/formal/rf_write_clock.sv \
                     tests/formal/rf_write_clock_clock.v tests/formal/rf_write_clock.sby
WRITE_GATE_LINES  := $$'dfu_icg write_gate (\n        .clk         (clk),'
READ_GATE_LINES   := $$'dfu_icg read_gate (\n        .clk         (clk),'
INVERTED_WRITE    := $$'dfu_icg write_gate (\n        .clk         (copy == 0 && bank == 1 ? ~clk : clk),'
INVERTED_READ     := $$'dfu_icg read_gate (\n        .clk         (copy == 0 && bank == 1 ? ~clk : clk),'

formal-write-clock:
	rm -rf $(MUTANTS_WORK)/write-clock && mkdir -p $(MUTANTS_WORK)/write-clock
	cp $(WRITE_CLOCK_FILES) $(MUTANTS_WORK)/write-clock
	$(MUTATE) rtl/dfu_rf.sv $(MUTANTS_WORK)/write-clock/dfu_rf_mutant.sv $(WRITE_GATE_LINES) $(INVERTED_WRITE)
	cd $(MUTANTS_WORK)/write-clock && $(SBY) -f rf_write_clock.sby prove

formal-write-clock-observable:
	rm -rf $(MUTANTS_WORK)/write-clock-observable && mkdir -p $(MUTANTS_WORK)/write-clock-observable/twin
	cp $(WRITE_CLOCK_FILES) $(MUTANTS_WORK)/write-clock-observable
	cp $(WRITE_CLOCK_FILES) $(MUTANTS_WORK)/write-clock-observable/twin
	$(MUTATE) rtl/dfu_rf.sv $(MUTANTS_WORK)/write-clock-observable/dfu_rf_mutant.sv $(WRITE_GATE_LINES) \
	  $(INVERTED_WRITE)
	$(MUTATE) rtl/dfu_rf.sv $(MUTANTS_WORK)/write-clock-observable/twin/dfu_rf_mutant.sv $(READ_GATE_LINES) \
	  $(INVERTED_READ)
	cd $(MUTANTS_WORK)/write-clock-observable && $(SBY) -f rf_write_clock.sby unruled || true
	cd $(MUTANTS_WORK)/write-clock-observable/twin && $(SBY) -f rf_write_clock.sby twin || true
	for task in rf_write_clock_unruled twin/rf_write_clock_twin; do \
	  grep -q 'DONE (FAIL, rc=2)' $(MUTANTS_WORK)/write-clock-observable/$$task/logfile.txt || \
	    { echo "formal-write-clock-observable: $$task did not fail"; exit 1; }; \
	done
