ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/lanes6/bench
RTL := $(addprefix $(ROOT)/rtl/,cmd_pkg.sv cmd_lane_window.sv cmd_lane_dc.sv cmd_lane_cross.sv cmd_lane_satd.sv cmd_lane.sv)
PYTHON ?= python3
SEED ?= 1
# hexadecimal mask of the candidates the lane implements, CASES_SET those the cases ask for
CANDIDATES ?= 7ff
CASES_SET ?= $(CANDIDATES)
CASES := $(BUILD)/cases_$(SEED)$(if $(QUICK),_quick)_$(CASES_SET)
OBJ := $(BUILD)/obj_$(CANDIDATES)

.PHONY: run all outside clean

run: $(OBJ)/Vtb_cmd_lane
	$(PYTHON) cases.py generate $(CASES) --seed $(SEED) $(if $(QUICK),--quick) --candidates $(CASES_SET)
	$(OBJ)/Vtb_cmd_lane +cases=$(CASES) $$(cat $(CASES)/counts)
	$(PYTHON) cases.py check $(CASES)

# the three lanes of the top level
all:
	$(MAKE) run CANDIDATES=7ff
	$(MAKE) run CANDIDATES=546
	$(MAKE) run CANDIDATES=01c

# a lane asked for candidates outside its set must stop the bench
outside:
	! $(MAKE) run CANDIDATES=01c CASES_SET=7ff QUICK=1

$(OBJ)/Vtb_cmd_lane: $(RTL) tb_cmd_lane.sv lane_candidate_check.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-UNUSEDPARAM --top-module tb_cmd_lane "-GCANDIDATES=11'h$(CANDIDATES)" \
	  -Mdir $(OBJ) $(RTL) tb_cmd_lane.sv lane_candidate_check.sv > $(BUILD)/verilator_$(CANDIDATES).log

clean:
	rm -rf $(BUILD)/obj_* $(BUILD)/cases_*
