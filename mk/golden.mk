GOLDEN_BUILD := $(BUILD)/golden
GOLDEN_FLASH_RTL := rtl/common/kc_pkg.sv rtl/common/kc_tmr_copy.sv rtl/common/kc_tmr_reg.sv \
  rtl/flash/kc_flash_master.sv rtl/flash/kc_flash_check.sv rtl/flash/kc_boot_control.sv \
  rtl/flash/kc_flash_boot.sv
GOLDEN_FLASH_TB := tb/flash/kc_flash_model.sv tb/flash/test_flash_boot.sv
GOLDEN_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -O2 -j 3 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
GOLDEN_FLASH_TIMEOUT := 300

.PHONY: lint-flash tb-flash tb-flash-planted
lint: lint-flash
test: tb-flash tb-flash-planted

# LINT
lint-flash:
	@pass=0; fail=0; \
	for golden in 0 1; do \
	  if verilator --lint-only -Wall rtl/common/kc_waivers.vlt $(GOLDEN_FLASH_RTL) \
	    --top-module kc_flash_boot -GGOLDEN=$$golden; \
	  then pass=$$((pass+1)); else fail=$$((fail+1)); echo "lint failed: kc_flash_boot GOLDEN=$$golden"; fi; \
	done; \
	echo "lint-flash: $$pass passed, $$fail failed"; test $$fail -eq 0

# FLASH AND BOOT TESTBENCH
# The planted build has a boot control that starts on the mark alone and never asks for the CRC.
GOLDEN_PLANT_FILE := rtl/flash/kc_boot_control.sv
GOLDEN_PLANT_SED := s/state = check_mark_ok \&\& check_crc_ok \? PULSE/state = check_mark_ok ? PULSE/

