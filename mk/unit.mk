UNIT_BUILD := $(BUILD)/unittest
UNIT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -O2 -j 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
UNIT_TIMEOUT := 300

# SOURCES OF EACH TEST
UNIT_TMR := rtl/common/kc_pkg.sv rtl/common/kc_tmr_copy.sv rtl/common/kc_tmr_reg.sv
UNIT_ECC := rtl/common/kc_pkg.sv rtl/common/kc_secded_enc.sv rtl/common/kc_secded_dec.sv
UNIT_LANE_COMMON := rtl/common/kc_pkg.sv rtl/common/kc_secded_enc.sv rtl/common/kc_secded_dec.sv \
  rtl/common/kc_tmr_copy.sv rtl/common/kc_tmr_reg.sv

UNIT_SRC_test_secded := $(UNIT_ECC)
UNIT_SRC_test_tmr_reg := $(UNIT_TMR)
UNIT_SRC_test_async_fifo := $(UNIT_TMR) rtl/common/kc_sync.sv rtl/common/kc_gray_copy.sv \
  rtl/common/kc_async_fifo.sv
UNIT_SRC_test_crc7 := rtl/common/kc_pkg.sv rtl/link/kc_crc7.sv
UNIT_SRC_test_8b10b := rtl/link/kc_8b10b_pkg.sv rtl/link/kc_8b10b_enc.sv rtl/link/kc_8b10b_dec.sv
UNIT_SRC_test_link_loopback := $(UNIT_TMR) rtl/link/kc_8b10b_pkg.sv rtl/link/kc_crc7.sv \
  rtl/link/kc_link_tx.sv rtl/link/kc_link_rx.sv
UNIT_SRC_test_link_tx_reset := $(UNIT_TMR) rtl/link/kc_8b10b_pkg.sv rtl/link/kc_link_tx.sv
UNIT_SRC_test_link_comma := $(UNIT_SRC_test_link_loopback)
UNIT_SRC_test_link_probe_edge := $(UNIT_SRC_test_link_loopback)
UNIT_SRC_test_sorter := $(UNIT_LANE_COMMON) rtl/scrub/kc_scrub_sched.sv rtl/lane/kc_sorter_pkg.sv rtl/lane/kc_sorter_ram.sv \
  rtl/lane/kc_sorter_bucket_ram.sv rtl/lane/kc_sorter_insert.sv rtl/lane/kc_sorter_readout.sv \
  rtl/lane/kc_sorter_walk.sv rtl/lane/kc_sorter_outq.sv rtl/lane/kc_sorter_free.sv rtl/lane/kc_sorter_scrub.sv \
  rtl/lane/kc_sorter.sv

UNIT_SRC_test_sorter_scrub := $(UNIT_SRC_test_sorter) rtl/scrub/kc_scrub_pkg.sv rtl/scrub/kc_ecc_collect.sv \
  rtl/scrub/kc_ecc_log.sv

UNIT_SRC_test_scrub_sched := $(UNIT_TMR) rtl/scrub/kc_scrub_sched.sv
UNIT_SRC_test_ecc_log := $(UNIT_LANE_COMMON) rtl/scrub/kc_scrub_pkg.sv rtl/scrub/kc_ecc_collect.sv \
  rtl/scrub/kc_ecc_log.sv

UNIT_SRC_test_tagger := $(UNIT_LANE_COMMON) rtl/lane/kc_tagger_pkg.sv rtl/lane/kc_tagger_queue.sv \
  rtl/lane/kc_tagger_ring.sv rtl/lane/kc_tagger_bank.sv rtl/lane/kc_tagger.sv
UNIT_SRC_test_tagger_dbe := $(UNIT_SRC_test_tagger)
UNIT_SRC_test_tagger_end_dbe := $(UNIT_SRC_test_tagger)
UNIT_SRC_test_tagger_scrub := $(UNIT_SRC_test_tagger)
UNIT_SRC_test_tagger_ring := $(UNIT_LANE_COMMON) rtl/lane/kc_tagger_pkg.sv rtl/lane/kc_tagger_ring.sv
UNIT_SRC_test_framer := $(UNIT_LANE_COMMON) rtl/lane/kc_framer_buffer.sv rtl/lane/kc_framer.sv
UNIT_SRC_test_framer_restart := $(UNIT_SRC_test_framer)
UNIT_SRC_test_framer_scrub := $(UNIT_SRC_test_framer)

