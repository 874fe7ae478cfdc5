SORTER_COMMON := rtl/common/kc_pkg.sv rtl/common/kc_secded_enc.sv rtl/common/kc_secded_dec.sv \
  rtl/common/kc_tmr_copy.sv rtl/common/kc_tmr_reg.sv
SORTER_RTL := $(SORTER_COMMON) rtl/lane/kc_sorter_pkg.sv rtl/lane/kc_sorter_ram.sv \
  rtl/lane/kc_sorter_bucket_ram.sv rtl/lane/kc_sorter_insert.sv rtl/lane/kc_sorter_readout.sv \
  rtl/lane/kc_sorter_walk.sv rtl/lane/kc_sorter_outq.sv rtl/lane/kc_sorter_free.sv rtl/lane/kc_sorter_scrub.sv \
  rtl/lane/kc_sorter.sv
MERGE_RTL := $(SORTER_COMMON) rtl/lane/kc_merge.sv
SORTER_WAIVERS := rtl/common/kc_waivers.vlt
SORTER_BUILD := $(BUILD)/sorter

.PHONY: lint-sorter ooc-sorter
lint: lint-sorter

# Each top is linted with only the files it uses, so unused package constants stay visible.
lint-sorter:
	@pass=0; fail=0; \
	for job in "kc_sorter:$(SORTER_RTL)" "kc_merge:$(MERGE_RTL)" \
	  "kc_sorter_ram:rtl/lane/kc_sorter_ram.sv" "kc_sorter_bucket_ram:rtl/lane/kc_sorter_bucket_ram.sv"; do \
	  top=$${job%%:*}; files=$${job#*:}; \
	  if verilator --lint-only -Wall $(SORTER_WAIVERS) $$files --top-module $$top; then pass=$$((pass+1)); \
	  else fail=$$((fail+1)); echo "lint failed: $$top"; fi; \
	done; \
	echo "lint-sorter: $$pass passed, $$fail failed"; test $$fail -eq 0

ooc-sorter:
	@pass=0; fail=0; \
	for unit in kc_sorter kc_merge; do \
	  if sh flow/ooc/sorter_ooc.sh $$unit $(SORTER_BUILD)/ooc; then pass=$$((pass+1)); \
	  else fail=$$((fail+1)); echo "out-of-context run failed: $$unit"; fi; \
	done; \
	echo "ooc-sorter: $$pass passed, $$fail failed"; test $$fail -eq 0

# LAG UNDER UNEVEN FULL INPUT
SORTER_LAG_PATTERNS := large_small largest every3 every4
SORTER_LAG_BINARY := $(SORTER_BUILD)/lag/Vtest_sorter_lag

.PHONY: test-sorter-lag
test: test-sorter-lag

$(SORTER_LAG_BINARY): tb/unit/test_sorter_lag.sv $(SORTER_RTL)
	@mkdir -p $(@D)
	@rm -f $@
	-@verilator --binary --timing --timescale 1ns/1ps -O2 -j 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module test_sorter_lag -Mdir $(@D) $(SORTER_RTL) tb/unit/test_sorter_lag.sv \
	  >$(@D)/build.log 2>&1 || echo "test_sorter_lag: build failed, see $(@D)/build.log"

test-sorter-lag: $(SORTER_LAG_BINARY)
	@pass=0; fail=0; \
	for pattern in $(SORTER_LAG_PATTERNS); do \
	  log=$(SORTER_BUILD)/lag/$$pattern.log; \
	  if [ -x $(SORTER_LAG_BINARY) ] && timeout 300 $(SORTER_LAG_BINARY) +pattern=$$pattern >$$log 2>&1 && \
	    grep -q "^RESULT: PASS" $$log; then pass=$$((pass+1)); echo "passed $$pattern"; \
	  else fail=$$((fail+1)); echo "FAILED $$pattern, see $$log"; grep -E "^FAIL" $$log | head -5; fi; \
	  grep -E "max|period " $$log; \
	done; \
	echo "test-sorter-lag: $$pass passed, $$fail failed"; test $$fail -eq 0

# The same check with the list queue cut back to two slots behind the head must fail.
SORTER_LAG_PLANTED := $(SORTER_BUILD)/lag/planted
SORTER_LAG_PLANTED_RTL := $(patsubst rtl/lane/kc_sorter_readout.sv,$(SORTER_LAG_PLANTED)/kc_sorter_readout.sv,$(SORTER_RTL))

.PHONY: test-sorter-lag-planted

test-sorter-lag-planted:
	@mkdir -p $(SORTER_LAG_PLANTED)
	@rm -f $(SORTER_LAG_PLANTED)/Vtest_sorter_lag
	@sed -E 's/QUEUE_N = 16;/QUEUE_N = 2; /' rtl/lane/kc_sorter_readout.sv >$(SORTER_LAG_PLANTED)/kc_sorter_readout.sv
	@pass=0; fail=0; \
	if cmp -s rtl/lane/kc_sorter_readout.sv $(SORTER_LAG_PLANTED)/kc_sorter_readout.sv; then \
	  fail=1; echo "planted fault did not change kc_sorter_readout.sv"; \
	elif ! verilator --binary --timing --timescale 1ns/1ps -O2 -j 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module test_sorter_lag -Mdir $(SORTER_LAG_PLANTED) $(SORTER_LAG_PLANTED_RTL) \
	  tb/unit/test_sorter_lag.sv >$(SORTER_LAG_PLANTED)/build.log 2>&1; then \
	  fail=1; echo "planted build failed, nothing checked"; \
	elif timeout 300 $(SORTER_LAG_PLANTED)/Vtest_sorter_lag +pattern=large_small >$(SORTER_LAG_PLANTED)/run.log 2>&1 && \
	  grep -q "^RESULT: PASS" $(SORTER_LAG_PLANTED)/run.log; then \
	  fail=1; echo "two-slot list queue not caught"; \
	else pass=1; echo "two-slot list queue caught"; grep -E "^FAIL" $(SORTER_LAG_PLANTED)/run.log | tail -2; fi; \
	echo "test-sorter-lag-planted: $$pass passed, $$fail failed"; test $$fail -eq 0
