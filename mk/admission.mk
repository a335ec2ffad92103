# unit test of the read admission's flit room against a cycle model of the flit queue
ADMISSION_TEST = $(BUILD)/unit/admission
ADMISSION_SETTINGS ?= 0,1,5
ADMISSION_IDLE_AGES ?= 0,1
ADMISSION_FULL = 0,1,2,3,4,5

$(ADMISSION_TEST)/flit_room: tests/unit/admission/flit_room.c
	mkdir -p $(ADMISSION_TEST)
	gcc -O2 -fopenmp -Wall -Werror -o $@ $<

# both rules of the released and revised packer pass; the two bad rules must fail on their own check
test-admission: $(ADMISSION_TEST)/flit_room test-admission-recount
	OMP_NUM_THREADS=$(THREADS) $< released $(ADMISSION_SETTINGS) $(ADMISSION_IDLE_AGES)
	OMP_NUM_THREADS=$(THREADS) $< revision3 $(ADMISSION_SETTINGS) $(ADMISSION_IDLE_AGES)
	@for rule in one_less:"admitted read does not fit" partial_credit:"bound below the true count"; do \
	  name=$${rule%%:*}; message=$${rule#*:}; \
	  if OMP_NUM_THREADS=$(THREADS) $< $$name $(ADMISSION_SETTINGS) $(ADMISSION_IDLE_AGES) > $(ADMISSION_TEST)/$$name.log 2>&1; then \
	    echo "FAIL the flit-room test passed the bad rule $$name"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$message" $(ADMISSION_TEST)/$$name.log || { cat $(ADMISSION_TEST)/$$name.log; echo "FAIL the bad rule $$name failed for another reason"; exit 1; }; \
	  echo "the flit-room test rejects $$name: $$(grep -m 1 '^FAIL' $(ADMISSION_TEST)/$$name.log)"; \
	done
	@if $< revision3 0,16 0 > $(ADMISSION_TEST)/bad_list.log 2>&1; then echo "FAIL the flit-room test took a setting of 16"; exit 1; fi

# every idle-close setting and idle age from 0 to 5
test-admission-full: $(ADMISSION_TEST)/flit_room
	$(MAKE) --no-print-directory test-admission ADMISSION_SETTINGS=$(ADMISSION_FULL) ADMISSION_IDLE_AGES=$(ADMISSION_FULL)

.PHONY: test-admission test-admission-full

# the recount in the RTL against the test's rule, on every input of its module
$(ADMISSION_TEST)/recount_table.txt: $(ADMISSION_TEST)/flit_room
	$< table > $@

$(ADMISSION_TEST)/recount/Vrecount_tb: rtl/rtx_read_recount.sv tests/unit/admission/recount_tb.sv
	mkdir -p $(ADMISSION_TEST)
	verilator --binary --timing -Wno-fatal -Wno-lint -j 4 --top-module recount_tb --Mdir $(ADMISSION_TEST)/recount \
	  rtl/rtx_read_recount.sv tests/unit/admission/recount_tb.sv > $(ADMISSION_TEST)/recount_build.log 2>&1 \
	  || { tail -20 $(ADMISSION_TEST)/recount_build.log; exit 1; }

test-admission-recount: $(ADMISSION_TEST)/recount/Vrecount_tb $(ADMISSION_TEST)/recount_table.txt
	@$< +table=$(ADMISSION_TEST)/recount_table.txt > $(ADMISSION_TEST)/recount.log
	@grep -q "^PASS rtx_read_recount equals the model's rule on all 524288 inputs" $(ADMISSION_TEST)/recount.log \
	  || { cat $(ADMISSION_TEST)/recount.log; exit 1; }
	@awk 'NR == 1000 { $$2 = 1 - $$2 } { print }' $(ADMISSION_TEST)/recount_table.txt > $(ADMISSION_TEST)/recount_bad.txt
	@$< +table=$(ADMISSION_TEST)/recount_bad.txt > $(ADMISSION_TEST)/recount_bad.log
	@grep -q "^FAIL 1 of 524288 inputs differ" $(ADMISSION_TEST)/recount_bad.log \
	  || { cat $(ADMISSION_TEST)/recount_bad.log; echo "FAIL the recount's test took a table with one verdict turned"; exit 1; }
	@echo "rtx_read_recount equals the test's rule on all 524288 inputs, and a table with one verdict turned fails"

.PHONY: test-admission-recount
