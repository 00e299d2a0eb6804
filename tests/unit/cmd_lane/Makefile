ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/lane2/bench
RTL := $(addprefix $(ROOT)/rtl/,cmd_pkg.sv cmd_lane_window.sv cmd_lane_dc.sv cmd_lane_cross.sv cmd_lane_satd.sv cmd_lane.sv)
PYTHON ?= python3
SEED ?= 1
MODEL ?= 1
CASES := $(BUILD)/cases_$(SEED)$(if $(QUICK),_quick)_model$(MODEL)
OBJ := $(BUILD)/obj_model$(MODEL)

.PHONY: run all check clean

run: $(OBJ)/Vtb_cmd_lane
	$(PYTHON) cases.py generate $(CASES) --seed $(SEED) $(if $(QUICK),--quick) $(if $(filter 0,$(MODEL)),--no-cross)
	$(OBJ)/Vtb_cmd_lane +cases=$(CASES) $$(cat $(CASES)/counts)
	$(PYTHON) cases.py check $(CASES)

# both lane variants
all:
	$(MAKE) run MODEL=1
	$(MAKE) run MODEL=0

$(OBJ)/Vtb_cmd_lane: $(RTL) tb_cmd_lane.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDPARAM --top-module tb_cmd_lane -GMODEL=$(MODEL) \
	  -Mdir $(OBJ) $(RTL) tb_cmd_lane.sv > $(BUILD)/verilator_model$(MODEL).log

clean:
	rm -rf $(BUILD)/obj_model* $(BUILD)/cases_*
