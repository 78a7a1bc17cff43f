# Ebla-XMC build

# Design and build folder
LANES ?=
ifeq ($(strip $(LANES)),)
VARIANT ?= ebla_xmc
else
VARIANT ?= l$(LANES)
endif
NUM_THREADS ?= 8
# Detailed routing and the ECO run at a thread count of their own, pinned,
# since the router's result depends on it
ROUTE_THREADS ?= 12
BUILD ?= build
B := $(BUILD)/$(VARIANT)
VIEWS := $(BUILD)/views
STAMPS := $(B)/stamps
SDC := constraints/func.sdc
SIGNOFF_CONFIG := signoff/ebla_xmc.toml
# --record writes the run's figures to runs/signoff.csv, the reference of the
# record check
SIGNOFF_FLAGS ?=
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
TREE := flow/settings_tree.tcl flow/clock.tcl flow/regions.tcl
ROUTE := flow/settings_route.tcl
ROUTE_CHECKS := flow/route_checks.tcl
# The final stage takes the ECO's database, or the routed one with FINAL_FROM=route
FINAL_FROM ?= eco
FINAL_INPUT := $(if $(filter eco,$(FINAL_FROM)),5_3_eco.odb,5_route.odb)
KLAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
STREAM_LEFS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef

.DEFAULT_GOAL := help
.PHONY: help test views synth floorplan pdn scan global_place place stitch cts_tree cts grt \
  route eco final gds handoff signoff signoff-a clock-report check-clock-fault scan-shift check-scan-shift-fault check-stitch-fault fourstate fourstate-fault idle-power idle-power-fault utilization check-utilization-fault pictures ci check-floorplan check-floorplan-fault early clean FORCE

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
	@echo "  make stitch           scan chains by location, $(B)/3_3_stitch.odb"
	@echo "  make cts_tree         clock trees and their balance, $(B)/4_1_cts.odb"
	@echo "  make cts              timing repair on the built trees, $(B)/4_cts.odb"
	@echo "  make grt              global routing, repair and antennas, $(B)/5_1_grt.odb"
	@echo "  make route            detailed routing for the ECO's extraction, $(B)/5_route.odb"
	@echo "  make eco              timing repair, nets of changed cells routed again, antennas and fill, $(B)/5_3_eco.odb"
	@echo "  make final            final database, netlist and SPEF per corner, $(B)/6_final.odb"
	@echo "  make gds              GDS from the final DEF, $(B)/6_final.gds"
	@echo "  make handoff          GDS, LEF, Liberty per corner, netlist, SPEF and SDC in $(B)/handoff"
	@echo "  make signoff          every stage, the sign-off command and the own checks, rev A and rev B"
	@echo "  make signoff-a        the same for rev A alone"
	@echo "  make test             model tests, generated cases, sign-off of lock, design, bench,"
	@echo "                       coverage and mutants, then make ci"
	@echo "  make ci               flow through global placement, floorplan check, early sign-off"
	@echo "  make check-floorplan  floorplan and scan targets on DB (default: the global placement)"
	@echo "  make check-floorplan-fault"
	@echo "                        the floorplan check on a database with a moved memory and pin"
	@echo "  make early            signoff --early on the global placement"
	@echo "  make pictures         layout pictures by unit and of the clock tree in doc/img"
	@echo "  make mutant-proofs    equivalence proofs of the surviving mutants, each with a"
	@echo "                        negative control that must fail"
	@echo "  make clean            remove $(B)"
	@echo ""
	@echo "Variables: LANES (3 to 5, default the RTL's; a value builds in build/l<LANES>),"
	@echo "VARIANT (build folder name, default ebla_xmc), NUM_THREADS (default 8),"
	@echo "CHAINS=1 (the floorplan check then requires stitched scan chains)."
	@echo "A stage runs again only when the content of its inputs changes."

include tests/mutants/mutants.mk

# Stages
views: $(VIEWS)/stamp
synth: $(STAMPS)/synth
floorplan: $(STAMPS)/floorplan
pdn: $(STAMPS)/pdn
scan: $(STAMPS)/scan
global_place: $(STAMPS)/global_place
place: $(STAMPS)/place
stitch: $(STAMPS)/stitch
cts_tree: $(STAMPS)/cts_tree
cts: $(STAMPS)/cts
grt: $(STAMPS)/grt
route: $(STAMPS)/route
eco: $(STAMPS)/eco
final: $(STAMPS)/final
gds: $(STAMPS)/gds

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
	  -i flow/global_place.tcl -i flow/regions.tcl $(foreach f,$(SETTINGS) $(TIMING),-i $(f)) -i $(STAMPS)/scan \
	  -o $(B)/3_1_global_place.odb \
	  -- env $(FLOW_ENV) $(OPENROAD) flow/global_place.tcl