$(GOLDEN_BUILD)/flash/Vtest_flash_boot: $(GOLDEN_FLASH_RTL) $(GOLDEN_FLASH_TB)
	@mkdir -p $(@D)
	@rm -f $@
	$(GOLDEN_VERILATOR) --top-module test_flash_boot -Mdir $(@D) $(GOLDEN_FLASH_RTL) $(GOLDEN_FLASH_TB) \
	  >$(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(GOLDEN_BUILD)/flash-planted/Vtest_flash_boot: $(GOLDEN_FLASH_RTL) $(GOLDEN_FLASH_TB)
	@mkdir -p $(@D)/rtl
	@rm -f $@
	sed -E "$(GOLDEN_PLANT_SED)" $(GOLDEN_PLANT_FILE) >$(@D)/rtl/$(notdir $(GOLDEN_PLANT_FILE))
	@if cmp -s $(GOLDEN_PLANT_FILE) $(@D)/rtl/$(notdir $(GOLDEN_PLANT_FILE)); then \
	  echo "planted fault did not change $(GOLDEN_PLANT_FILE)"; exit 1; fi
	$(GOLDEN_VERILATOR) --top-module test_flash_boot -Mdir $(@D) \
	  $(patsubst $(GOLDEN_PLANT_FILE),$(@D)/rtl/$(notdir $(GOLDEN_PLANT_FILE)),$(GOLDEN_FLASH_RTL)) \
	  $(GOLDEN_FLASH_TB) >$(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# A missing binary, a time-out or a run without its closing PASS line is a failure.
tb-flash:
	@pass=0; fail=0; log=$(GOLDEN_BUILD)/flash/run.log; \
	if ! $(MAKE) --no-print-directory $(GOLDEN_BUILD)/flash/Vtest_flash_boot; then fail=1; echo "test_flash_boot: not built"; \
	elif timeout $(GOLDEN_FLASH_TIMEOUT) $(GOLDEN_BUILD)/flash/Vtest_flash_boot >$$log 2>&1 && grep -q "^RESULT: PASS" $$log; then \
	  pass=1; echo "passed test_flash_boot"; \
	else fail=1; echo "FAILED test_flash_boot, see $$log"; grep -E "^FAIL" $$log | head -10; fi; \
	grep -E "^test_flash_boot:" $$log; \
	echo "tb-flash: $$pass passed, $$fail failed"; test $$fail -eq 0

tb-flash-planted:
	@pass=0; fail=0; log=$(GOLDEN_BUILD)/flash-planted/run.log; \
	if ! $(MAKE) --no-print-directory $(GOLDEN_BUILD)/flash-planted/Vtest_flash_boot; then \
	  fail=1; echo "planted build failed, nothing checked"; \
	elif timeout $(GOLDEN_FLASH_TIMEOUT) $(GOLDEN_BUILD)/flash-planted/Vtest_flash_boot >$$log 2>&1; \
	  grep -q "^RESULT: FAIL" $$log; then \
	  pass=1; echo "planted fault caught:"; grep -E "^FAIL" $$log | head -3; \
	else fail=1; echo "planted fault not caught, see $$log"; fi; \
	echo "tb-flash-planted: $$pass passed, $$fail failed"; test $$fail -eq 0

# GOLDEN IMAGE
# The golden image is built from its own list of units, on the same device and constraints as
# the main image.
GOLDEN_PKGS := rtl/common/kc_pkg.sv rtl/link/kc_8b10b_pkg.sv
GOLDEN_RTL := $(GOLDEN_PKGS) \
  $(filter-out $(GOLDEN_PKGS),$(sort $(wildcard rtl/common/*.sv rtl/link/*.sv rtl/flash/*.sv rtl/golden/*.sv))) \
  rtl/host/kc_spi_slave.sv rtl/top/kc_clocks.sv rtl/top/kc_eclk_start.sv rtl/timing/kc_power_on.sv
GOLDEN_WAIVERS := $(sort $(wildcard rtl/*/*.vlt))
GOLDEN_SEED := 1

.PHONY: lint-golden test-pins-golden golden-synth golden-pnr golden-bit golden-flash
lint: lint-golden
test: test-pins-golden

lint-golden:
	@if verilator --lint-only -Wall $(GOLDEN_WAIVERS) $(FLOW_CELLS) $(GOLDEN_RTL) --top-module kc_golden_top; \
	then echo "lint-golden: 1 passed, 0 failed"; else echo "lint-golden: 0 passed, 1 failed"; exit 1; fi

# The golden top must have the ports of the main image on the same pins.
test-pins-golden:
	@mkdir -p $(GOLDEN_BUILD)
	@sed '/flash_miso/d' rtl/golden/kc_golden_top.sv > $(GOLDEN_BUILD)/planted_top.sv
	@pass=0; fail=0; \
	if python3 flow/pins.py --lpf $(FLOW_LPF) --top rtl/golden/kc_golden_top.sv; then pass=$$((pass+1)); \
	else fail=$$((fail+1)); fi; \
	if python3 flow/pins.py --lpf $(FLOW_LPF) --top $(GOLDEN_BUILD)/planted_top.sv >/dev/null; then \
	  fail=$$((fail+1)); echo "planted missing port not caught"; \
	else pass=$$((pass+1)); fi; \
	echo "test-pins-golden: $$pass passed, $$fail failed"; test $$fail -eq 0

GOLDEN_SYNTH := read_slang --keep-hierarchy -v $(FLOW_CELLS) $(GOLDEN_RTL) --top kc_golden_top; \
  synth_ecp5 -nowidelut -noflatten -top kc_golden_top -json $(GOLDEN_BUILD)/kc_golden_top.json; \
  tee -q -o $(GOLDEN_BUILD)/utilisation.txt stat -top kc_golden_top

$(GOLDEN_BUILD)/synth.stamp: FORCE
	$(call flow_stamp,$@,$(GOLDEN_RTL),$(GOLDEN_SYNTH) $(shell yosys -V))

$(GOLDEN_BUILD)/kc_golden_top.json: $(GOLDEN_BUILD)/synth.stamp
	yosys -q -l $(GOLDEN_BUILD)/synth.log -p '$(GOLDEN_SYNTH)'

golden-synth: $(GOLDEN_BUILD)/kc_golden_top.json

# The same placer, router and region scripts as the main image, with no allow-fail option, so a
# clock below its target or a copy outside its region fails the run.
GOLDEN_PNR := $(GOLDEN_BUILD)/pnr

# As in the main flow, a first placement without regions gives each copy its stripe.
$(GOLDEN_PNR)/guide.stamp: $(GOLDEN_BUILD)/kc_golden_top.json FORCE
	$(call flow_stamp,$@,$(GOLDEN_BUILD)/kc_golden_top.json $(FLOW_LPF) flow/guide.py flow/placement_table.py,$(FLOW_DEVICE) --placer static --seed $(GOLDEN_SEED) $(FLOW_NEXTPNR))

$(GOLDEN_PNR)/guide.csv: $(GOLDEN_BUILD)/kc_golden_top.json $(GOLDEN_PNR)/guide.stamp
	KC_RUN_DIR=$(@D) nextpnr-ecp5 --quiet $(FLOW_DEVICE) --placer static --router router2 --seed $(GOLDEN_SEED) \
	  --json $(GOLDEN_BUILD)/kc_golden_top.json --lpf $(FLOW_LPF) --run flow/guide.py --log $(@D)/guide.log

$(GOLDEN_PNR)/pnr.stamp: $(GOLDEN_BUILD)/kc_golden_top.json FORCE
	$(call flow_stamp,$@,$(GOLDEN_BUILD)/kc_golden_top.json $(FLOW_LPF) flow/guide.py flow/placement_table.py flow/regions.py flow/regions_fix.py flow/post_route.py,$(FLOW_DEVICE) --placer static --router router2 --seed $(GOLDEN_SEED) $(FLOW_NEXTPNR))

$(GOLDEN_PNR)/kc_golden_top.config: $(GOLDEN_BUILD)/kc_golden_top.json $(GOLDEN_PNR)/guide.csv $(GOLDEN_PNR)/pnr.stamp
	KC_RUN_DIR=$(@D) nextpnr-ecp5 --quiet $(FLOW_DEVICE) --placer static --router router2 --seed $(GOLDEN_SEED) \
	  --json $(GOLDEN_BUILD)/kc_golden_top.json --lpf $(FLOW_LPF) \
	  --pre-place flow/regions.py --pre-route flow/regions_fix.py --post-route flow/post_route.py \
	  --report $(@D)/report.json --sdf $(@D)/kc_golden_top.sdf --textcfg $(@D)/kc_golden_top.tmp.config \
	  --log $(@D)/pnr.log
	mv $(@D)/kc_golden_top.tmp.config $@

$(GOLDEN_PNR)/hold.csv: $(GOLDEN_PNR)/kc_golden_top.config flow/hold.py
	python3 flow/hold.py $(GOLDEN_PNR)/kc_golden_top.sdf --out $@

golden-pnr: $(GOLDEN_PNR)/hold.csv
	python3 flow/report.py $(GOLDEN_PNR)

$(GOLDEN_BUILD)/kc_golden_top.bit: $(GOLDEN_PNR)/kc_golden_top.config
	ecppack --compress $< $@

golden-bit: $(GOLDEN_BUILD)/kc_golden_top.bit

# FLASH IMAGE
# ecpmulti points the golden image's boot address at the main slot and the main image's back to
# 0. flash_image.py checks both fit their regions and adds the main image's valid mark, and
# ecpunpack reads the boot addresses back (0x40 in 64 KB units, and 0 that it does not print).
$(GOLDEN_BUILD)/flash.bin: $(GOLDEN_BUILD)/kc_golden_top.bit $(FLOW_BUILD)/kc_top.bit flow/flash_image.py
	ecpmulti --flashsize 128 --input $(GOLDEN_BUILD)/kc_golden_top.bit --input $(FLOW_BUILD)/kc_top.bit \
	  --address 0x400000 $(GOLDEN_BUILD)/multiboot.bin
	python3 flow/flash_image.py --segments $(GOLDEN_BUILD) $(GOLDEN_BUILD)/multiboot.bin $(GOLDEN_BUILD)/flash.tmp.bin
	ecpunpack $(GOLDEN_BUILD)/segment-golden.bit $(GOLDEN_BUILD)/segment-golden.config
	ecpunpack $(GOLDEN_BUILD)/segment-main.bit $(GOLDEN_BUILD)/segment-main.config
	grep -x "word: BOOTADDR 01000000" $(GOLDEN_BUILD)/segment-golden.config
	! grep BOOTADDR $(GOLDEN_BUILD)/segment-main.config
	mv $(GOLDEN_BUILD)/flash.tmp.bin $@

golden-flash: $(GOLDEN_BUILD)/flash.bin

# GOLDEN TOP TESTBENCH
GOLDEN_TOP_TB := tb/flash/kc_flash_model.sv tb/flash/test_golden_top.sv
GOLDEN_PRIMS := $(sort $(wildcard sim/prim/*.v))

.PHONY: tb-golden-top
test: tb-golden-top

$(GOLDEN_BUILD)/top/Vtest_golden_top: $(GOLDEN_RTL) $(GOLDEN_TOP_TB) $(GOLDEN_PRIMS)
	@mkdir -p $(@D)
	@rm -f $@
	$(GOLDEN_VERILATOR) --top-module test_golden_top -Mdir $(@D) $(GOLDEN_RTL) $(GOLDEN_PRIMS) $(GOLDEN_TOP_TB) \
	  >$(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

tb-golden-top:
	@pass=0; fail=0; log=$(GOLDEN_BUILD)/top/run.log; \
	if ! $(MAKE) --no-print-directory $(GOLDEN_BUILD)/top/Vtest_golden_top; then fail=1; echo "test_golden_top: not built"; \
	elif timeout $(GOLDEN_FLASH_TIMEOUT) $(GOLDEN_BUILD)/top/Vtest_golden_top >$$log 2>&1 && grep -q "^RESULT: PASS" $$log; then \
	  pass=1; echo "passed test_golden_top"; \
	else fail=1; echo "FAILED test_golden_top, see $$log"; grep -E "^FAIL" $$log | head -10; fi; \
	grep -E "^test_golden_top:" $$log; \
	echo "tb-golden-top: $$pass passed, $$fail failed"; test $$fail -eq 0
