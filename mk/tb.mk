TB_BUILD := $(BUILD)/toptb
TB_HARNESS := $(wildcard tb/top/harness/*.cpp)
TB_LIBRARY := tb/top/harness/case_file.cpp tb/top/harness/frames.cpp tb/top/harness/line_code.cpp \
  tb/top/harness/link_sink.cpp
TB_PRIMS := $(wildcard sim/prim/*.v)
TB_MONITORS := tb/top/kc_tb_bucket_monitor.sv tb/top/kc_tb_monitors.sv tb/top/kc_tb_scrub_monitors.sv
# The scrub and ECC monitors are bound to the units that have those ports.
TB_DEFINES := $(if $(wildcard rtl/scrub/kc_scrub_sched.sv),+define+KC_TB_SCRUB) \
  $(if $(wildcard rtl/scrub/kc_ecc_log.sv),+define+KC_TB_ECC_LOG) \
  $(if $(shell grep -l ecc_valid rtl/lane/kc_sorter.sv 2>/dev/null),+define+KC_TB_ECC_SORTER) \
  $(if $(shell grep -l ecc_valid rtl/lane/kc_tagger.sv 2>/dev/null),+define+KC_TB_ECC_TAGGER) \
  $(if $(shell grep -l ecc_valid rtl/lane/kc_framer.sv 2>/dev/null),+define+KC_TB_ECC_FRAMER)
TB_MODEL_CPP := tb/top/harness/tb_main.cpp tb/top/harness/monitors.cpp tb/top/harness/backdoor.cpp \
  tb/top/harness/host.cpp tb/top/harness/complete.cpp $(TB_LIBRARY)
TB_RTL_PACKAGES := rtl/common/kc_pkg.sv $(filter-out rtl/common/kc_pkg.sv,$(wildcard rtl/*/*_pkg.sv))
TB_RTL := $(TB_RTL_PACKAGES) $(filter-out $(TB_RTL_PACKAGES),$(wildcard rtl/common/*.sv rtl/link/*.sv \
  rtl/lane/*.sv rtl/scrub/*.sv rtl/timing/*.sv rtl/host/*.sv rtl/top/*.sv rtl/flash/*.sv))
TB_JOBS ?= 3
TB_CXXFLAGS := -std=c++20 -O2 -Wall -Wextra

# Verilator with its timing scheduler: the primitive models carry the delays.
# The model's C++ is built at -O1, which takes 40% less time than -O2 and runs the cases as fast.
TB_VERILATOR_FLAGS := --cc --exe --build --timing --timescale 1ps/1fs --top-module kc_top \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --x-assign fast --x-initial fast \
  -CFLAGS "-O1 -std=c++20" -Itb/top/harness tb/top/kc_tb_top.vlt -j $(TB_JOBS) $(TB_DEFINES)

.PHONY: tb-top tb-top-known tb-top-loopback tb-top-selftest tb-top-coverage tb-prim tb-top-model \
  tb-top-cases-check tb-top-cases-update tb-top-full

test: tb-prim tb-top-loopback tb-top-cases-check tb-top tb-top-selftest

# One model serves every configuration, which the harness writes over the host port.
TB_CONFIG_WORDS =
TB_CONFIG_FLAGS =
TB_DEFAULT_MODEL := $(TB_BUILD)/model_3564_256_0/Vkc_top

tb-top-model: $(TB_DEFAULT_MODEL)
tb-top-loopback: $(TB_BUILD)/loopback/loopback
	$(TB_BUILD)/loopback/loopback

$(TB_BUILD)/loopback/loopback: $(TB_HARNESS) $(wildcard tb/top/harness/*.h)
	@mkdir -p $(@D)
	g++ $(TB_CXXFLAGS) -o $@ tb/top/harness/loopback.cpp $(TB_LIBRARY)

$(TB_BUILD)/model_%/Vkc_top: $(TB_RTL) $(TB_PRIMS) $(TB_MONITORS) $(TB_HARNESS) tb/top/kc_tb_top.vlt mk/tb.mk
	@mkdir -p $(@D)
	verilator $(TB_VERILATOR_FLAGS) $(call TB_CONFIG_FLAGS,$(call TB_CONFIG_WORDS,$(@D))) -Mdir $(@D) -o Vkc_top \
	  $(TB_RTL) $(TB_PRIMS) $(TB_MONITORS) $(TB_MODEL_CPP) >$(@D)/build.log 2>&1 || \
	  { tail -30 $(@D)/build.log; exit 1; }

$(TB_BUILD)/coverage_%/Vkc_top: $(TB_RTL) $(TB_PRIMS) $(TB_MONITORS) $(TB_HARNESS) tb/top/kc_tb_top.vlt mk/tb.mk
	@mkdir -p $(@D)
	verilator $(TB_VERILATOR_FLAGS) --coverage-line $(call TB_CONFIG_FLAGS,$(call TB_CONFIG_WORDS,$(subst coverage_,model_,$(@D)))) \
	  -Mdir $(@D) -o Vkc_top $(TB_RTL) $(TB_PRIMS) $(TB_MONITORS) $(TB_MODEL_CPP) >$(@D)/build.log 2>&1 || \
	  { tail -30 $(@D)/build.log; exit 1; }

# The runner asks make for the model of each configuration it needs, and
# kcref for the expected frames of each case.
TB_REFERENCE := $(BUILD)/ref/kcref
TB_RUN := python3 tb/top/run_cases.py --build $(TB_BUILD) --jobs $(TB_JOBS) --reference $(TB_REFERENCE)

# The default model is built here, so that tb-top and its self-test never build it at once.
# TB_ONLY, a regular expression on case names, runs only the cases it matches.
TB_ONLY ?=
tb-top: $(TB_REFERENCE) $(TB_DEFAULT_MODEL)
	$(TB_RUN) --work $(TB_BUILD)/runs $(if $(TB_ONLY),--only '$(TB_ONLY)')

tb-top-known:
	$(TB_RUN) --work $(TB_BUILD)/runs --list-known

tb-top-selftest: $(TB_REFERENCE) $(TB_DEFAULT_MODEL)
	$(TB_RUN) --work $(TB_BUILD)/selftest --selftest

# Full-length runs, outside CI: the cases of kcgen --length full listed in tb/top/full_cases.txt.
tb-top-full: $(TB_REFERENCE)
	@rm -rf $(TB_BUILD)/full_cases && mkdir -p $(TB_BUILD)/full_cases
	$(REF_GEN) --length full --out $(TB_BUILD)/full_cases
	$(TB_RUN) --work $(TB_BUILD)/full_runs --full $(TB_BUILD)/full_cases --wall-limit 3600

tb-top-coverage: $(TB_REFERENCE)
	$(TB_RUN) --work $(TB_BUILD)/coverage_runs --coverage $(TB_BUILD)/coverage_report

# Primitive models alone, in Icarus and in Verilator.
tb-prim:
	@mkdir -p $(TB_BUILD)/prim
	@pass=0; fail=0; \
	if iverilog -g2012 -o $(TB_BUILD)/prim/icarus tb/top/prim/kc_prim_tb.sv $(TB_PRIMS) && \
	   vvp -n $(TB_BUILD)/prim/icarus | tee $(TB_BUILD)/prim/icarus.log | grep -q "^prim: 1 passed, 0 failed"; \
	then pass=$$((pass+1)); else fail=$$((fail+1)); echo "prim models failed in Icarus"; fi; \
	if verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	     --top-module kc_prim_tb -Mdir $(TB_BUILD)/prim/verilator -o sim tb/top/prim/kc_prim_tb.sv $(TB_PRIMS) \
	     >$(TB_BUILD)/prim/verilator_build.log 2>&1 && \
	   $(TB_BUILD)/prim/verilator/sim | tee $(TB_BUILD)/prim/verilator.log | grep -q "^prim: 1 passed, 0 failed"; \
	then pass=$$((pass+1)); else fail=$$((fail+1)); echo "prim models failed in Verilator"; fi; \
	grep -h "FAIL" $(TB_BUILD)/prim/*.log || true; \
	echo "tb-prim: $$pass passed, $$fail failed"; test $$fail -eq 0

# Directed cases must be exactly what their generator writes.
tb-top-cases-check:
	@rm -rf $(TB_BUILD)/cases-check && mkdir -p $(TB_BUILD)/cases-check
	@python3 tests/gen/top_cases.py --out $(TB_BUILD)/cases-check
	@pass=0; fail=0; \
	for file in $(TB_BUILD)/cases-check/*.case $(TB_BUILD)/cases-check/*.backdoor $(TB_BUILD)/cases-check/*.host; do \
	  if cmp -s $$file tests/cases/top/$$(basename $$file); then pass=$$((pass+1)); \
	  else fail=$$((fail+1)); echo "tests/cases/top/$$(basename $$file) differs from the generator's output"; fi; \
	done; \
	for file in tests/cases/top/*.case tests/cases/top/*.backdoor tests/cases/top/*.host; do \
	  [ -e $(TB_BUILD)/cases-check/$$(basename $$file) ] || { fail=$$((fail+1)); echo "$$file is not generated"; }; \
	done; \
	echo "tb-top-cases-check: $$pass passed, $$fail failed"; test $$fail -eq 0

tb-top-cases-update:
	python3 tests/gen/top_cases.py --out tests/cases/top
