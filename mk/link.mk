LINK_COMMON := rtl/common/kc_pkg.sv rtl/common/kc_secded_enc.sv rtl/common/kc_secded_dec.sv \
  rtl/common/kc_tmr_copy.sv rtl/common/kc_tmr_reg.sv rtl/common/kc_sync.sv \
  rtl/common/kc_reset_chain.sv rtl/common/kc_reset_sync.sv rtl/common/kc_pulse_sync.sv \
  rtl/common/kc_gray_copy.sv rtl/common/kc_async_fifo.sv
LINK_RTL := $(LINK_COMMON) rtl/link/kc_8b10b_pkg.sv \
  $(filter-out rtl/link/kc_8b10b_pkg.sv,$(wildcard rtl/link/*.sv))
LINK_WAIVERS := rtl/common/kc_waivers.vlt
LINK_BUILD := $(BUILD)/link
LINK_LINT_FLAGS := --lint-only -Wall $(LINK_WAIVERS) $(LINK_RTL)

LINK_LINT_TOPS := kc_tmr_reg kc_sync kc_reset_sync kc_pulse_sync kc_async_fifo \
  kc_8b10b_enc kc_8b10b_dec kc_crc7 kc_link_rx kc_link_tx
SECDED_WIDTHS := 8 9 12 23 24 28 33
LINK_OOC_UNITS := kc_link_rx kc_link_tx

.PHONY: lint-link ooc-link check-tmr-link
lint: lint-link

lint-link:
	@pass=0; fail=0; \
	for top in $(LINK_LINT_TOPS); do \
	  if verilator $(LINK_LINT_FLAGS) --top-module $$top; then pass=$$((pass+1)); \
	  else fail=$$((fail+1)); echo "lint failed: $$top"; fi; \
	done; \
	for width in $(SECDED_WIDTHS); do for top in kc_secded_enc kc_secded_dec; do \
	  if verilator $(LINK_LINT_FLAGS) --top-module $$top -GDATA_W=$$width; then pass=$$((pass+1)); \
	  else fail=$$((fail+1)); echo "lint failed: $$top DATA_W=$$width"; fi; \
	done; done; \
	echo "lint-link: $$pass passed, $$fail failed"; test $$fail -eq 0

ooc-link:
	@pass=0; fail=0; \
	for unit in $(LINK_OOC_UNITS); do \
	  if sh flow/ooc/link_ooc.sh $$unit $(LINK_BUILD)/ooc; then pass=$$((pass+1)); \
	  else fail=$$((fail+1)); echo "ooc failed: $$unit"; fi; \
	done; \
	echo "ooc-link: $$pass passed, $$fail failed"; test $$fail -eq 0

check-tmr-link:
	sh flow/ooc/link_tmr_check.sh $(LINK_BUILD)/tmr_check

# Cell counts of each link block synthesized alone, flattened with only the copies kept as in
# the out-of-context runs, and with the hierarchy kept as in the image. LUT equivalents count a
# carry cell and a 16x4 LUT RAM as two LUTs.
LINK_SIZE_SOURCES := rtl/common/kc_pkg.sv rtl/common/kc_tmr_copy.sv rtl/common/kc_tmr_reg.sv \
  rtl/common/kc_sync.sv rtl/common/kc_gray_copy.sv rtl/common/kc_async_fifo.sv \
  rtl/link/kc_8b10b_pkg.sv rtl/link/kc_crc7.sv rtl/link/kc_link_rx.sv rtl/link/kc_link_tx.sv
LINK_SIZE_BLOCKS := receiver:kc_link_rx: transmitter:kc_link_tx: \
  receive_fifo:kc_async_fifo:W=33 transmit_fifo:kc_async_fifo:W=9

.PHONY: size-link
size-link:
	@mkdir -p $(LINK_BUILD)/size
	@printf "%-14s %-10s %6s %6s %6s %6s %6s %4s\n" block synthesis LUT4 CCU2C DPR LUTs FF EBR; \
	for block in $(LINK_SIZE_BLOCKS); do \
	  name=$${block%%:*}; rest=$${block#*:}; top=$${rest%%:*}; option=$${rest#*:}; [ -n "$$option" ] && option="-G $$option"; \
	  for form in flat kept; do \
	    flag=; [ $$form = kept ] && flag=-noflatten; \
	    stat=$(LINK_BUILD)/size/$$name.$$form.txt; \
	    yosys -q -p "read_slang --keep-hierarchy $(LINK_SIZE_SOURCES) --top $$top $$option; \
	      synth_ecp5 -nowidelut $$flag -top $$top; tee -q -o $$stat stat" || exit 1; \
	    awk -v name=$$name -v form=$$form ' \
	      /Count including submodules/ { total = 1; delete n } \
	      $$2 ~ /^(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD)$$/ { n[$$2] = $$1 } \
	      END { printf "%-14s %-10s %6d %6d %6d %6d %6d %4d\n", name, form, n["LUT4"], n["CCU2C"], \
	            n["TRELLIS_DPR16X4"], n["LUT4"] + 2 * n["CCU2C"] + 2 * n["TRELLIS_DPR16X4"], \
	            n["TRELLIS_FF"], n["DP16KD"] }' $$stat; \
	  done; \
	done
