ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/lane
RTL := $(addprefix $(ROOT)/rtl/,cmd_pkg.sv cmd_lane_window.sv cmd_lane_satd.sv cmd_lane.sv)
PYTHON ?= python3
SEED ?= 1
CASES := $(BUILD)/cases_$(SEED)$(if $(QUICK),_quick)

.PHONY: run check clean

run: $(BUILD)/obj/Vtb_cmd_lane
	$(PYTHON) cases.py generate $(CASES) --seed $(SEED) $(if $(QUICK),--quick)
	$(BUILD)/obj/Vtb_cmd_lane +cases=$(CASES) $$(cat $(CASES)/counts)
	$(PYTHON) cases.py check $(CASES)

$(BUILD)/obj/Vtb_cmd_lane: $(RTL) tb_cmd_lane.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDPARAM --top-module tb_cmd_lane \
	  -Mdir $(BUILD)/obj $(RTL) tb_cmd_lane.sv > $(BUILD)/verilator.log

clean:
	rm -rf $(BUILD)/obj $(BUILD)/cases_*
