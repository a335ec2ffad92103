# a speed grade's own files: its design description for sign-off, written from design.json
ifneq ($(GRADE),)
$(BUILD)/design.json: design.json scripts/grade_design.py flow/grades/$(GRADE).mk
	mkdir -p $(dir $@)
	python3 scripts/grade_design.py --period-ns $(shell python3 -c "print($(CLK_CORE_PERIOD) / 1000)") \
	  --bench-period-ns $(BENCH_PERIOD_NS) -o $@

grade-files: $(BUILD)/design.json
	@cmp -s $< signoff/grades/$(GRADE).design.json || { echo "signoff/grades/$(GRADE).design.json differs from $<"; exit 1; }
else
grade-files:
endif

.PHONY: grade-files
