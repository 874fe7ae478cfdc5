TAGFRAME_BUILD := $(BUILD)/tagframe
TAGFRAME_COMMON := rtl/common/kc_pkg.sv rtl/common/kc_secded_enc.sv rtl/common/kc_secded_dec.sv \
  rtl/common/kc_tmr_copy.sv rtl/common/kc_tmr_reg.sv
TAGFRAME_TAGGER := $(TAGFRAME_COMMON) rtl/lane/kc_tagger_pkg.sv rtl/lane/kc_tagger_queue.sv \
  rtl/lane/kc_tagger_ring.sv rtl/lane/kc_tagger_bank.sv rtl/lane/kc_tagger.sv
TAGFRAME_FRAMER := $(TAGFRAME_COMMON) rtl/lane/kc_framer_buffer.sv rtl/lane/kc_framer.sv
TAGFRAME_WAIVERS := rtl/common/kc_waivers.vlt rtl/lane/kc_tagger_waivers.vlt

.PHONY: lint-tagframe ooc-tagger ooc-framer
lint: lint-tagframe

lint-tagframe:
	@pass=0; fail=0; \
	if verilator --lint-only -Wall $(TAGFRAME_WAIVERS) $(TAGFRAME_TAGGER) --top-module kc_tagger; \
	then pass=$$((pass+1)); else fail=$$((fail+1)); echo "lint failed: kc_tagger"; fi; \
	for lane in 0 1 2 3; do \
	  if verilator --lint-only -Wall $(TAGFRAME_WAIVERS) $(TAGFRAME_FRAMER) --top-module kc_framer -GLANE=$$lane; \
	  then pass=$$((pass+1)); else fail=$$((fail+1)); echo "lint failed: kc_framer LANE=$$lane"; fi; \
	done; \
	echo "lint-tagframe: $$pass passed, $$fail failed"; test $$fail -eq 0

# Each unit alone, placed and routed at 107 MHz.
ooc-tagger:
	sh flow/ooc/tagger_ooc.sh $(TAGFRAME_BUILD)/ooc-tagger

ooc-framer:
	sh flow/ooc/framer_ooc.sh $(TAGFRAME_BUILD)/ooc-framer

# LUT4 of the tagger by module and by section of kc_tagger.sv, from a synthesis that keeps
# every module. Carry cells count as two LUT4.
.PHONY: size-tagger
size-tagger:
	@mkdir -p $(TAGFRAME_BUILD)/size-tagger
	yosys -q -l $(TAGFRAME_BUILD)/size-tagger/synth.log -p 'read_slang --keep-hierarchy $(TAGFRAME_TAGGER) --top kc_tagger; \
	  synth_ecp5 -nowidelut -noflatten -top kc_tagger -json $(TAGFRAME_BUILD)/size-tagger/kc_tagger.json; \
	  tee -q -o $(TAGFRAME_BUILD)/size-tagger/stat.txt stat -top kc_tagger'
	python3 flow/ooc/tagger_size.py $(TAGFRAME_BUILD)/size-tagger/kc_tagger.json rtl/lane/kc_tagger.sv

# LAG WITH RUNS
# The readout is modelled in C++ and forms runs only from crossings already due. The
# control case sends no runs and must fail, which shows that the lag check bites.
TAGFRAME_RUNS_BIN := $(TAGFRAME_BUILD)/tagger-runs/Vkc_tagger
TAGFRAME_RUNS_CASES := issue:runs:0 issue2:runs:0 issue2:runs:10 third:runs:0 fourth:runs:0 full:runs:0

.PHONY: test-tagger-runs
test: test-tagger-runs

$(TAGFRAME_RUNS_BIN): tb/unit/kc_tagger_runs_tb.cpp $(TAGFRAME_TAGGER)
	@mkdir -p $(@D)
	@rm -f $@
	-@verilator --cc --exe --build -O2 -j 1 -Wno-fatal -Mdir $(@D) --top-module kc_tagger \
	  $(TAGFRAME_TAGGER) tb/unit/kc_tagger_runs_tb.cpp -CFLAGS -O2 >$(@D)/build.log 2>&1 \
	  || echo "test-tagger-runs: build failed, see $(@D)/build.log"

test-tagger-runs: $(TAGFRAME_RUNS_BIN)
	@pass=0; fail=0; \
	for case in $(TAGFRAME_RUNS_CASES) issue:noruns:0; do \
	  set -- $$(echo $$case | tr : ' '); log=$(TAGFRAME_BUILD)/tagger-runs/$$1-$$2-$$3.log; \
	  if [ ! -x $(TAGFRAME_RUNS_BIN) ]; then fail=$$((fail+1)); echo "FAILED $$case: not built"; continue; fi; \
	  timeout 300 $(TAGFRAME_RUNS_BIN) $$1 8000 $$2 $$3 1 >$$log 2>&1; rc=$$?; \
	  if [ $$2 = noruns ]; then \
	    if [ $$rc -eq 1 ] && grep -q "lag grows" $$log; then pass=$$((pass+1)); echo "passed $$case (lag check fails as it must)"; \
	    else fail=$$((fail+1)); echo "FAILED $$case: lag check did not fail, see $$log"; fi; \
	  elif [ $$rc -eq 0 ] && grep -q "^PASS" $$log; then pass=$$((pass+1)); echo "passed $$case"; \
	  else fail=$$((fail+1)); echo "FAILED $$case, see $$log"; fi; \
	  grep -E "^largest lag" $$log; \
	done; \
	echo "test-tagger-runs: $$pass passed, $$fail failed"; test $$fail -eq 0
