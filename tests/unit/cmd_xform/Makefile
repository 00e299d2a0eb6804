ROOT := ../../..
BUILD := $(ROOT)/build/xform2/unit
RTL := $(ROOT)/rtl/cmd_pkg.sv $(ROOT)/rtl/cmd_sram_256x64.sv $(ROOT)/rtl/cmd_xform_engine.sv \
       $(ROOT)/rtl/cmd_xform_quant.sv $(ROOT)/rtl/cmd_xform.sv
SEED ?= 1
COUNT ?= 2
COEF_DELAY ?= 0
DQ_HOLD ?= 0

run: $(BUILD)/Vtb_cmd_xform
	cd $(BUILD) && python3 $(CURDIR)/expect.py $(SEED) $(COUNT) $(ONLY) && ./Vtb_cmd_xform +coef_delay=$(COEF_DELAY) +dq_hold=$(DQ_HOLD) > transcript.txt
	cd $(BUILD) && python3 $(CURDIR)/check.py transcript.txt

$(BUILD)/Vtb_cmd_xform: $(RTL) tb_cmd_xform.sv fakeram_256x64.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTH -Wno-lint --top-module tb_cmd_xform \
	  -Mdir $(BUILD)/obj $(RTL) fakeram_256x64.sv tb_cmd_xform.sv -o ../Vtb_cmd_xform > $(BUILD)/build.log 2>&1 || (tail -30 $(BUILD)/build.log; false)

.PHONY: run