UNIT_SRC_test_loss_monitor := $(UNIT_TMR) rtl/common/kc_sync.sv rtl/common/kc_sync_copy.sv rtl/timing/kc_loss_monitor.sv \
  sim/prim/EHXPLLL.v
UNIT_SRC_test_reset_copy := rtl/common/kc_reset_chain.sv rtl/common/kc_reset_sync.sv \
  rtl/top/kc_reset_copy.sv

UNIT_SRC_test_spi_slave := rtl/common/kc_pkg.sv rtl/common/kc_sync.sv rtl/host/kc_spi_slave.sv

UNIT_SRC_test_host := $(UNIT_LANE_COMMON) rtl/common/kc_sync.sv rtl/common/kc_pulse_sync.sv rtl/common/kc_reset_chain.sv \
  rtl/common/kc_reset_sync.sv rtl/host/kc_spi_slave.sv rtl/host/kc_host_poll.sv \
  rtl/host/kc_host_copy.sv rtl/host/kc_host_core.sv rtl/host/kc_host_counters.sv rtl/host/kc_host.sv

UNIT_TESTS := test_secded test_tmr_reg test_async_fifo test_crc7 test_8b10b test_link_loopback \
  test_link_tx_reset test_link_comma test_link_probe_edge \
  test_sorter test_sorter_scrub test_scrub_sched test_ecc_log test_tagger test_tagger_dbe \
  test_tagger_end_dbe test_tagger_scrub test_tagger_ring test_framer test_framer_restart test_framer_scrub \
  test_loss_monitor test_reset_copy test_spi_slave test_host

# A run is a test, or a test and the line delay in ps after @.
UNIT_RUNS := test_secded test_tmr_reg test_async_fifo test_crc7 test_8b10b \
  test_link_loopback@0 test_link_loopback@1000 test_link_loopback@5555 test_link_tx_reset test_link_comma \
  test_link_probe_edge test_sorter test_sorter_scrub test_scrub_sched test_ecc_log test_tagger \
  test_tagger_dbe test_tagger_end_dbe test_tagger_scrub test_tagger_ring test_framer test_framer_restart test_framer_scrub \
  test_loss_monitor test_reset_copy test_spi_slave test_host

