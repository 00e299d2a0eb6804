include flow/config.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
FLOW_DIR ?= build/flow
export FLOW_DIR
FLOW := $(FLOW_DIR)
LOGS := $(FLOW)/logs
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_ROUTE := openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit
STAMP = $(PYTHON) scripts/stamp.py $@
CONFIG := flow/config.mk
RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
CHECK_CASES := $(wildcard tests/cases/floorplan_bad/*.def)
SOURCE_CASES := $(wildcard tests/cases/sources_bad/*.toml)
LISTED_CASES := $(wildcard tests/cases/listed_bad/*.tsv)

export TMPDIR := /tmp
export PYTHONDONTWRITEBYTECODE := 1
export QT_QPA_PLATFORM := offscreen

.PHONY: all platform synth floorplan macros pins pdn place repair cts grt route eco close eco-swap final handoff check-views check-views-chip check-views-cases check-floorplan check-floorplan-bad \
	ir-estimate listed-misses scan scan-cases signoff check-final signoff-full signoff-validate signoff-bench signoff-early model-check xprop capacity clock-pin-slew ci clean FORCE

all: place

# platform
$(FLOW)/platform.sum: FORCE
	$(STAMP) scripts/make_stack.py value:$(FLOW_HOME)

build/platform/manifest.txt: $(FLOW)/platform.sum
	$(PYTHON) scripts/make_stack.py --out build/platform

platform: build/platform/manifest.txt

# synthesis
$(FLOW)/synth.sum: build/platform/manifest.txt FORCE
	$(STAMP) flow/synth.tcl $(DESIGN_JSON) $(RTL) build/platform/manifest.txt section:$(CONFIG):platform section:$(CONFIG):synthesis

$(FLOW)/1_synth.v: $(FLOW)/synth.sum
	mkdir -p $(LOGS) $(FLOW)/reports
	rm -f $@
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	tail -n 40 $(FLOW)/reports/synth_stat.txt

synth: $(FLOW)/1_synth.v

# floorplan, scan flops and keep-out
$(FLOW)/floorplan.sum: $(FLOW)/1_synth.v FORCE
	$(STAMP) flow/floorplan.tcl flow/common.tcl $(FLOW)/1_synth.v section:$(CONFIG):floorplan constraints/func.sdc

$(FLOW)/2_floorplan.odb: $(FLOW)/floorplan.sum
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

floorplan: $(FLOW)/2_floorplan.odb

# macros, rows and taps
$(FLOW)/macros.sum: $(FLOW)/2_floorplan.odb FORCE
	$(STAMP) flow/macros.tcl flow/common.tcl $(FLOW)/2_floorplan.odb section:$(CONFIG):macros

$(FLOW)/3_macros.odb: $(FLOW)/macros.sum
	$(OPENROAD) flow/macros.tcl 2>&1 | tee $(LOGS)/3_macros.log

macros: $(FLOW)/3_macros.odb

# pins
$(FLOW)/pins.sum: $(FLOW)/3_macros.odb FORCE
	$(STAMP) flow/pins.tcl flow/common.tcl $(FLOW)/3_macros.odb section:$(CONFIG):pins

$(FLOW)/4_pins.odb: $(FLOW)/pins.sum
	$(OPENROAD) flow/pins.tcl 2>&1 | tee $(LOGS)/4_pins.log

pins: $(FLOW)/4_pins.odb

# power grid
$(FLOW)/pdn.sum: $(FLOW)/4_pins.odb FORCE
	$(STAMP) flow/pdn.tcl flow/common.tcl $(FLOW)/4_pins.odb section:$(CONFIG):power\ grid

$(FLOW)/5_pdn.odb: $(FLOW)/pdn.sum
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/5_pdn.log

pdn: $(FLOW)/5_pdn.odb

# placement
$(FLOW)/place.sum: $(FLOW)/5_pdn.odb FORCE
	$(STAMP) flow/place.tcl flow/common.tcl $(FLOW)/5_pdn.odb constraints/func.sdc section:$(CONFIG):placement

$(FLOW)/6_place.odb: $(FLOW)/place.sum
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/6_place.log
	! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(LOGS)/6_place.log

place: $(FLOW)/6_place.odb

# scan stitching and timing repair; this stage and the ones after it are outside CI
$(FLOW)/repair.sum: $(FLOW)/6_place.odb FORCE
	$(STAMP) flow/repair.tcl flow/common.tcl $(FLOW)/6_place.odb constraints/func.sdc section:$(CONFIG):placement section:$(CONFIG):repair

$(FLOW)/7_repair.odb: $(FLOW)/repair.sum
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOGS)/7_repair.log

repair: $(FLOW)/7_repair.odb

# clock trees, with timing repaired at both corners
# (the tree and restitching first, then setup and hold repair on it, so that a repair change keeps the tree)
$(FLOW)/cts_tree.sum: $(FLOW)/7_repair.odb FORCE
	$(STAMP) flow/cts.tcl flow/gate_split.tcl flow/restitch.tcl flow/common.tcl $(FLOW)/7_repair.odb constraints/func.sdc section:$(CONFIG):repair section:$(CONFIG):clock\ tree

$(FLOW)/8_cts_tree.odb: $(FLOW)/cts_tree.sum
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/8_cts_tree.log

$(FLOW)/cts_setup.sum: $(FLOW)/8_cts_tree.odb FORCE
	$(STAMP) flow/cts_setup.tcl flow/common.tcl $(FLOW)/8_cts_tree.odb constraints/func.sdc section:$(CONFIG):repair section:$(CONFIG):clock\ tree

$(FLOW)/8_cts_setup.odb: $(FLOW)/cts_setup.sum
	$(OPENROAD) flow/cts_setup.tcl 2>&1 | tee $(LOGS)/8_cts_setup.log

$(FLOW)/cts.sum: $(FLOW)/8_cts_setup.odb FORCE
	$(STAMP) flow/cts_hold.tcl flow/common.tcl $(FLOW)/8_cts_setup.odb constraints/func.sdc section:$(CONFIG):repair section:$(CONFIG):clock\ tree

$(FLOW)/8_cts.odb: $(FLOW)/cts.sum
	$(OPENROAD) flow/cts_hold.tcl 2>&1 | tee $(LOGS)/8_cts.log

cts: $(FLOW)/8_cts.odb

# global route and repair on its parasitics
$(FLOW)/grt.sum: $(FLOW)/8_cts.odb FORCE
	$(STAMP) flow/grt.tcl flow/common.tcl $(FLOW)/8_cts.odb constraints/func.sdc section:$(CONFIG):repair section:$(CONFIG):routing

$(FLOW)/9_grt.odb: $(FLOW)/grt.sum
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(LOGS)/9_grt.log

grt: $(FLOW)/9_grt.odb

# detailed route and fill
$(FLOW)/route.sum: $(FLOW)/9_grt.odb FORCE
	$(STAMP) flow/route.tcl flow/fill.tcl flow/common.tcl $(FLOW)/9_grt.odb section:$(CONFIG):detailed\ routing

$(FLOW)/10_route.odb: $(FLOW)/route.sum
	$(OPENROAD_ROUTE) flow/route.tcl 2>&1 | tee $(LOGS)/10_route.log

route: $(FLOW)/10_route.odb

# timing repair on the routed database, and the changed nets routed again
# (the repair and the route in sessions of their own: together they held 49 GB on flow-16)
$(FLOW)/eco.sum: $(FLOW)/10_route.odb FORCE
	$(STAMP) flow/eco_extract.tcl flow/eco.tcl flow/extract.tcl flow/common.tcl $(FLOW)/10_route.odb constraints/func.sdc section:$(CONFIG):repair section:$(CONFIG):routing section:$(CONFIG):detailed\ routing section:$(CONFIG):eco

$(FLOW)/11_eco_repaired.odb: $(FLOW)/eco.sum
	$(ECO_STAGE) $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(LOGS)/11_eco_extract.log
	$(ECO_STAGE) $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(LOGS)/11_eco.log

$(FLOW)/eco_route.sum: $(FLOW)/11_eco_repaired.odb FORCE
	$(STAMP) flow/eco_route.tcl flow/extract.tcl flow/fill.tcl flow/common.tcl $(FLOW)/11_eco_repaired.odb constraints/func.sdc section:$(CONFIG):detailed\ routing section:$(CONFIG):eco

$(FLOW)/11_eco.odb: $(FLOW)/eco_route.sum
	$(ECO_STAGE) $(OPENROAD_ROUTE) flow/eco_route.tcl 2>&1 | tee $(LOGS)/11_eco_route.log

eco: $(FLOW)/11_eco.odb

# the closing ECO: the same repair and route on the ECO stage's routed database, with the
# settings of its own group (CLOSE_*), for the last misses that the ECO stage's route of every
# net leaves. Each ECO_* setting that the scripts read is taken from its CLOSE_* twin
ECO_SETTINGS := REPAIR HOLD_MARGIN_PS HOLD_ITERATIONS SETUP_ITERATIONS HOLD_ROUNDS REPAIR_DESIGN REPAIR_SCAN_EN NEW_CELL_PADDING SLEW_MARGIN_PCT \
  BUFFER_PORTS BUFFER_INPUTS INPUTS_UNBUFFERED PORT_BUFFER STOP_BEFORE_ROUTE REROUTE ROUTE_ITERATIONS
ECO_STAGE := ECO_INPUT=10_route ECO_NAME=11_eco
CLOSE_STAGE := ECO_INPUT=11_eco ECO_NAME=11_close $(foreach s,$(ECO_SETTINGS),ECO_$(s)="$(CLOSE_$(s))")

$(FLOW)/close.sum: $(FLOW)/11_eco.odb FORCE
	$(STAMP) flow/eco_extract.tcl flow/eco.tcl flow/extract.tcl flow/common.tcl $(FLOW)/11_eco.odb constraints/func.sdc section:$(CONFIG):repair section:$(CONFIG):routing section:$(CONFIG):detailed\ routing section:$(CONFIG):closing\ eco

$(FLOW)/11_close_repaired.odb: $(FLOW)/close.sum
	$(CLOSE_STAGE) $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(LOGS)/11_close_extract.log
	$(CLOSE_STAGE) $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(LOGS)/11_close.log

$(FLOW)/close_route.sum: $(FLOW)/11_close_repaired.odb FORCE
	$(STAMP) flow/eco_route.tcl flow/extract.tcl flow/fill.tcl flow/common.tcl $(FLOW)/11_close_repaired.odb constraints/func.sdc section:$(CONFIG):detailed\ routing section:$(CONFIG):closing\ eco

$(FLOW)/11_close.odb: $(FLOW)/close_route.sum
	$(CLOSE_STAGE) $(OPENROAD_ROUTE) flow/eco_route.tcl 2>&1 | tee $(LOGS)/11_close_route.log

close: $(FLOW)/11_close.odb

# flavour swaps on the closing ECO's routed database
$(FLOW)/eco_swap.sum: $(FLOW)/11_close.odb FORCE
	$(STAMP) flow/eco_swap.tcl flow/extract.tcl flow/common.tcl $(FLOW)/11_close.odb constraints/func.sdc section:$(CONFIG):repair section:$(CONFIG):flavour\ swap

$(FLOW)/11_eco_swap.odb: $(FLOW)/eco_swap.sum
	SWAP_INPUT=11_close $(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(LOGS)/11_eco_swap.log

eco-swap: $(FLOW)/11_eco_swap.odb

# final views and the merged GDS
$(FLOW)/final.sum: $(FLOW)/11_eco_swap.odb FORCE
	$(STAMP) flow/final.tcl flow/common.tcl $(FLOW)/11_eco_swap.odb section:$(CONFIG):detailed\ routing

$(FLOW)/final.odb: $(FLOW)/final.sum
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/12_final.log

$(FLOW)/final.gds: $(FLOW)/final.odb
	cd $(FLOW) && QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=final.def \
	  -rd in_files="$(abspath $(GDS_FILES))" -rd seal_file="" -rd out_file=final.gds \
	  -rd tech_file=$(abspath $(KLAYOUT_TECH)) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee logs/13_gds.log
	! grep -E "^\[ERROR" $(LOGS)/13_gds.log

final: $(FLOW)/final.gds

# hand-off views for the chip: GDS, netlist, abstract, parasitics, constraints by mode and
# timing models by corner, each model in a session of its own
HANDOFF := $(FLOW)/handoff
HANDOFF_WORK := $(FLOW)/reports/handoff
HANDOFF_MODELS := $(addprefix $(HANDOFF)/$(DESIGN_NAME),_slow.lib _fast.lib)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN_NAME),.gds .v .lef .spef _func.sdc _shift.sdc) $(HANDOFF_MODELS) \
	$(HANDOFF_MODELS:.lib=_early.lib)
KIT_LIB_slow := $(firstword $(SLOW_LIBS))
KIT_LIB_fast := $(firstword $(FAST_LIBS))

$(HANDOFF)/handoff.sum: $(FLOW)/final.gds FORCE
	mkdir -p $(HANDOFF)
	$(STAMP) flow/handoff.tcl flow/extract.tcl flow/common.tcl scripts/finish_views.py scripts/port_timing.tcl \
	  $(FLOW)/final.odb $(FLOW)/final.gds constraints/func.sdc constraints/shift.sdc

$(HANDOFF)/$(DESIGN_NAME).spef: $(HANDOFF)/handoff.sum
	cp $(FLOW)/final.gds $(HANDOFF)/$(DESIGN_NAME).gds
	cp $(FLOW)/final.v $(HANDOFF)/$(DESIGN_NAME).v
	HANDOFF_VIEW=layout $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(LOGS)/14_handoff_layout.log
	$(PYTHON) scripts/finish_views.py abstract $(HANDOFF_WORK)/$(DESIGN_NAME)_bloated.lef $(HANDOFF_WORK)/keepout.txt \
	  $(HANDOFF)/$(DESIGN_NAME).lef --layers $(KEEPOUT_LAYERS)
	test -s $@

$(HANDOFF)/$(DESIGN_NAME).gds $(HANDOFF)/$(DESIGN_NAME).v $(HANDOFF)/$(DESIGN_NAME).lef: $(HANDOFF)/$(DESIGN_NAME).spef

$(HANDOFF)/$(DESIGN_NAME)_%.sdc: $(HANDOFF)/$(DESIGN_NAME).spef
	HANDOFF_VIEW=$* $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(LOGS)/14_handoff_$*.log
	test -s $@

# each corner's derated model and its early twin, for read_liberty -max and -min in the chip
$(HANDOFF_MODELS): $(HANDOFF)/$(DESIGN_NAME)_%.lib: $(HANDOFF)/$(DESIGN_NAME).spef
	HANDOFF_VIEW=$* $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(LOGS)/14_handoff_$*.log
	$(PYTHON) scripts/finish_views.py models $(HANDOFF_WORK)/$(DESIGN_NAME)_$*_plain.lib $(HANDOFF_WORK)/timing_$*.txt \
	  constraints/func.sdc $(KIT_LIB_$*) $@ $(@:.lib=_early.lib)
	test -s $(@:.lib=_early.lib)

$(HANDOFF_MODELS:.lib=_early.lib): %_early.lib: %.lib

handoff: $(HANDOFF_VIEWS)

# read-back of the hand-off views against the final database: files, ports, abstract, models, and the
# models' arcs against STA on the database at each corner
check-views: $(HANDOFF_VIEWS) $(FLOW)/final.odb build/platform/manifest.txt
	$(PYTHON) scripts/check_views.py $(HANDOFF) $(FLOW)/final.odb --work $(FLOW)/reports/views

# a chip flop on one block output, timed with each corner's model for -max and its early twin for -min
check-views-chip: $(HANDOFF_VIEWS) build/platform/manifest.txt
	for corner in slow fast; do \
	  KIT_LIBS="$$( [ $$corner = slow ] && echo '$(SLOW_LIBS)' || echo '$(FAST_LIBS)')" \
	  MODEL=$(HANDOFF)/$(DESIGN_NAME)_$$corner.lib EARLY_MODEL=$(HANDOFF)/$(DESIGN_NAME)_$${corner}_early.lib \
	  sta -no_init -no_splash -exit tests/cases/views_chip/chip.tcl 2>&1 | tee $(FLOW)/reports/views_chip_$$corner.txt; \
	done

# the good case must pass and each bad case must fail with the line in its expect.txt. A bad case holds
# only the files that differ from the good one. The cases have no routed database, so the timing group
# reads the layout's arcs from each case's timing_CORNER.log
VIEWS_CASES := $(wildcard tests/cases/views_bad*)

check-views-cases: build/platform/manifest.txt
	test -n "$(VIEWS_CASES)"
	for case in tests/cases/views_good $(VIEWS_CASES); do \
	  work=build/views/cases/$$(basename $$case); \
	  rm -rf $$work; \
	  mkdir -p $$work; \
	  cp tests/cases/views_good/* $$work/; \
	  cp $$case/* $$work/; \
	  $(PYTHON) tests/cases/views_good/gds.py $$work/$(DESIGN_NAME).gds; \
	done
	$(PYTHON) scripts/check_views.py build/views/cases/views_good build/views/cases/views_good/layout.def \
	  --layout-timing build/views/cases/views_good --work build/views/cases/views_good/work
	for case in $(VIEWS_CASES); do \
	  work=build/views/cases/$$(basename $$case); \
	  if $(PYTHON) scripts/check_views.py $$work $$work/layout.def --layout-timing $$work --work $$work/work > $$work.log 2>&1; then \
	    echo "the views check passed the bad input $$case"; exit 1; \
	  fi; \
	  grep -F -x -f $$case/expect.txt $$work.log || { echo "$$case was not rejected for its fault"; exit 1; }; \
	done

# scan shift through every chain of the final netlist, in the order that the clock tree stage gave them
scan: $(FLOW)/final.odb
	bash tests/scan/run.sh $(FLOW)/final.v $(FLOW)/reports/scan_chains_cts.txt

# the good case must pass and each bad case must fail with the line in its expect.txt
SCAN_CASES := $(wildcard tests/cases/scan_bad*)

scan-cases:
	bash tests/scan/run.sh tests/cases/scan_good/netlist.v tests/cases/scan_good/chains.txt
	test -n "$(SCAN_CASES)"
	mkdir -p build/scan
	for case in $(SCAN_CASES); do \
	  if bash tests/scan/run.sh $$case/netlist.v $$case/chains.txt > build/scan/$$(basename $$case).log 2>&1; then \
	    echo "the scan check passed the bad input $$case"; exit 1; \
	  fi; \
	  grep -F -f $$case/expect.txt build/scan/$$(basename $$case).log || { echo "$$case was not rejected for its fault"; exit 1; }; \
	done

# own checks
# utilization is judged at the floorplan, everything else on the placed database
check-floorplan: $(FLOW)/6_place.odb
	$(OPENROAD) -python scripts/check_floorplan.py $(FLOW)/6_place.odb --floorplan $(FLOW)/3_macros.odb

# each bad case is named after the check that must reject it
check-floorplan-bad: platform $(FLOW)/6_place.odb
	mkdir -p $(LOGS)
	test -n "$(CHECK_CASES)"
	for case in $(CHECK_CASES); do \
	  name=$$(basename $$case .def); \
	  if $(OPENROAD) -python scripts/check_floorplan.py $$case > $(LOGS)/$$name.log 2>&1; then \
	    echo "the check passed the bad input $$case"; exit 1; \
	  fi; \
	  grep "^FAIL  $${name%%_*} " $(LOGS)/$$name.log || { echo "$$case was not rejected by its check"; exit 1; }; \
	done
	test -n "$(SOURCE_CASES)"
	for case in $(SOURCE_CASES); do \
	  name=sources_$$(basename $$case .toml); \
	  if $(OPENROAD) -python scripts/check_floorplan.py $(FLOW)/6_place.odb --sources $$case > $(LOGS)/$$name.log 2>&1; then \
	    echo "the check passed the bad input $$case"; exit 1; \
	  fi; \
	  grep "^FAIL  sources " $(LOGS)/$$name.log || { echo "$$case was not rejected by its check"; exit 1; }; \
	done
	if $(OPENROAD) -python scripts/check_floorplan.py $(FLOW)/6_place.odb --stitched > $(LOGS)/scan_not_stitched.log 2>&1; then \
	  echo "the check passed the unstitched placed database as a final one"; exit 1; \
	fi
	grep "^FAIL  scan " $(LOGS)/scan_not_stitched.log

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, for a run that moves them
SIGNOFF_FLAGS ?=

# full sign-off from a clean checkout: the layout to GDS, the project's own checks, then every check of signoff
# -k, so that a failing own check does not hold back the sign-off run
signoff: $(FLOW)/final.gds
	$(MAKE) -k -j 4 scan xprop check-floorplan-bad check-final signoff-full

check-final: $(FLOW)/final.odb
	$(OPENROAD) -python scripts/check_floorplan.py $(FLOW)/final.odb --floorplan $(FLOW)/3_macros.odb --stitched

signoff-full: $(FLOW)/final.gds
	signoff run signoff/blackbuck_cmd.toml -D flow=$(FLOW) -j $(SIGNOFF_JOBS) --out build/signoff/full $(SIGNOFF_FLAGS)

ir-estimate: $(FLOW)/2_floorplan.odb
	$(PYTHON) scripts/ir_estimate.py

# checks that fail today, each with the line that its failure must print and its reason
listed-misses: $(FLOW)/2_floorplan.odb
	$(PYTHON) scripts/listed_misses.py tests/listed_misses.tsv
	test -n "$(LISTED_CASES)"
	for case in $(LISTED_CASES); do \
	  if $(PYTHON) scripts/listed_misses.py $$case > $(LOGS)/listed_$$(basename $$case .tsv).log 2>&1; then \
	    echo "the list check passed the bad list $$case"; exit 1; \
	  fi; \
	  grep "^FAIL: " $(LOGS)/listed_$$(basename $$case .tsv).log | tail -n 1; \
	done

# sign-off
signoff-validate:
	signoff validate signoff/blackbuck_cmd.toml

signoff-bench:
	signoff run signoff/blackbuck_cmd.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/bench

model-check:
	$(PYTHON) -m pytest -q model/test_model.py
	$(PYTHON) model/gen_cases.py --check

# clock-pin slew at TT on a database before routing (a measure for tree-stage trials; sign-off
# judges the routed pins): make clock-pin-slew FLOW_DIR=... [CLOCK_SLEW_ODB=...] [CLOCK_SLEW_LIMIT_PS=...]
CLOCK_SLEW_ODB ?= $(FLOW)/8_cts_tree.odb
CLOCK_SLEW_LIMIT_PS ?= 60
clock-pin-slew:
	ODB=$(CLOCK_SLEW_ODB) OUT=$(FLOW)/reports/clock_pin_slew_$(CLOCK_SLEW_LIMIT_PS).txt LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	  $(OPENROAD) scripts/clock_pin_slew.tcl

xprop:
	bash tests/xprop/run.sh

# east buffer capacity with one stream held, against its table; a table with one wrong count must then
# fail on the same nine runs
capacity:
	bash tests/capacity/run.sh
	if $(PYTHON) tests/capacity/compare.py tests/cases/capacity_bad/expected.txt build/bench/capacity/measured.txt \
	    > build/bench/capacity/bad.log 2>&1; then \
	  echo "the capacity check passed the bad table tests/cases/capacity_bad/expected.txt"; exit 1; \
	fi
	grep -F -x -f tests/cases/capacity_bad/expect.txt build/bench/capacity/bad.log

signoff-early: $(FLOW)/6_place.odb
	signoff run signoff/blackbuck_cmd.toml --early $(FLOW)/6_place.odb --out build/signoff/early

ci:
	$(MAKE) signoff-validate
	$(MAKE) model-check xprop capacity scan-cases check-views-cases
	$(MAKE) -j2 signoff-bench place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) listed-misses
	$(MAKE) signoff-early

clean:
	rm -rf $(FLOW) build/platform
