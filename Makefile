# ============================================================================
# Makefile -- build, test and sign-off targets of roc_chip
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON    ?= python3
SIGNOFF   ?= signoff

DESIGN    := roc_chip
CONFIG    := signoff/$(DESIGN).toml
WORK      := $(CURDIR)/build/orfs
RESULTS   := $(WORK)/results/ihp-sg13g2/$(DESIGN)/base
REPORTS   := $(WORK)/reports/ihp-sg13g2/$(DESIGN)/base
LOGS      := $(WORK)/logs/ihp-sg13g2/$(DESIGN)/base
ORFS      := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
             NUM_CORES=$(NUM_CORES)

.PHONY: all ci lock bench model-test synth floorplan place early cts route eco final scan-order-test \
        floorplan-check clock-gating-check four-state-check tm2-spacing-check \
        scan-flush-check four-state-netlist-check power-check sram-clock-check signal-layers-check spare-check \
        handoff ir-map signoff clean

all: place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: lock model-test bench four-state-check place early floorplan-check clock-gating-check

lock:
	$(SIGNOFF) lock

model-test:
	$(PYTHON) -m pytest -q model

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts: place
	$(ORFS) cts
	$(MAKE) --no-print-directory $(RESULTS)/4_cts_hold.done

# Hold repair on the tree's database, in sessions of its own (flow/hold.tcl):
# functional hold with the fast corner alone, then shift-mode hold at both
# corners. The database is rewritten in place; the flow's own copy is kept
# beside it.
# The margin covers what routing takes back from most endpoints near the
# limit (95th percentile 0.07 to 0.09 ns on F19's registers); the tail,
# up to 0.3 ns, is left to the post-route ECO, which sees it extracted.
# At 0.25 ns the repair also filled about 6,000 scan hops that hold by
# 0.15 to 0.25 ns (runs/recovery.rst).
ROC_HOLD_MARGIN ?= 0.10
HOLD_ENV := ROC_HOME=$(CURDIR) ROC_FUNC_SDC=$(CURDIR)/constraints/roc_chip_func.sdc \
            PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
            SRAM_LIB_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib NUM_CORES=$(NUM_CORES) \
            HOLD_SLACK_MARGIN=$(ROC_HOLD_MARGIN) \
            DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2"

$(RESULTS)/4_cts_hold.done: $(RESULTS)/4_cts.odb flow/hold.tcl
	cp $(RESULTS)/4_cts.odb $(RESULTS)/4_cts_flow.odb
	env $(HOLD_ENV) HOLD_CORNERS=fast HOLD_SDC=$(CURDIR)/constraints/roc_chip_flow.sdc \
	  HOLD_IN=$(RESULTS)/4_cts_flow.odb HOLD_OUT=$(RESULTS)/4_cts_func_hold.odb \
	  openroad -no_init -exit flow/hold.tcl > $(LOGS)/4_2_func_hold.log 2>&1 || \
	  { tail -5 $(LOGS)/4_2_func_hold.log; exit 1; }
	env $(HOLD_ENV) HOLD_CORNERS="slow fast" HOLD_SDC=$(CURDIR)/constraints/roc_chip_scan_shift.sdc \
	  HOLD_IN=$(RESULTS)/4_cts_func_hold.odb HOLD_OUT=$(RESULTS)/4_cts.odb \
	  openroad -no_init -exit flow/hold.tcl > $(LOGS)/4_3_scan_hold.log 2>&1 || \
	  { cp $(RESULTS)/4_cts_flow.odb $(RESULTS)/4_cts.odb; tail -5 $(LOGS)/4_3_scan_hold.log; exit 1; }
	grep -E '^worst slack' $(LOGS)/4_2_func_hold.log $(LOGS)/4_3_scan_hold.log
	touch $@

route: cts
	$(ORFS) route

include flow/eco.mk

# Final database, extraction, netlist and the streamed GDS
final: eco
	$(ORFS) finish

