ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/ctrl/cmd_regs
SEED  ?= 1

.PHONY: test wrong clean

test: $(BUILD)/obj/Vtb_cmd_regs
	$(BUILD)/obj/Vtb_cmd_regs +verilator+seed+$(SEED)

# a wrong reset value in the model must make the bench fail
wrong: $(BUILD)/obj/Vtb_cmd_regs
	! $(BUILD)/obj/Vtb_cmd_regs +verilator+seed+$(SEED) +wrong

$(BUILD)/obj/Vtb_cmd_regs: tb_cmd_regs.sv $(ROOT)/rtl/cmd_regs.sv
	mkdir -p $(BUILD)
	verilator --binary -j 4 --timing -Wno-fatal --top-module tb_cmd_regs -Mdir $(BUILD)/obj \
	  $(ROOT)/rtl/cmd_pkg.sv $(ROOT)/rtl/cmd_regs.sv tb_cmd_regs.sv > $(BUILD)/build.log

clean:
	rm -rf $(BUILD)
