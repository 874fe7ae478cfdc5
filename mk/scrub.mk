SCRUB_COMMON := rtl/common/kc_pkg.sv rtl/common/kc_tmr_copy.sv rtl/common/kc_tmr_reg.sv
SCRUB_LOG := $(SCRUB_COMMON) rtl/common/kc_secded_enc.sv rtl/common/kc_secded_dec.sv rtl/scrub/kc_scrub_pkg.sv
SCRUB_WAIVERS := rtl/common/kc_waivers.vlt

.PHONY: lint-scrub
lint: lint-scrub

# Each top is linted with only the files it uses, so unused package constants stay visible.
lint-scrub:
	@pass=0; fail=0; \
	for job in "kc_scrub_sched:$(SCRUB_COMMON) rtl/scrub/kc_scrub_sched.sv" \
	  "kc_ecc_collect:rtl/common/kc_pkg.sv rtl/scrub/kc_scrub_pkg.sv rtl/scrub/kc_ecc_collect.sv" \
	  "kc_ecc_log:$(SCRUB_LOG) rtl/scrub/kc_ecc_log.sv"; do \
	  top=$${job%%:*}; files=$${job#*:}; \
	  if verilator --lint-only -Wall $(SCRUB_WAIVERS) $$files --top-module $$top; then pass=$$((pass+1)); \
	  else fail=$$((fail+1)); echo "lint failed: $$top"; fi; \
	done; \
	echo "lint-scrub: $$pass passed, $$fail failed"; test $$fail -eq 0

# OUT OF CONTEXT
# The ECC log, one lane's collector, the scrub schedule and the flash and boot block alone: LUT
# equivalents flattened and with the hierarchy kept, and the clock of each placed and routed.
.PHONY: ooc-scrub-flash
ooc-scrub-flash:
	sh flow/ooc/scrub_flash_ooc.sh $(BUILD)/ooc-scrub-flash
