ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/lane/model
RTL := $(addprefix $(ROOT)/rtl/,cmd_pkg.sv cmd_model_parameters.sv cmd_model.sv)
PYTHON ?= python3
SEED ?= 1
CASES := $(BUILD)/cases_$(SEED)

.PHONY: run clean

run: $(BUILD)/obj/Vtb_cmd_model
	$(PYTHON) cases.py generate $(CASES) --seed $(SEED)
	$(BUILD)/obj/Vtb_cmd_model +cases=$(CASES) $$(cat $(CASES)/counts)
	$(PYTHON) cases.py check $(CASES)

$(BUILD)/obj/Vtb_cmd_model: $(RTL) tb_cmd_model.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDPARAM --top-module tb_cmd_model \
	  -Mdir $(BUILD)/obj $(RTL) tb_cmd_model.sv > $(BUILD)/verilator.log

clean:
	rm -rf $(BUILD)
