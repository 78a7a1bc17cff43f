# Ebla-XMC build

# Design and build folder
LANES ?=
ifeq ($(strip $(LANES)),)
VARIANT ?= ebla_xmc
else
VARIANT ?= l$(LANES)
endif
NUM_THREADS ?= 8
BUILD ?= build
B := $(BUILD)/$(VARIANT)
VIEWS := $(BUILD)/views
STAMPS := $(B)/stamps
SDC := constraints/func.sdc
SIGNOFF_CONFIG := signoff/ebla_xmc.toml
CHAINS ?= 0

export LANES NUM_THREADS

STAGE := scripts/stage.sh
OPENROAD := openroad -no_init -exit
FLOW_ENV := BUILD_DIR=$(B) VIEWS_DIR=$(VIEWS) SDC_FILE=$(SDC)
PDK_VIEWS := $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*_32x*_8.lef) \
  $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_32x*_8_TT_1p8V_25C.lib)
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
SETTINGS := flow/settings.tcl flow/names.tcl
TIMING := flow/timing.tcl flow/rc.tcl flow/checks.tcl $(SDC)

.DEFAULT_GOAL := help
.PHONY: help test views synth floorplan pdn scan global_place place ci check-floorplan \
  check-floorplan-fault early clean FORCE

help:
	@echo "Ebla-XMC flow"
	@echo ""
	@echo "  make views            run-time copies of the SRAM LEF and Liberty in $(VIEWS)"
	@echo "  make synth            synthesis to $(B)/1_synth.v"
	@echo "  make floorplan        die, memories, pins and taps, $(B)/2_1_floorplan.odb"
	@echo "  make pdn              power grid, $(B)/2_2_pdn.odb"
	@echo "  make scan             scan flop replacement, $(B)/2_3_scan.odb"
	@echo "  make global_place     global placement and its checks, $(B)/3_1_global_place.odb"
	@echo "  make place            repair, detailed placement and timing repair, $(B)/3_place.odb"
	@echo "  make test             model tests, generated cases, sign-off of lock, design, bench,"
	@echo "                       coverage and mutants, then make ci"
	@echo "  make ci               flow through global placement, floorplan check, early sign-off"
	@echo "  make check-floorplan  floorplan and scan targets on DB (default: the global placement)"
	@echo "  make check-floorplan-fault"
	@echo "                        the floorplan check on a database with a moved memory and pin"
	@echo "  make early            signoff --early on the global placement"
	@echo "  make clean            remove $(B)"
	@echo ""
	@echo "Variables: LANES (3 to 5, default the RTL's; a value builds in build/l<LANES>),"
	@echo "VARIANT (build folder name, default ebla_xmc), NUM_THREADS (default 8),"
	@echo "CHAINS=1 (the floorplan check then requires stitched scan chains)."
	@echo "A stage runs again only when the content of its inputs changes."

# Stages
views: $(VIEWS)/stamp
synth: $(STAMPS)/synth
floorplan: $(STAMPS)/floorplan
pdn: $(STAMPS)/pdn
scan: $(STAMPS)/scan
global_place: $(STAMPS)/global_place
place: $(STAMPS)/place

$(VIEWS)/stamp: FORCE
	@$(STAGE) views $@ $(VIEWS)/views.log \
	  -i scripts/make_views.py $(foreach f,$(PDK_VIEWS),-i $(f)) \
	  -o $(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  -o $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  -- python3 scripts/make_views.py $(VIEWS)

$(STAMPS)/synth: FORCE
	@$(STAGE) synth $@ $(B)/logs/1_synth.log \
	  -i flow/synth.tcl -i design.json $(foreach f,$(RTL),-i $(f)) -e LANES \
	  -o $(B)/1_synth.v \
	  -- env OUT=$(B) yosys -c flow/synth.tcl

$(STAMPS)/floorplan: $(STAMPS)/synth $(VIEWS)/stamp FORCE
	@$(STAGE) floorplan $@ $(B)/logs/2_1_floorplan.log \
	  -i flow/floorplan.tcl $(foreach f,$(SETTINGS),-i $(f)) -i $(STAMPS)/synth -i $(VIEWS)/stamp \
	  -o $(B)/2_1_floorplan.odb \
	  -- env $(FLOW_ENV) NETLIST=$(B)/1_synth.v $(OPENROAD) flow/floorplan.tcl

$(STAMPS)/pdn: $(STAMPS)/floorplan FORCE
	@$(STAGE) pdn $@ $(B)/logs/2_2_pdn.log \
	  -i flow/pdn.tcl $(foreach f,$(SETTINGS),-i $(f)) -i $(STAMPS)/floorplan \
	  -o $(B)/2_2_pdn.odb \
	  -- env $(FLOW_ENV) $(OPENROAD) flow/pdn.tcl

$(STAMPS)/scan: $(STAMPS)/pdn FORCE
	@$(STAGE) scan $@ $(B)/logs/2_3_scan.log \
	  -i flow/scan.tcl $(foreach f,$(SETTINGS) $(TIMING),-i $(f)) -i $(STAMPS)/pdn \
	  -o $(B)/2_3_scan.odb \
	  -- env $(FLOW_ENV) $(OPENROAD) flow/scan.tcl

$(STAMPS)/global_place: $(STAMPS)/scan FORCE
	@$(STAGE) global_place $@ $(B)/logs/3_1_global_place.log \
	  -i flow/global_place.tcl $(foreach f,$(SETTINGS) $(TIMING),-i $(f)) -i $(STAMPS)/scan \
	  -o $(B)/3_1_global_place.odb \
	  -- env $(FLOW_ENV) $(OPENROAD) flow/global_place.tcl

$(STAMPS)/place: $(STAMPS)/global_place FORCE
	@$(STAGE) place $@ $(B)/logs/3_place.log \
	  -i flow/place.tcl $(foreach f,$(SETTINGS) $(TIMING),-i $(f)) -i $(STAMPS)/global_place \
	  -o $(B)/3_place.odb \
	  -- env $(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl

# Checks
DB ?= $(B)/3_1_global_place.odb

check-floorplan:
	env DB=$(DB) CHAINS=$(CHAINS) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-fault: $(STAMPS)/global_place
	env DB=$(B)/3_1_global_place.odb FAULT_DIR=$(B)/fault $(OPENROAD) tests/floorplan_fault.tcl

early: $(STAMPS)/global_place
	signoff run $(SIGNOFF_CONFIG) --early $(B)/3_1_global_place.odb

ci: $(STAMPS)/global_place
	$(MAKE) --no-print-directory check-floorplan DB=$(B)/3_1_global_place.odb
	$(MAKE) --no-print-directory check-floorplan-fault
	$(MAKE) --no-print-directory early

test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py
	python3 tests/gen_cases.py --check
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_THREADS)
	$(MAKE) --no-print-directory ci

clean:
	rm -rf $(B)

FORCE:
