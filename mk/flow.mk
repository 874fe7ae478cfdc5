FLOW_BUILD := $(BUILD)/flow
FLOW_DATDIR := $(shell yosys-config --datdir 2>/dev/null)
FLOW_CELLS := $(FLOW_DATDIR)/ecp5/cells_bb.v
FLOW_PKGS := rtl/common/kc_pkg.sv $(filter-out rtl/common/kc_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
FLOW_RTL := $(FLOW_PKGS) $(filter-out $(FLOW_PKGS),$(sort $(wildcard rtl/*/*.sv)))
FLOW_WAIVERS := $(sort $(wildcard rtl/*/*.vlt))
FLOW_LPF := constr/kc_top.lpf
FLOW_SEED := $(shell cat flow/seed)
FLOW_DEVICE := --85k --package CABGA381 --speed 8
FLOW_NEXTPNR := $(shell nextpnr-ecp5 --version 2>&1 | tr -d '"')

# Content stamp: the file changes only when the hash of the named files and text changes, so
# a stage reruns on a change of content and never on a change of date alone.
define flow_stamp
	@mkdir -p $(dir $(1))
	@hash=$$( { printf '%s\n' "$(3)"; for file in $(2); do echo "$$file"; cat "$$file" || exit 1; done; } \
	  | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ "$$(cat $(1) 2>/dev/null)" != "$$hash" ]; then echo "$$hash" > $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

.PHONY: lint-top synth check-carry pack-ci pnr pnr-seeds bit pins placement ooc-all ooc-top-units \
  ooc-cmd-decoder ooc-xing-counter ooc-lane ooc-lane-seeds ooc-host FORCE
FORCE:

lint: lint-top

# LINT
# The timing units and the clock tree are linted on their own files, and the top and the lane
# on the whole image, so a fault in one unit is reported against that unit.
FLOW_LINT_UNIT_RTL := rtl/common/kc_pkg.sv rtl/common/kc_tmr_copy.sv rtl/common/kc_tmr_reg.sv \
  rtl/common/kc_sync.sv rtl/common/kc_sync_copy.sv rtl/common/kc_reset_chain.sv rtl/common/kc_reset_sync.sv \
  $(sort $(wildcard rtl/timing/*.sv)) \
  rtl/top/kc_clocks.sv rtl/top/kc_eclk_start.sv rtl/lane/kc_lane_slice.sv \
  rtl/common/kc_pulse_sync.sv rtl/common/kc_secded_enc.sv rtl/common/kc_secded_dec.sv \
  $(sort $(wildcard rtl/host/*.sv))
FLOW_LINT_UNITS := kc_clocks kc_eclk_start kc_cmd_decoder kc_xing_counter kc_reset_seq \
  kc_request_vote kc_event_copy kc_power_on kc_lane_slice kc_loss_monitor kc_host kc_link_counts

lint-top:
	@pass=0; fail=0; \
	for top in $(FLOW_LINT_UNITS); do \
	  if verilator --lint-only -Wall $(FLOW_WAIVERS) $(FLOW_CELLS) $(FLOW_LINT_UNIT_RTL) --top-module $$top; \
	  then pass=$$((pass+1)); else fail=$$((fail+1)); echo "lint failed: $$top"; fi; \
	done; \
	for top in kc_lane kc_top; do \
	  if verilator --lint-only -Wall $(FLOW_WAIVERS) $(FLOW_CELLS) $(FLOW_RTL) --top-module $$top; \
	  then pass=$$((pass+1)); else fail=$$((fail+1)); echo "lint failed: $$top"; fi; \
	done; \
	echo "lint-top: $$pass passed, $$fail failed"; test $$fail -eq 0

# PINS
pins:
	@mkdir -p $(FLOW_BUILD)
	python3 flow/pins.py --lpf $(FLOW_LPF) --top rtl/top/kc_top.sv --table $(FLOW_BUILD)/pins.rst

# SYNTHESIS
# read_slang keeps the hierarchy so that the modules marked keep_hierarchy (the copies of
# triplicated registers, voted synchronizers, Gray pointers, reset chains and events) stay
# apart, and synth_ecp5 flattens the rest. Kept unit boundaries cost 10,100 LUT equivalents in
# the netlist of commit f83e4a3, because constants and shared terms did not cross them.
# The flow stops before the check stage's stat, because the two stat calls took 31 of the 56
# minutes on the flattened netlist with its 3,015 kept modules. flow/units.py counts the cells.
FLOW_SYNTH := read_slang --keep-hierarchy -v $(FLOW_CELLS) $(FLOW_RTL) --top kc_top; \
  synth_ecp5 -nowidelut -top kc_top -run :check; \
  autoname; hierarchy -check; check -noinit; blackbox =A:whitebox; \
  write_json $(FLOW_BUILD)/kc_top.json

$(FLOW_BUILD)/synth.stamp: FORCE
	$(call flow_stamp,$@,$(FLOW_RTL),$(FLOW_SYNTH) $(shell yosys -V))

$(FLOW_BUILD)/kc_top.json: $(FLOW_BUILD)/synth.stamp
	yosys -q -l $(FLOW_BUILD)/synth.log -p '$(FLOW_SYNTH)'

synth: $(FLOW_BUILD)/kc_top.json
	python3 flow/units.py --blocks $< | tee $(FLOW_BUILD)/units.txt

# No kept copy may take its next state straight from a carry cell (flow/carry_check.py).
check-carry: $(FLOW_BUILD)/kc_top.json
	python3 flow/carry_check.py $<

# PACK FOR THE DEVICE
$(FLOW_BUILD)/pack.stamp: $(FLOW_BUILD)/kc_top.json FORCE
	$(call flow_stamp,$@,$(FLOW_BUILD)/kc_top.json $(FLOW_LPF),$(FLOW_DEVICE) $(FLOW_NEXTPNR))

$(FLOW_BUILD)/pack.log: $(FLOW_BUILD)/kc_top.json $(FLOW_BUILD)/pack.stamp
	nextpnr-ecp5 --quiet $(FLOW_DEVICE) --json $(FLOW_BUILD)/kc_top.json --lpf $(FLOW_LPF) --pack-only \
	  --log $(FLOW_BUILD)/pack.tmp.log
	mv $(FLOW_BUILD)/pack.tmp.log $@

# nextpnr packs a design larger than the device without an error, so every resource of the
# utilisation table is checked against the device here.
pack-ci: $(FLOW_BUILD)/pack.log
	@grep -A30 "Device utilisation" $< | grep -E "TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|TRELLIS_IO|IOLOGIC|EHXPLLL"
	@grep -A40 "Device utilisation" $< | awk -F'[:/ \t]+' '/^Info:[ \t]+[A-Z0-9_]+:[ \t]+[0-9]+\/[ \t]*[0-9]+/ { \
	  rows++; if ($$3 + 0 > $$4 + 0) { over++; print "pack-ci: " $$2 " uses " $$3 " of " $$4 } } \
	  END { if (rows == 0) { print "pack-ci: no utilisation table"; exit 1 } \
	        print "pack-ci: " rows - over " passed, " over + 0 " failed"; exit over > 0 }'

# PLACE AND ROUTE
# PNR_EXTRA takes --timing-allow-fail for a first run only. A release run leaves it empty.
# router2 is used because router1 stopped converging on the full image at 86% of the LUTs.
# Each seed is placed twice with one thread. The first placement has no region and gives the
# stripe of every triplicated copy to the second (flow/regions.py), which is routed.
PNR_EXTRA ?=
FLOW_PNR := $(FLOW_DEVICE) --placer static --router router2 --threads 1

.PRECIOUS: $(FLOW_BUILD)/pnr-%/pnr.stamp $(FLOW_BUILD)/pnr-%/guide.stamp $(FLOW_BUILD)/pnr-%/guide.csv \
  $(FLOW_BUILD)/pnr-%/kc_top.config $(FLOW_BUILD)/hold/late_%.json

$(FLOW_BUILD)/pnr-%/guide.stamp: $(FLOW_BUILD)/kc_top.json FORCE
	$(call flow_stamp,$@,$(FLOW_BUILD)/kc_top.json $(FLOW_LPF) flow/guide.py flow/placement_table.py,$(FLOW_PNR) --seed $* $(FLOW_NEXTPNR))

$(FLOW_BUILD)/pnr-%/guide.csv: $(FLOW_BUILD)/kc_top.json $(FLOW_BUILD)/pnr-%/guide.stamp
	KC_RUN_DIR=$(@D) nextpnr-ecp5 --quiet $(FLOW_PNR) --seed $* --json $(FLOW_BUILD)/kc_top.json --lpf $(FLOW_LPF) \
	  --run flow/guide.py --log $(@D)/guide.log

$(FLOW_BUILD)/pnr-%/pnr.stamp: $(FLOW_BUILD)/kc_top.json FORCE
	$(call flow_stamp,$@,$(FLOW_BUILD)/kc_top.json $(FLOW_LPF) flow/guide.py flow/placement_table.py flow/regions.py flow/regions_fix.py flow/post_route.py,$(FLOW_PNR) --seed $* $(PNR_EXTRA) $(FLOW_NEXTPNR))

$(FLOW_BUILD)/pnr-%/kc_top.config: $(FLOW_BUILD)/kc_top.json $(FLOW_BUILD)/pnr-%/guide.csv $(FLOW_BUILD)/pnr-%/pnr.stamp
	KC_RUN_DIR=$(@D) nextpnr-ecp5 --quiet $(FLOW_PNR) --seed $* $(PNR_EXTRA) \
	  --json $(FLOW_BUILD)/kc_top.json --lpf $(FLOW_LPF) \
	  --pre-place flow/regions.py --pre-route flow/regions_fix.py --post-route flow/post_route.py \
	  --report $(@D)/report.json --sdf $(@D)/kc_top.sdf --textcfg $(@D)/kc_top.tmp.config --log $(@D)/pnr.log
	mv $(@D)/kc_top.tmp.config $@

# HOLD
# Worst hold slack of every clock from the routed delays, min corner (flow/hold.py).
$(FLOW_BUILD)/pnr-%/hold.csv: $(FLOW_BUILD)/pnr-%/kc_top.config flow/hold.py
	python3 flow/hold.py $(@D)/kc_top.sdf --out $@

pnr: $(FLOW_BUILD)/pnr-$(FLOW_SEED)/hold.csv
	python3 flow/report.py $(FLOW_BUILD)/pnr-$(FLOW_SEED)

# Committed seed and three others, for the release.
FLOW_SEEDS := $(FLOW_SEED) 2 3 4
pnr-seeds: $(foreach seed,$(FLOW_SEEDS),$(FLOW_BUILD)/pnr-$(seed)/hold.csv)
	for seed in $(FLOW_SEEDS); do python3 flow/report.py $(FLOW_BUILD)/pnr-$$seed || status=1; done; exit $${status:-0}

placement: $(FLOW_BUILD)/pnr-$(FLOW_SEED)/kc_top.config
	python3 flow/picture.py $(FLOW_BUILD)/pnr-$(FLOW_SEED)/placement.csv $(FLOW_BUILD)/pnr-$(FLOW_SEED)/placement.png

# BITSTREAM
$(FLOW_BUILD)/kc_top.bit: $(FLOW_BUILD)/pnr-$(FLOW_SEED)/kc_top.config
	ecppack --compress $< $@

bit: $(FLOW_BUILD)/kc_top.bit

# OUT OF CONTEXT
# Each unit alone at about a third above its clock. nextpnr is let finish below the target so
# that the figure is always reported, and report.py fails the target instead.
define flow_ooc
$(FLOW_BUILD)/ooc/$(1).stamp: FORCE
	$$(call flow_stamp,$$@,$$(FLOW_RTL),$(1) $(2))

$(FLOW_BUILD)/ooc/$(1).log: $(FLOW_BUILD)/ooc/$(1).stamp
	yosys -q -l $(FLOW_BUILD)/ooc/$(1).synth.log -p 'read_slang --keep-hierarchy -v $$(FLOW_CELLS) $$(FLOW_RTL) --top $(1); \
	  synth_ecp5 -nowidelut -top $(1) -json $(FLOW_BUILD)/ooc/$(1).json'
	nextpnr-ecp5 --quiet $$(FLOW_DEVICE) --out-of-context --freq $(2) --timing-allow-fail --json $(FLOW_BUILD)/ooc/$(1).json \
	  --report $(FLOW_BUILD)/ooc/$(1).report.json --log $(FLOW_BUILD)/ooc/$(1).tmp.log
	mv $(FLOW_BUILD)/ooc/$(1).tmp.log $$@
endef

$(eval $(call flow_ooc,kc_cmd_decoder,107))
$(eval $(call flow_ooc,kc_xing_counter,107))
$(eval $(call flow_ooc,kc_lane,107))

ooc-cmd-decoder: $(FLOW_BUILD)/ooc/kc_cmd_decoder.log
	python3 flow/report.py --ooc 107 $(FLOW_BUILD)/ooc/kc_cmd_decoder.report.json
ooc-xing-counter: $(FLOW_BUILD)/ooc/kc_xing_counter.log
	python3 flow/report.py --ooc 107 $(FLOW_BUILD)/ooc/kc_xing_counter.report.json
ooc-lane: $(FLOW_BUILD)/ooc/kc_lane.log
	python3 flow/report.py --ooc 107 $(FLOW_BUILD)/ooc/kc_lane.report.json

# The lane's figure moves by about 4 MHz with the placement alone, so its netlist is placed again
# with seeds 1 to 15, side by side under make -j.
FLOW_LANE_SEEDS := $(shell seq 1 15)

$(FLOW_BUILD)/ooc/kc_lane-seed%.log: $(FLOW_BUILD)/ooc/kc_lane.log
	nextpnr-ecp5 --quiet $(FLOW_DEVICE) --out-of-context --freq 107 --timing-allow-fail --seed $* \
	  --json $(FLOW_BUILD)/ooc/kc_lane.json --report $(FLOW_BUILD)/ooc/kc_lane-seed$*.report.json \
	  --log $(FLOW_BUILD)/ooc/kc_lane-seed$*.tmp.log
	mv $(FLOW_BUILD)/ooc/kc_lane-seed$*.tmp.log $@

ooc-lane-seeds: $(foreach seed,$(FLOW_LANE_SEEDS),$(FLOW_BUILD)/ooc/kc_lane-seed$(seed).log)
	@status=0; for seed in $(FLOW_LANE_SEEDS); do \
	  python3 flow/report.py --ooc 107 $(FLOW_BUILD)/ooc/kc_lane-seed$$seed.report.json || status=1; \
	done; exit $$status

ooc-top-units: ooc-cmd-decoder ooc-xing-counter ooc-lane

# The host port has four clocks, each a third above its own frequency.
ooc-host:
	sh flow/ooc/host_ooc.sh $(FLOW_BUILD)/ooc-host

ooc-all: ooc-link ooc-sorter ooc-tagger ooc-framer ooc-top-units ooc-host

# UNIT TESTS OF THE TIMING UNITS
FLOW_UNIT_RTL := rtl/common/kc_pkg.sv rtl/common/kc_tmr_copy.sv rtl/common/kc_tmr_reg.sv rtl/common/kc_sync.sv \
  rtl/timing/kc_cmd_decoder.sv rtl/timing/kc_xing_counter.sv rtl/timing/kc_power_on.sv \
  rtl/timing/kc_request_vote.sv rtl/timing/kc_reset_seq.sv rtl/lane/kc_lane_slice.sv

.PHONY: test-top-units test-pins
test: test-top-units test-pins

$(FLOW_BUILD)/unit/%.bin: tb/unit/%.sv $(FLOW_UNIT_RTL)
	@mkdir -p $(FLOW_BUILD)/unit/$*
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --top-module $* \
	  -Mdir $(FLOW_BUILD)/unit/$* $(FLOW_UNIT_RTL) $< >/dev/null
	cp $(FLOW_BUILD)/unit/$*/V$* $@

test-top-units: $(FLOW_BUILD)/unit/kc_timing_tb.bin $(FLOW_BUILD)/unit/kc_reset_seq_tb.bin \
  $(FLOW_BUILD)/unit/kc_lane_slice_tb.bin
	@pass=0; fail=0; \
	for bench in $^; do \
	  if $$bench > $$bench.log 2>&1; then pass=$$((pass+1)); else fail=$$((fail+1)); echo "failed: $$bench"; fi; \
	  grep -E "passed|FAIL" $$bench.log; \
	done; \
	echo "test-top-units: $$pass passed, $$fail failed"; test $$fail -eq 0

# The pin check must pass on the committed constraints and fail on a planted wrong pin.
test-pins:
	@mkdir -p $(FLOW_BUILD)
	@sed 's/SITE "F4"/SITE "D5"/' $(FLOW_LPF) > $(FLOW_BUILD)/planted.lpf
	@pass=0; fail=0; \
	if python3 flow/pins.py --lpf $(FLOW_LPF); then pass=$$((pass+1)); else fail=$$((fail+1)); fi; \
	if python3 flow/pins.py --lpf $(FLOW_BUILD)/planted.lpf >/dev/null; then fail=$$((fail+1)); echo "planted pin not caught"; \
	else pass=$$((pass+1)); fi; \
	echo "test-pins: $$pass passed, $$fail failed"; test $$fail -eq 0

# HOLD CHECKS ON A PLANTED PAIR
# The capture clock late by six LUTs is a hold violation that nextpnr does not report and
# flow/hold.py must find. The launch clock late is none, but nextpnr reports it, because it
# adds the clock-to-clock delay of clocks derived through logic with the sign of a launch delay.
.PHONY: test-hold
test: test-hold

FLOW_HOLD_BUILD := $(FLOW_BUILD)/hold
FLOW_HOLD_PNR := nextpnr-ecp5 --quiet $(FLOW_DEVICE) --freq 50 --lpf-allow-unconstrained --seed 1

$(FLOW_HOLD_BUILD)/late_%.json: flow/hold_plant.v
	@mkdir -p $(@D)
	yosys -q -p 'read_verilog -lib $(FLOW_CELLS); read_verilog flow/hold_plant.v; chparam -set LATE_CAPTURE $(if $(filter capture,$*),1,0) hold_plant; synth_ecp5 -top hold_plant -json $@'

$(FLOW_HOLD_BUILD)/late_%.sdf: $(FLOW_HOLD_BUILD)/late_%.json
	$(FLOW_HOLD_PNR) --json $< --sdf $@ --log $(@D)/late_$*.log 2> $(@D)/late_$*.stderr || true

test-hold: $(FLOW_HOLD_BUILD)/late_capture.sdf $(FLOW_HOLD_BUILD)/late_launch.sdf
	@pass=0; fail=0; \
	if grep -q "Hold/min time violation" $(FLOW_HOLD_BUILD)/late_capture.log; then fail=$$((fail+1)); \
	  echo "late capture: nextpnr now reports the violation, revise this test"; \
	else pass=$$((pass+1)); echo "late capture: nextpnr reports no hold violation"; fi; \
	python3 flow/hold.py $(FLOW_HOLD_BUILD)/late_capture.sdf --out $(FLOW_HOLD_BUILD)/late_capture.csv; \
	if awk -F, 'NR > 1 && $$3 < 0 { found = 1 } END { exit !found }' $(FLOW_HOLD_BUILD)/late_capture.csv; \
	then pass=$$((pass+1)); echo "late capture: flow/hold.py finds the violation"; \
	else fail=$$((fail+1)); echo "late capture: flow/hold.py misses the violation"; fi; \
	if grep -q "Hold/min time violation" $(FLOW_HOLD_BUILD)/late_launch.log; then pass=$$((pass+1)); \
	  echo "late launch: nextpnr reports a hold violation and fails"; \
	else fail=$$((fail+1)); echo "late launch: nextpnr reports no hold violation"; fi; \
	python3 flow/hold.py $(FLOW_HOLD_BUILD)/late_launch.sdf --out $(FLOW_HOLD_BUILD)/late_launch.csv; \
	if awk -F, 'NR > 1 && $$3 >= 0 { clean = 1 } NR > 1 && $$3 < 0 { found = 1 } END { exit found || !clean }' \
	  $(FLOW_HOLD_BUILD)/late_launch.csv; \
	then pass=$$((pass+1)); echo "late launch: flow/hold.py finds no violation"; \
	else fail=$$((fail+1)); echo "late launch: flow/hold.py reports a violation"; fi; \
	echo "test-hold: $$pass passed, $$fail failed"; test $$fail -eq 0

# The run report must pass a clean run and fail a copy outside its set, every hold fault and
# every crossing fault.
.PHONY: test-report
test: test-report

test-report:
	@python3 flow/report_cases.py $(FLOW_BUILD)/report-cases