# PLANTED FAULTS
# Each test is built once more with one RTL file changed by a sed expression, and must fail.
UNIT_PLANT_FILE_test_secded := rtl/common/kc_secded_dec.sv
UNIT_PLANT_SED_test_secded := s/\(!parity \&\& syndrome != '0\)/(!parity \&\& syndrome[0])/
UNIT_PLANT_FILE_test_tmr_reg := rtl/common/kc_tmr_reg.sv
UNIT_PLANT_SED_test_tmr_reg := s/assign next = en \? d : q;/assign next = en ? d : state_a;/
UNIT_PLANT_FILE_test_async_fifo := rtl/common/kc_async_fifo.sv
UNIT_PLANT_SED_test_async_fifo := s/\{~rd_seen\[PTR_W-1 -: 2\]/{rd_seen[PTR_W-1 -: 2]/
UNIT_PLANT_FILE_test_crc7 := rtl/link/kc_crc7.sv
UNIT_PLANT_SED_test_crc7 := s/7'h09/7'h0B/
UNIT_PLANT_FILE_test_8b10b := rtl/link/kc_8b10b_pkg.sv
UNIT_PLANT_SED_test_8b10b := s/6'b101011, 6'b011110/6'b101101, 6'b011110/
UNIT_PLANT_FILE_test_link_loopback := rtl/link/kc_link_rx.sv
UNIT_PLANT_SED_test_link_loopback := s/bx_decoded\[i \+ 1\] \^ bx_gray\[i\]/bx_gray[i]/
UNIT_PLANT_FILE_test_link_tx_reset := rtl/link/kc_link_tx.sv
UNIT_PLANT_SED_test_link_tx_reset := s/eof_held     <= eof_code;/eof_held     <= eof_prepared;/
UNIT_PLANT_FILE_test_link_comma := rtl/link/kc_link_rx.sv
UNIT_PLANT_SED_test_link_comma := s/lost             <= control.score >= loss_limit;/lost             <= control.score >= 6'd16;/
UNIT_PLANT_FILE_test_link_probe_edge := rtl/link/kc_link_rx.sv
UNIT_PLANT_SED_test_link_probe_edge := s/lost             <= control.score >= loss_limit;/lost             <= control.score >= 6'd16;/
UNIT_PLANT_FILE_test_sorter := rtl/lane/kc_sorter_insert.sv
UNIT_PLANT_SED_test_sorter := s/= late_diff\[LIN_W-1\] \|\| offset/= offset/
UNIT_PLANT_FILE_test_sorter_scrub := rtl/lane/kc_sorter_insert.sv
UNIT_PLANT_SED_test_sorter_scrub := s/assign scrub_write = s4_scrub \&\& s4_sbe \&\& !s4_bypass;/assign scrub_write = s4_scrub \&\& s4_sbe;/
UNIT_PLANT_FILE_test_scrub_sched := rtl/scrub/kc_scrub_sched.sv
UNIT_PLANT_SED_test_scrub_sched := s/\.clk, \.rst, \.en\(scrub_enable\), \.d\(count_next/.clk, .rst, .en(1'b1), .d(count_next/
UNIT_PLANT_FILE_test_ecc_log := rtl/scrub/kc_ecc_log.sv
UNIT_PLANT_SED_test_ecc_log := s/assign full      = log_count\[INDEX_W\];/assign full      = 1'b0;/
UNIT_PLANT_FILE_test_tagger := rtl/lane/kc_tagger.sv
UNIT_PLANT_SED_test_tagger := s/ \|\| \|\(near_b\[b\] & probe_3\.mask_b\[b\]\);/;/
UNIT_PLANT_FILE_test_tagger_dbe := rtl/lane/kc_tagger.sv
UNIT_PLANT_SED_test_tagger_dbe := s/next = sweep_req\[m\] \? MAP_SWAIT : MAP_FREE;/next = MAP_FREE;/
UNIT_PLANT_FILE_test_tagger_end_dbe := rtl/lane/kc_tagger.sv
UNIT_PLANT_SED_test_tagger_end_dbe := s/if \(gap\) out_entry/if (1'b0) out_entry/
UNIT_PLANT_FILE_test_tagger_scrub := rtl/lane/kc_tagger.sv
UNIT_PLANT_SED_test_tagger_scrub := s/assign map_data_b = map_write_1 \? /assign map_data_b = 1'b0 ? /
UNIT_PLANT_FILE_test_tagger_ring := rtl/lane/kc_tagger_ring.sv
UNIT_PLANT_SED_test_tagger_ring := s/10'\(DEPTH - ROOM - k\)\);/10'(DEPTH - ROOM - k + 1));/
UNIT_PLANT_FILE_test_framer := rtl/lane/kc_framer_buffer.sv
UNIT_PLANT_SED_test_framer := s/16'h1021/16'h1023/
UNIT_PLANT_FILE_test_framer_restart := rtl/lane/kc_framer.sv
UNIT_PLANT_SED_test_framer_restart := s/assign eligible\[l\] = !limited \|\| passed;/assign eligible[l] = 1'b1;/
UNIT_PLANT_FILE_test_framer_scrub := rtl/lane/kc_framer.sv
UNIT_PLANT_SED_test_framer_scrub := s/cancel_d = cancel \|\| read_clash \|\| \(write_clash\[l\] \&\& /cancel_d = cancel || read_clash || (1'b0 \&\& /
UNIT_PLANT_FILE_test_loss_monitor := rtl/timing/kc_loss_monitor.sv
UNIT_PLANT_FILE_test_reset_copy := rtl/top/kc_reset_copy.sv
UNIT_PLANT_SED_test_reset_copy := s/assign rst = .*/assign rst = copies[0];/
UNIT_PLANT_SED_test_loss_monitor := s/assign stopped   = stale >= loss_limit;/assign stopped   = stale >= loss_limit + 8'd8;/
UNIT_PLANT_FILE_test_spi_slave := rtl/host/kc_spi_slave.sv
UNIT_PLANT_SED_test_spi_slave := s/bits < 6'\(HEADER_BITS\) \|\| reserved_set/reserved_set/
UNIT_PLANT_FILE_test_spi_slave := rtl/host/kc_spi_slave.sv
UNIT_PLANT_SED_test_spi_slave := s/bits < 6'\(HEADER_BITS\) \|\| reserved_set/reserved_set/
UNIT_PLANT_FILE_test_host := rtl/host/kc_host.sv
UNIT_PLANT_SED_test_host := s/new_orbit\[12\] \? new_orbit\[11:0\] == '0/new_orbit[12] ? 1'b0/

define UNIT_TEST_RULES
$(UNIT_BUILD)/$(1)/V$(1): tb/unit/$(1).sv $(UNIT_SRC_$(1))
	@mkdir -p $$(@D)
	@rm -f $$@
	-@$(UNIT_VERILATOR) --top-module $(1) -Mdir $$(@D) $(UNIT_SRC_$(1)) tb/unit/$(1).sv \
	  >$$(@D)/build.log 2>&1 || echo "$(1): build failed, see $$(@D)/build.log"

$(UNIT_BUILD)/planted/$(1)/V$(1): tb/unit/$(1).sv $(UNIT_SRC_$(1))
	@mkdir -p $$(@D)/rtl
	@rm -f $$@
	@sed -E "$(UNIT_PLANT_SED_$(1))" $(UNIT_PLANT_FILE_$(1)) >$$(@D)/rtl/$(notdir $(UNIT_PLANT_FILE_$(1)))
	@if cmp -s $(UNIT_PLANT_FILE_$(1)) $$(@D)/rtl/$(notdir $(UNIT_PLANT_FILE_$(1))); then \
	  echo "$(1): planted fault did not change $(UNIT_PLANT_FILE_$(1))"; rm -f $$(@D)/rtl/*; \
	else \
	  $(UNIT_VERILATOR) --top-module $(1) -Mdir $$(@D) \
	    $(patsubst $(UNIT_PLANT_FILE_$(1)),$$(@D)/rtl/$(notdir $(UNIT_PLANT_FILE_$(1))),$(UNIT_SRC_$(1))) \
	    tb/unit/$(1).sv >$$(@D)/build.log 2>&1 || echo "$(1): planted build failed, see $$(@D)/build.log"; \
	fi
endef

$(foreach test,$(UNIT_TESTS),$(eval $(call UNIT_TEST_RULES,$(test))))

.PHONY: test-unit test-unit-build test-unit-planted test-unit-planted-build
test: test-unit

test-unit-build: $(foreach test,$(UNIT_TESTS),$(UNIT_BUILD)/$(test)/V$(test))

# A missing binary, a time-out or a run without its closing PASS line is a failure.
test-unit:
	@$(MAKE) --no-print-directory -j3 test-unit-build
	@pass=0; fail=0; \
	for run in $(UNIT_RUNS); do \
	  test=$${run%@*}; binary=$(UNIT_BUILD)/$$test/V$$test; args=""; \
	  case $$run in *@*) args="+delay=$${run#*@}";; esac; \
	  log=$(UNIT_BUILD)/$$(echo $$run | tr @ _).log; \
	  if [ ! -x $$binary ]; then fail=$$((fail+1)); echo "FAILED $$run: not built"; continue; fi; \
	  if timeout $(UNIT_TIMEOUT) $$binary $$args >$$log 2>&1 && grep -q "^RESULT: PASS" $$log; then \
	    pass=$$((pass+1)); echo "passed $$run"; \
	  else fail=$$((fail+1)); echo "FAILED $$run, see $$log"; grep -E "^FAIL" $$log | head -5; fi; \
	  grep -E "^test_.*checks" $$log; \
	done; \
	echo "test-unit: $$pass passed, $$fail failed"; test $$fail -eq 0

test-unit-planted-build: $(foreach test,$(UNIT_TESTS),$(UNIT_BUILD)/planted/$(test)/V$(test))

test-unit-planted:
	@$(MAKE) --no-print-directory -j3 test-unit-planted-build
	@pass=0; fail=0; \
	for test in $(UNIT_TESTS); do \
	  binary=$(UNIT_BUILD)/planted/$$test/V$$test; log=$(UNIT_BUILD)/planted/$$test.log; \
	  if [ ! -x $$binary ]; then fail=$$((fail+1)); echo "$$test: planted build failed, nothing checked"; continue; fi; \
	  if timeout $(UNIT_TIMEOUT) $$binary >$$log 2>&1 && grep -q "^RESULT: PASS" $$log; then \
	    fail=$$((fail+1)); echo "$$test: planted fault not caught"; \
	  else pass=$$((pass+1)); echo "$$test: planted fault caught"; fi; \
	done; \
	echo "test-unit-planted: $$pass passed, $$fail failed"; test $$fail -eq 0