$(RESULTS)/6_final.gds $(RESULTS)/6_final.def: $(RESULTS)/5_route_eco.done
	$(ORFS) finish

include flow/handoff.mk
include flow/integration.mk

# The chip GDS with seal ring and fill, from the streamed one
GDS_WORK := $(WORK)/gds
GDS_OUT  := $(RESULTS)/roc_chip_final.gds
include flow/gds.mk
include flow/eco_metal.mk
include flow/eco_base.mk
include flow/antenna.mk

early: place
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early

# The check must pass on the placed design and fail on a copy with
# planted faults.
floorplan-check: place
	mkdir -p build/floorplan_check
	FLOORPLAN_ODB=$(RESULTS)/3_place.odb openroad -no_init -exit \
	  scripts/check_floorplan.tcl > build/floorplan_check/good.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|FLOORPLAN)' build/floorplan_check/good.log; \
	  test $$status -eq 0
	FLOORPLAN_ODB=$(RESULTS)/3_place.odb BAD_ODB=build/floorplan_check/bad.odb \
	  openroad -no_init -exit tests/cases/floorplan_bad.tcl > build/floorplan_check/plant.log 2>&1
	if FLOORPLAN_ODB=build/floorplan_check/bad.odb openroad -no_init -exit \
	  scripts/check_floorplan.tcl > build/floorplan_check/bad.log 2>&1; then \
	  echo "floorplan check passed a database with planted faults"; exit 1; fi
	grep -E '^FAIL|^FLOORPLAN' build/floorplan_check/bad.log
	grep -E '^FAIL  8 chains' build/floorplan_check/bad.log

# Both checks must pass on the design and fail on their bad inputs from
# tests/cases.
clock-gating-check: place
	mkdir -p build/clock_gating
	CLOCK_GATING_ODB=$(RESULTS)/3_place.odb openroad -no_init -exit \
	  scripts/check_clock_gating.tcl > build/clock_gating/good.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|note|CLOCK)' build/clock_gating/good.log; \
	  test $$status -eq 0
	CLOCK_GATING_ODB=$(RESULTS)/3_place.odb BAD_ODB=build/clock_gating/bad.odb \
	  openroad -no_init -exit tests/cases/clock_gating_bad.tcl > build/clock_gating/plant.log 2>&1
	if CLOCK_GATING_ODB=build/clock_gating/bad.odb openroad -no_init -exit \
	  scripts/check_clock_gating.tcl > build/clock_gating/bad.log 2>&1; then \
	  echo "clock-gating check passed a database with flops moved to core_clk"; exit 1; fi
	grep -E '^FAIL  flip-flops behind a clock gate' build/clock_gating/bad.log
	grep -E '^FAIL  level-1 gates' build/clock_gating/bad.log
	grep -E '^CLOCK' build/clock_gating/bad.log

# The scan reorder of the tree step must stop on a chain through an
# inverter and on a forked chain.
scan-order-test: cts
	mkdir -p build/scan_order
	for fault in inverter fork; do \
	  SCAN_ODB=$(RESULTS)/4_cts.odb BAD_FAULT=$$fault REPORTS_DIR=$(CURDIR)/build/scan_order \
	    openroad -no_init -exit tests/cases/scan_order_bad.tcl > build/scan_order/$$fault.log 2>&1; \
	  status=$$?; test $$status -eq 1 || { echo "scan order: $$fault case gave $$status, not 1"; exit 1; }; \
	  grep -E 'FLW-095[57]' build/scan_order/$$fault.log; \
	done

four-state-check:
	mkdir -p build/four_state
	scripts/check_four_state.sh
	if tests/cases/four_state_bad.sh > build/four_state/bad.log 2>&1; then \
	  echo "four-state check passed RTL with a register reset removed"; exit 1; fi
	grep -m1 -E '^unknown at' build/four_state/bad.log
	grep -E '^samples|^FOUR-STATE' build/four_state/bad.log

