# This file is read ahead of flow.mk and smoke.mk, so their variables only appear in recipes.
FAULT_BUILD := $(BUILD)/fault
FAULT_NETLIST ?= $(BUILD)/flow/kc_top.json
FAULT_CASE ?= tests/cases/full_input.case
FAULT_SEED ?= 1
FAULT_RUNS ?= 14
FAULT_JOBS ?= 4
FAULT_TIMEOUT := 1800

# Planted upsets: an untriplicated control flip-flop (the framer's frame start address, flipped
# 20 times), and two bits of the word last written to a sorter payload cell.
FAULT_PLANTED_FF := kc_top.g_lane[0].lane_path.framer.frame_start[4]
FAULT_PLANTED_RAM := kc_top.g_lane[0].lane_path.sorter.payload_store.mem.0.0

FAULT_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5
FAULT_MODELS := $(FAULT_CELLS)/common_sim.vh $(FAULT_CELLS)/ccu2c_sim.vh tb/smoke/DP16KD.sv \
  tb/fault/kc_fault_ff.sv tb/fault/kc_fault_dp16kd.sv $(sort $(wildcard sim/prim/*.v))
FAULT_TOP := rtl/common/kc_pkg.sv tb/smoke/kc_smoke_top.sv tb/fault/kc_fault_upsets.svh
FAULT_HARNESS := $(wildcard tb/top/harness/*.cpp tb/top/harness/*.h) tb/top/kc_tb_top.vlt tb/fault/kc_fault_dpi.cpp

.PHONY: fault-injection fault-injection-planted fault-injection-model

# NUMBERED NETLIST
# The stamp follows the content of the netlist, so a netlist given by another path rebuilds the model.
$(FAULT_BUILD)/netlist.stamp: FORCE
	$(call flow_stamp,$@,$(FAULT_NETLIST),$(FAULT_NETLIST))

$(FAULT_BUILD)/kc_top_netlist.v $(FAULT_BUILD)/cells.tsv &: $(FAULT_BUILD)/netlist.stamp $(FAULT_NETLIST) tb/fault/netlist.py mk/fault.mk
	@mkdir -p $(FAULT_BUILD)
	python3 tb/fault/netlist.py $(FAULT_NETLIST) --out $(FAULT_BUILD)/numbered.json --cells $(FAULT_BUILD)/cells.tsv \
	  --also '$(FAULT_PLANTED_FF)'
	yosys -q -l $(FAULT_BUILD)/yosys.log -p "read_json $(FAULT_BUILD)/numbered.json; rename kc_top kc_top_netlist; \
	  write_verilog -noattr $(FAULT_BUILD)/kc_top_netlist.v"
	rm -f $(FAULT_BUILD)/numbered.json

# MODEL
$(FAULT_BUILD)/model/Vkc_top: $(FAULT_BUILD)/kc_top_netlist.v $(FAULT_MODELS) $(FAULT_TOP) $(FAULT_HARNESS)
	@mkdir -p $(@D)
	@rm -f $@
	verilator $(TB_VERILATOR_FLAGS) +define+NO_INCLUDES +define+KC_FAULT_INJECTION -I$(FAULT_CELLS) -Itb/fault \
	  -Mdir $(@D) -o Vkc_top $(FAULT_MODELS) $< $(filter %.sv,$(FAULT_TOP)) $(TB_MODEL_CPP) tb/fault/kc_fault_dpi.cpp \
	  >$(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; rm -f $@; exit 1; }

fault-injection-model: $(FAULT_BUILD)/model/Vkc_top

# RUNS
# fault-injection: every triplicated flip-flop once over FAULT_RUNS runs, and single RAM bits.
# fault-injection-planted: an untriplicated control flip-flop, and two bits of one RAM word.
# FAULT_ONLY=ff or ram keeps the upsets of one kind from the same draw.
FAULT_RUN = python3 tb/fault/run.py --model $(FAULT_BUILD)/model/Vkc_top --reference $(REF_BUILD)/kcref \
  --cells $(FAULT_BUILD)/cells.tsv --case $(FAULT_CASE) --seed $(FAULT_SEED) --runs $(FAULT_RUNS) \
  --jobs $(FAULT_JOBS) --wall-limit $(FAULT_TIMEOUT) --planted-ff '$(FAULT_PLANTED_FF)' \
  --planted-ram '$(FAULT_PLANTED_RAM)' $(if $(FAULT_ONLY),--only $(FAULT_ONLY))

fault-injection: $(FAULT_BUILD)/model/Vkc_top
	@$(MAKE) --no-print-directory $(REF_BUILD)/kcref
	$(FAULT_RUN) --work $(FAULT_BUILD)/injection$(if $(FAULT_ONLY),-$(FAULT_ONLY)) --name fault-injection

fault-injection-planted: $(FAULT_BUILD)/model/Vkc_top
	@$(MAKE) --no-print-directory $(REF_BUILD)/kcref
	$(FAULT_RUN) --work $(FAULT_BUILD)/planted --name fault-injection-planted --planted

# RTL STREAM
# The RTL model of the top-level testbench with its line stream traced. Single errors planted
# through the harness's backdoor must leave the stream of the run without them unchanged.
FAULT_RTL_BUILD := $(BUILD)/fault-rtl
FAULT_STREAM_CASE := tests/cases/full_input.case
FAULT_STREAM_FLIPS := $(sort $(wildcard tb/fault/stream/*.backdoor))

.PHONY: fault-stream fault-stream-model

$(FAULT_RTL_BUILD)/model/Vkc_top: $(wildcard rtl/*/*.sv) $(wildcard sim/prim/*.v) $(wildcard tb/top/*.sv) \
  $(FAULT_HARNESS) tb/fault/kc_fault_trace.sv mk/tb.mk mk/fault.mk
	@mkdir -p $(@D)
	@rm -f $@
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(@D) -o Vkc_top $(TB_RTL) $(TB_PRIMS) $(TB_MONITORS) \
	  tb/fault/kc_fault_trace.sv $(TB_MODEL_CPP) tb/fault/kc_fault_dpi.cpp >$(@D)/build.log 2>&1 || \
	  { tail -30 $(@D)/build.log; rm -f $@; exit 1; }

fault-stream-model: $(FAULT_RTL_BUILD)/model/Vkc_top

fault-stream: $(FAULT_RTL_BUILD)/model/Vkc_top
	@$(MAKE) --no-print-directory $(REF_BUILD)/kcref
	python3 tb/fault/stream.py --model $< --reference $(REF_BUILD)/kcref --case $(FAULT_STREAM_CASE) \
	  --work $(FAULT_RTL_BUILD)/runs --jobs $(FAULT_JOBS) $(FAULT_STREAM_FLIPS)
