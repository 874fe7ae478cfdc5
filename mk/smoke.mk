SMOKE_BUILD := $(BUILD)/netlist-smoke
SMOKE_NETLIST ?= $(FLOW_BUILD)/kc_top.json
SMOKE_CASE := tb_short_frames
SMOKE_CASE_FILE := tests/cases/top/$(SMOKE_CASE).case
SMOKE_TIMEOUT := 900

# The cell models come from the yosys installation. cells_sim.v is not read, because its DP16KD
# is an empty black box and its I/O buffers would clash with sim/prim.
SMOKE_CELLS := $(FLOW_DATDIR)/ecp5
SMOKE_MODELS := $(SMOKE_CELLS)/common_sim.vh $(SMOKE_CELLS)/ccu2c_sim.vh tb/smoke/DP16KD.sv \
  $(sort $(wildcard sim/prim/*.v))
SMOKE_TOP := rtl/common/kc_pkg.sv tb/smoke/kc_smoke_top.sv
SMOKE_HARNESS := $(wildcard tb/top/harness/*.cpp tb/top/harness/*.h) tb/top/kc_tb_top.vlt

# Planted fault: bit 3 of every frame word to link 4 held low.
SMOKE_PLANT := cd kc_top_netlist; connect -set frame_data[39] 1'b0; cd;

.PHONY: tb-netlist-smoke tb-netlist-smoke-planted

# NETLIST AS VERILOG
# The top is renamed so that tb/smoke/kc_smoke_top.sv can wrap it under the name the harness expects.
$(SMOKE_BUILD)/clean/kc_top_netlist.v: SMOKE_EDIT :=
$(SMOKE_BUILD)/planted/kc_top_netlist.v: SMOKE_EDIT := $(SMOKE_PLANT)

$(SMOKE_BUILD)/%/kc_top_netlist.v: $(SMOKE_NETLIST) mk/smoke.mk
	@mkdir -p $(@D)
	@rm -f $@
	yosys -q -l $(@D)/yosys.log -p "read_json $<; rename kc_top kc_top_netlist; $(SMOKE_EDIT) write_verilog -noattr $@"

# MODEL
# NO_INCLUDES keeps common_sim.vh from reading the flip-flop and I/O buffer cells.
$(SMOKE_BUILD)/%/model/Vkc_top: $(SMOKE_BUILD)/%/kc_top_netlist.v $(SMOKE_MODELS) $(SMOKE_TOP) $(SMOKE_HARNESS)
	@mkdir -p $(@D)
	@rm -f $@
	@twice=$$(sed -n 's/^module  *\([^ (#;]*\).*/\1/p' $(SMOKE_MODELS) $< | sort | uniq -d); \
	if [ -n "$$twice" ]; then echo "cells defined twice: $$twice"; exit 1; fi
	verilator $(TB_VERILATOR_FLAGS) +define+NO_INCLUDES -I$(SMOKE_CELLS) -Mdir $(@D) -o Vkc_top \
	  $(SMOKE_MODELS) $< $(SMOKE_TOP) $(TB_MODEL_CPP) >$(@D)/build.log 2>&1 || \
	  { tail -30 $(@D)/build.log; rm -f $@; exit 1; }

# RUN
# One case against kcref. The harness stops itself at the wall-clock limit, and timeout catches a hang.
# The verdict is left in $(SMOKE_BUILD)/VARIANT/verdict.
define smoke_run
@work=$(SMOKE_BUILD)/$(1)/run; rm -rf $$work $(SMOKE_BUILD)/$(1)/verdict; mkdir -p $$work; \
	start=$$(date +%s); \
	if ! $(MAKE) --no-print-directory $(SMOKE_BUILD)/$(1)/model/Vkc_top $(REF_BUILD)/kcref; then \
	  verdict="build failed"; \
	elif ! $(REF_BUILD)/kcref $(SMOKE_CASE_FILE) -o $$work >$$work/kcref.log 2>&1; then \
	  verdict="reference model failed"; \
	else \
	  echo "build $$(( $$(date +%s) - start )) s"; start=$$(date +%s); \
	  timeout $$(( $(SMOKE_TIMEOUT) + 60 )) $(SMOKE_BUILD)/$(1)/model/Vkc_top --name=$(SMOKE_CASE) \
	    --case=$(SMOKE_CASE_FILE) --frames=$$work/$(SMOKE_CASE).frames --wall-limit=$(SMOKE_TIMEOUT) \
	    >$$work/sim.log 2>&1; status=$$?; \
	  grep -E "^$(SMOKE_CASE): |^  " $$work/sim.log | head -20; \
	  echo "run $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -eq 124 ]; then verdict="time-out"; \
	  elif [ $$status -eq 0 ] && tail -1 $$work/sim.log | grep -q "^$(SMOKE_CASE): pass$$"; then verdict=pass; \
	  else verdict=$$(grep "^$(SMOKE_CASE): FAIL" $$work/sim.log | tail -1 | sed 's/^[^(]*(\(.*\))$$/\1/'); \
	    verdict=$${verdict:-no verdict, status $$status}; fi; \
	fi; \
	echo "$$verdict" >$(SMOKE_BUILD)/$(1)/verdict
endef

tb-netlist-smoke:
	$(call smoke_run,clean)
	@verdict=$$(cat $(SMOKE_BUILD)/clean/verdict); \
	if [ "$$verdict" = pass ]; then echo "$(SMOKE_CASE) on the netlist: pass"; pass=1; fail=0; \
	else echo "$(SMOKE_CASE) on the netlist: FAIL ($$verdict)"; pass=0; fail=1; fi; \
	echo "tb-netlist-smoke: $$pass passed, $$fail failed"; test $$fail -eq 0

# Only a mismatch verdict counts as caught. A planted netlist that does not build or run shows nothing.
tb-netlist-smoke-planted:
	$(call smoke_run,planted)
	@verdict=$$(cat $(SMOKE_BUILD)/planted/verdict); \
	case "$$verdict" in \
	  *mismatches) echo "planted fault caught: $$verdict"; pass=1; fail=0;; \
	  pass) echo "planted fault not caught"; pass=0; fail=1;; \
	  *) echo "planted run failed without a verdict, nothing checked: $$verdict"; pass=0; fail=1;; \
	esac; \
	echo "tb-netlist-smoke-planted: $$pass passed, $$fail failed"; test $$fail -eq 0