include flow/image.mk

# ----------------------------------------------------------------------------
# Checks of the final layout
# ----------------------------------------------------------------------------

CHIP_GDS      ?= $(RESULTS)/roc_chip_final.gds
FINAL_NETLIST ?= $(RESULTS)/6_final.v
FINAL_DEF     ?= $(RESULTS)/6_final.def

# Every chain of the final netlist must deliver its pattern, and a netlist
# with a broken chain must fail.
scan-flush-check:
	mkdir -p build/scan_check
	scripts/check_scan_flush.sh $(FINAL_NETLIST)
	if tests/cases/scan_flush_bad.sh $(FINAL_NETLIST) > build/scan_check/bad.log 2>&1; then \
	  echo "scan flush check passed a netlist with a broken chain"; exit 1; fi
	grep -E '^FAIL  chain [0-7]: ' build/scan_check/bad.log
	grep -E '^SCAN-FLUSH FAIL' build/scan_check/bad.log

# Spare groups on the final database: reach from every row site, contents,
# ties and open outputs, and a copy with planted faults, which must fail.
# After a metal-only ECO, SPARES_USED names the spares in use; the copy's
# list then also names a spare that is still held.
SPARES_USED ?=

spare-check:
	mkdir -p build/spare_check
	SPARES_USED=$(SPARES_USED) openroad -python -exit scripts/check_spares.py $(FINAL_ODB) \
	  build/spare_check/report.txt > build/spare_check/good.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|groups|row sites|free groups|spares in use|tie nets|SPARE)' build/spare_check/good.log; \
	  test $$status -eq 0
	openroad -python -exit tests/cases/spare_check_bad.py $(FINAL_ODB) build/spare_check/bad.odb \
	  > build/spare_check/plant.log 2>&1
	{ test -z "$(SPARES_USED)" || cat $(SPARES_USED); echo "spare_g040_nand2 sg13g2_nand2_1"; } \
	  > build/spare_check/bad_used.txt
	if SPARES_USED=build/spare_check/bad_used.txt openroad -python -exit scripts/check_spares.py \
	  build/spare_check/bad.odb > build/spare_check/bad.log 2>&1; then \
	  echo "spare check passed a database with planted faults"; exit 1; fi
	grep -F 'FAIL  spare_g010 is missing' build/spare_check/bad.log
	grep -F 'FAIL  spare_g020_nand2/B floats' build/spare_check/bad.log
	grep -F 'FAIL  spare_g030_flop_0/CLK is on' build/spare_check/bad.log
	grep -F 'FAIL  spare_g040_nand2 is listed as used but drives no load' build/spare_check/bad.log
	grep -F 'SPARE-CHECK FAIL' build/spare_check/bad.log

# Power of the three workloads from the final netlist and its SPEF, and a
# copy with a macro selected in idle, which must fail
FINAL_ODB  ?= $(RESULTS)/6_final.odb
FINAL_SPEF ?= $(RESULTS)/6_final.spef

POWER_DIR ?= build/power_check

power-check:
	mkdir -p $(POWER_DIR)
	OUT_DIR=$(POWER_DIR) scripts/check_power.sh $(FINAL_ODB) $(FINAL_SPEF)
	if BAD_DIR=$(POWER_DIR)/bad tests/cases/power_bad.sh $(FINAL_ODB) $(FINAL_SPEF) > $(POWER_DIR)/bad.log 2>&1; then \
	  echo "power check passed a database with planted faults"; exit 1; fi
	grep -E '^FAIL  idle: [0-9]+ macro clock edges select a macro, on [1-9]' $(POWER_DIR)/bad.log
	grep -E '^FAIL  workload: [1-9][0-9]* parasitics that do not fit the netlist' $(POWER_DIR)/bad.log
	grep -E '^FAIL  workload: [1-9][0-9]* of [0-9]+ routed nets carry no parasitics' $(POWER_DIR)/bad.log

