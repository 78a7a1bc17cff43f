# Rev B I/O ECO on rev A's routed database

REVB := $(BUILD)/ebla_xmc_revb
REVB_STAMPS := $(REVB)/stamps
REVB_SDC := $(REVB)/func.sdc
REVB_CONFIG := signoff/ebla_xmc_revb.toml
REVB_ENV := BUILD_DIR=$(REVB) START_DIR=$(B) VIEWS_DIR=$(VIEWS) SDC_FILE=$(REVB_SDC)
# Rev B's routing threads, its own variable, since rev A's stage records hold
# ROUTE_THREADS and a change of it would route rev A again; the router's
# result depends on the count, so it is fixed here
REVB_THREADS ?= 4

.PHONY: revb revb-sdc revb-handoff revb-signoff

# Database, netlist, SPEF per corner and GDS in $(REVB)
revb: $(REVB_STAMPS)/gds

revb-sdc: $(REVB_SDC)

# Functional constraints, patched from rev A's
# patch refuses to write into a build folder that is a link, so its output
# goes through stdout.
$(REVB_SDC): constraints/func.sdc eco/func_sdc.patch
	@mkdir -p $(REVB)
	patch -s -r - -o - constraints/func.sdc eco/func_sdc.patch > $@.new
	mv $@.new $@

$(REVB_STAMPS)/eco: $(STAMPS)/final $(REVB_SDC) FORCE
	@$(STAGE) revb_eco $@ $(REVB)/logs/6_1_revb_eco.log \
	  -i eco/revb.tcl -i eco/changes.tcl -i eco/revb_wires.tcl -i $(ROUTE_CHECKS) $(foreach f,$(SETTINGS) $(ROUTE) $(TIMING),-i $(f)) \
	  -i $(REVB_SDC) -i $(STAMPS)/final \
	  -o $(REVB)/5_revb.odb -o $(REVB)/5_revb_changes.rpt \
	  -- env $(REVB_ENV) NUM_THREADS=$(REVB_THREADS) $(OPENROAD) eco/revb.tcl
	@grep -h '^revb\(_placed\)\?: .*\(added\|limit\)' $(REVB)/logs/6_1_revb_eco.log

# Timing repair on the routed wires, extracted in a session of their own
$(REVB_STAMPS)/repair: $(REVB_STAMPS)/eco FORCE
	@$(STAGE) revb_repair $@ $(REVB)/logs/6_2_revb_repair.log \
	  -i eco/revb_extract.tcl -i eco/revb_repair.tcl -i eco/changes.tcl -i eco/revb_wires.tcl -i $(ROUTE_CHECKS) \
	  $(foreach f,$(SETTINGS) $(ROUTE) $(TIMING),-i $(f)) -i $(REVB_SDC) -i $(STAMPS)/final -i $(REVB_STAMPS)/eco \
	  -o $(REVB)/5_revb_repaired.odb -o $(REVB)/5_revb_repair_changes.rpt \
	  -- sh -c '$(REVB_ENV) NUM_THREADS=$(REVB_THREADS) $(OPENROAD) eco/revb_extract.tcl && \
	  $(REVB_ENV) NUM_THREADS=$(REVB_THREADS) $(OPENROAD) eco/revb_repair.tcl'
	@grep -h '^revb_repair\(_before\|_timed\)\?: .*\(WNS\|added\|limit\|cells\)' $(REVB)/logs/6_2_revb_repair.log

$(REVB_STAMPS)/final: $(REVB_STAMPS)/repair FORCE
	@$(STAGE) revb_final $@ $(REVB)/logs/6_3_revb_final.log \
	  -i flow/final.tcl -i eco/revb_report.tcl -i eco/changes.tcl \
	  $(foreach f,$(SETTINGS) $(ROUTE) $(TIMING),-i $(f)) -i $(REVB_SDC) -i $(REVB_STAMPS)/repair \
	  -o $(REVB)/6_final.odb -o $(REVB)/6_final.def -o $(REVB)/6_final.v \
	  -o $(REVB)/6_final_slow.spef -o $(REVB)/6_final_fast.spef -o $(REVB)/6_final_typ.spef \
	  -o $(REVB)/6_revb.rpt -o $(REVB)/6_revb_changes.rpt \
	  -- sh -c '$(REVB_ENV) FINAL_INPUT=5_revb_repaired.odb QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final.tcl && \
	  $(REVB_ENV) $(OPENROAD) eco/revb_report.tcl'
	@grep -h '^revb_\(ports\|changes\|antennas\|timing\):' $(REVB)/logs/6_3_revb_final.log

$(REVB_STAMPS)/gds: $(REVB_STAMPS)/final FORCE
	@$(STAGE) revb_gds $@ $(REVB)/logs/6_4_revb_gds.log \
	  -i scripts/stream_gds.py -i $(REVB_STAMPS)/final \
	  -o $(REVB)/6_final.gds \
	  -- klayout -b -zz -r scripts/stream_gds.py -rd tech=$(KLAYOUT_TECH) -rd def=$(REVB)/6_final.def \
	  -rd lefs="$(STREAM_LEFS)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd top=ebla_xmc -rd out=$(REVB)/6_final.gds

# Hand-off views, one session for each corner
# flow/handoff.tcl copies rev A's functional SDC, so rev B's replaces it.
revb-handoff: $(REVB_STAMPS)/gds
	env $(REVB_ENV) CORNER=slow $(OPENROAD) flow/handoff.tcl
	env $(REVB_ENV) CORNER=typ $(OPENROAD) flow/handoff.tcl
	env $(REVB_ENV) CORNER=fast $(OPENROAD) flow/handoff.tcl
	cp $(REVB_SDC) $(REVB)/handoff/ebla_xmc_func.sdc

# Sign-off of rev B: the sign-off command, then the change count and the own
# checks on rev B's layout
revb-signoff: $(REVB_STAMPS)/gds revb-handoff
	signoff run $(REVB_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	  env $(REVB_ENV) NUM_THREADS=$(NUM_THREADS) eco/revb_checks.sh || status=1; \
	  exit $$status