$(STAMPS)/place: $(STAMPS)/global_place FORCE
	@$(STAGE) place $@ $(B)/logs/3_place.log \
	  -i flow/place.tcl $(foreach f,$(SETTINGS) $(TIMING),-i $(f)) -i $(STAMPS)/global_place \
	  -o $(B)/3_place.odb \
	  -- env $(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl

$(STAMPS)/stitch: $(STAMPS)/place FORCE
	@$(STAGE) stitch $@ $(B)/logs/3_3_stitch.log \
	  -i flow/stitch.tcl $(foreach f,$(SETTINGS) $(TIMING),-i $(f)) -i $(STAMPS)/place \
	  -o $(B)/3_3_stitch.odb -o $(B)/scan_chains.txt \
	  -- env $(FLOW_ENV) $(OPENROAD) flow/stitch.tcl

$(STAMPS)/cts_tree: $(STAMPS)/stitch FORCE
	@$(STAGE) cts_tree $@ $(B)/logs/4_1_cts.log \
	  -i flow/cts.tcl $(foreach f,$(SETTINGS) $(TREE) $(TIMING),-i $(f)) -i $(STAMPS)/stitch \
	  -o $(B)/4_1_cts.odb \
	  -- env $(FLOW_ENV) CTS_INPUT=3_3_stitch.odb $(OPENROAD) flow/cts.tcl

$(STAMPS)/cts: $(STAMPS)/cts_tree FORCE
	@$(STAGE) cts $@ $(B)/logs/4_2_cts_repair.log \
	  -i flow/cts_repair.tcl $(foreach f,$(SETTINGS) $(TREE) $(TIMING),-i $(f)) -i $(STAMPS)/cts_tree \
	  -o $(B)/4_cts.odb \
	  -- env $(FLOW_ENV) $(OPENROAD) flow/cts_repair.tcl

$(STAMPS)/grt: $(STAMPS)/cts FORCE
	@$(STAGE) grt $@ $(B)/logs/5_1_grt.log \
	  -i flow/global_route.tcl -i flow/settings_tree.tcl -i flow/clock.tcl $(foreach f,$(SETTINGS) $(ROUTE) $(TIMING),-i $(f)) -i $(STAMPS)/cts \
	  -o $(B)/5_1_grt.odb \
	  -- env $(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/global_route.tcl

$(STAMPS)/route: $(STAMPS)/grt FORCE
	@$(STAGE) route $@ $(B)/logs/5_2_route.log \
	  -i flow/detail_route.tcl -i $(ROUTE_CHECKS) $(foreach f,$(SETTINGS) $(ROUTE) $(TIMING),-i $(f)) -i $(STAMPS)/grt \
	  -o $(B)/5_route.odb \
	  -- env $(FLOW_ENV) NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/detail_route.tcl

$(STAMPS)/eco: $(STAMPS)/route FORCE
	@$(STAGE) eco $@ $(B)/logs/5_3_eco.log \
	  -i flow/eco.tcl -i flow/eco_extract.tcl -i $(ROUTE_CHECKS) $(foreach f,$(SETTINGS) $(ROUTE) $(TIMING),-i $(f)) -i $(STAMPS)/route \
	  -o $(B)/5_3_eco.odb \
	  -- sh -c '$(FLOW_ENV) NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco_extract.tcl && \
	  $(FLOW_ENV) NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco.tcl'

$(STAMPS)/final: $(STAMPS)/$(FINAL_FROM) FORCE
	@$(STAGE) final $@ $(B)/logs/6_final.log \
	  -i flow/final.tcl $(foreach f,$(SETTINGS) $(ROUTE) $(TIMING),-i $(f)) -i $(STAMPS)/$(FINAL_FROM) \
	  -o $(B)/6_final.odb -o $(B)/6_final.def -o $(B)/6_final.v \
	  -o $(B)/6_final_slow.spef -o $(B)/6_final_fast.spef -o $(B)/6_final_typ.spef \
	  -- env $(FLOW_ENV) FINAL_INPUT=$(FINAL_INPUT) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final.tcl

$(STAMPS)/gds: $(STAMPS)/final FORCE
	@$(STAGE) gds $@ $(B)/logs/6_gds.log \
	  -i scripts/stream_gds.py -i $(STAMPS)/final \
	  -o $(B)/6_final.gds \
	  -- klayout -b -zz -r scripts/stream_gds.py -rd tech=$(KLAYOUT_TECH) -rd def=$(B)/6_final.def \
	  -rd lefs="$(STREAM_LEFS)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd top=ebla_xmc -rd out=$(B)/6_final.gds

# Hand-off views, one session for each corner
handoff: $(STAMPS)/gds
	env $(FLOW_ENV) CORNER=slow $(OPENROAD) flow/handoff.tcl
	env $(FLOW_ENV) CORNER=typ $(OPENROAD) flow/handoff.tcl
	env $(FLOW_ENV) CORNER=fast $(OPENROAD) flow/handoff.tcl

# Full sign-off of both revisions: every stage to GDS, the sign-off command and
# the own checks for rev A, then rev B's ECO and the same for rev B. Rev B runs
# even where rev A fails, so that both verdicts are seen.
signoff: $(STAMPS)/gds handoff
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	  scripts/own_checks.sh || status=1; \
	  $(MAKE) --no-print-directory revb-signoff || status=1; \
	  exit $$status

# Sign-off of rev A alone
signoff-a: $(STAMPS)/gds handoff
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	  scripts/own_checks.sh || status=1; \
	  exit $$status

# Checks
DB ?= $(B)/3_1_global_place.odb
CLOCK_DB ?= $(B)/6_final.odb
CLOCK_FLAGS ?=
ESTIMATE ?= 0

clock-report:
	python3 scripts/clock_report.py --db $(CLOCK_DB) --views $(VIEWS) --reports $(B)/reports --jobs 2 $(CLOCK_FLAGS)

check-clock-fault: $(STAMPS)/final
	env DB=$(CLOCK_DB) FAULT_DIR=$(B)/fault/clock ESTIMATE=$(ESTIMATE) $(OPENROAD) tests/clock/fault.tcl

scan-shift: $(STAMPS)/final
	python3 tests/scan/scan_shift.py --netlist $(B)/6_final.v --chains $(B)/scan_chains.txt --work $(B)/scan_shift

check-scan-shift-fault: $(STAMPS)/final
	python3 tests/scan/fault.py --netlist $(B)/6_final.v --chains $(B)/scan_chains.txt --work $(B)/fault/scan_shift --jobs 4

check-stitch-fault: $(STAMPS)/place
	env DB=$(B)/3_place.odb FAULT_DIR=$(B)/fault/stitch NUM_THREADS=4 $(OPENROAD) tests/scan/stitch_fault.tcl

fourstate: $(STAMPS)/final
	tests/fourstate/run.sh $(B)/6_final.v $(B)/fourstate

fourstate-fault: $(STAMPS)/final
	tests/fourstate/fault.sh $(B)/6_final.v $(B)/fourstate_fault

idle-power: $(STAMPS)/final
	env NUM_THREADS=$(NUM_THREADS) VIEWS_DIR=$(VIEWS) scripts/idle_power.sh \
	  --netlist $(B)/6_final.v --spef $(B)/6_final_typ.spef --out $(B)/idle_power

# Run after idle-power, which leaves both dumps behind even when the ratio fails
idle-power-fault:
	env NUM_THREADS=$(NUM_THREADS) VIEWS_DIR=$(VIEWS) tests/power/fault.sh $(B)/idle_power \
	  --netlist $(B)/6_final.v --spef $(B)/6_final_typ.spef

utilization:
	env DB=$(DB) $(OPENROAD) scripts/utilization.tcl

# Committed pictures of the final layout: cells by unit, the clock tree by level
PICTURE_DB ?= $(B)/6_final.odb
PICTURE_DIR ?= doc/img
pictures:
	env DB=$(PICTURE_DB) DUMP=$(B)/pictures.txt $(OPENROAD) scripts/layout_pictures.tcl
	python3 scripts/layout_pictures.py $(B)/pictures.txt --units $(PICTURE_DIR)/ebla_xmc_units.png \
	  --clock $(PICTURE_DIR)/ebla_xmc_clock_tree.png

check-utilization-fault: $(STAMPS)/global_place
	env DB=$(B)/3_1_global_place.odb FAULT_DIR=$(B)/fault/utilization $(OPENROAD) tests/utilization/fault.tcl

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

# Rev B I/O ECO on the routed database
include eco/revb.mk