include flow/power.mk
include flow/report.mk

# Signal routing on Metal1 to Metal5 in the final DEF, which stands in for
# sign-off's top_layer item (see signoff/pending), and a planted TopMetal2
# segment, which must fail
signal-layers-check:
	mkdir -p build/signal_layers
	scripts/check_signal_layers.sh $(FINAL_DEF)
	tests/cases/signal_layers_bad.sh $(FINAL_DEF) build/signal_layers/bad.def
	if scripts/check_signal_layers.sh build/signal_layers/bad.def > build/signal_layers/bad.log 2>&1; then \
	  echo "signal layer check passed a DEF with a TopMetal2 segment"; exit 1; fi
	grep -E '^SIGNAL-LAYERS FAIL' build/signal_layers/bad.log

# SRAM clock lead over the registers around each macro (0.9 ns at the slow
# corner) and hold on every macro input, and a copy with planted faults
sram-clock-check:
	mkdir -p build/sram_check
	scripts/check_sram_clock.sh $(FINAL_ODB) $(FINAL_SPEF)
	if tests/cases/sram_clock_bad.sh $(FINAL_ODB) $(FINAL_SPEF) > build/sram_check/bad.log 2>&1; then \
	  echo "SRAM clock check passed a database with planted faults"; exit 1; fi
	grep -F 'FAIL  u_frame_buf/g_macro[2] leads' build/sram_check/bad/slow.log
	grep -F 'FAIL  u_dt_table A_CLK passes' build/sram_check/bad/slow.log

# The four-state reset run on the final netlist, and on one with a reset cut
four-state-netlist-check:
	mkdir -p build/scan_check
	scripts/check_four_state.sh $(FINAL_NETLIST)
	if tests/cases/four_state_netlist_bad.sh $(FINAL_NETLIST) > build/scan_check/four_state_bad.log 2>&1; then \
	  echo "four-state check passed a netlist with a reset cut"; exit 1; fi
	grep -m1 -E '^unknown at' build/scan_check/four_state_bad.log
	grep -E '^FOUR-STATE FAIL' build/scan_check/four_state_bad.log

# TopMetal2 spacing of wide lines, on the chip and on planted cases
tm2-spacing-check:
	mkdir -p build/tm2_check
	$(PYTHON) scripts/check_tm2_spacing.py $(CHIP_GDS) --report build/tm2_check/pairs.rpt \
	  > build/tm2_check/good.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|TM2-SPACING)' build/tm2_check/good.log; test $$status -eq 0
	$(PYTHON) tests/cases/tm2_bad.py build/tm2_check > build/tm2_check/plant.log
	$(PYTHON) scripts/check_tm2_spacing.py build/tm2_check/tm2_near.gds > build/tm2_check/near.log 2>&1
	$(PYTHON) scripts/check_tm2_spacing.py build/tm2_check/tm2_bad.gds > build/tm2_check/bad.log 2>&1; \
	  test $$? -eq 1 && test $$(grep -c '^FAIL' build/tm2_check/bad.log) -eq 6
	grep -E '^TM2-SPACING' build/tm2_check/bad.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# A full implementation of the checkout's RTL: the flow to the final
# database and the chip GDS, the own checks, each miss standing in
# signoff/pending, and every check of signoff, which records the run's main
# figures in runs/signoff.csv.
OWN_CHECKS := four_state=four-state-netlist-check scan_flush=scan-flush-check power=power-check \
              tm2_spacing=tm2-spacing-check sram_clock=sram-clock-check signal_layers=signal-layers-check \
              spares=spare-check

signoff: final chip-gds
	scripts/own_checks.sh $(OWN_CHECKS); own=$$?; \
	  $(SIGNOFF) run $(CONFIG) --record; status=$$?; \
	  test $$own -eq 0 && test $$status -eq 0

clean:
	rm -rf build/orfs build/signoff
