ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/ctrl/cmd_ctrl
SEED  ?= 1

.PHONY: test wrong any-lane ahead-all clean

test: $(BUILD)/obj/Vtb_cmd_ctrl
	python3 cases.py $(SEED) 120 > $(BUILD)/cases.txt
	$(BUILD)/obj/Vtb_cmd_ctrl +verilator+seed+$(SEED) +cases=$(BUILD)/cases.txt

# costing the duplicate as well must make the bench fail
wrong: $(BUILD)/obj/Vtb_cmd_ctrl
	python3 cases.py $(SEED) 120 --wrong > $(BUILD)/wrong.txt
	! $(BUILD)/obj/Vtb_cmd_ctrl +verilator+seed+$(SEED) +cases=$(BUILD)/wrong.txt

# a cross-component candidate on lane 2 must make the bench fail
any-lane: $(BUILD)/obj/Vtb_cmd_ctrl
	python3 cases.py $(SEED) 120 --any-lane > $(BUILD)/any_lane.txt
	! $(BUILD)/obj/Vtb_cmd_ctrl +verilator+seed+$(SEED) +cases=$(BUILD)/any_lane.txt

# a look-ahead of candidates whose references the unit in transform writes must make the bench fail
ahead-all: $(BUILD)/obj/Vtb_cmd_ctrl
	python3 cases.py $(SEED) 120 --ahead-all > $(BUILD)/ahead_all.txt
	! $(BUILD)/obj/Vtb_cmd_ctrl +verilator+seed+$(SEED) +cases=$(BUILD)/ahead_all.txt

$(BUILD)/obj/Vtb_cmd_ctrl: tb_cmd_ctrl.sv $(ROOT)/rtl/cmd_ctrl.sv $(ROOT)/rtl/cmd_rank.sv
	mkdir -p $(BUILD)
	verilator --binary -j 3 --timing -Wno-fatal --top-module tb_cmd_ctrl -Mdir $(BUILD)/obj \
	  $(ROOT)/rtl/cmd_pkg.sv $(ROOT)/rtl/cmd_rank.sv $(ROOT)/rtl/cmd_ctrl.sv tb_cmd_ctrl.sv > $(BUILD)/build.log

clean:
	rm -rf $(BUILD)
