# ============================================================================
# power.mk -- static IR drop map of the final layout
# ============================================================================

# Included by the repository Makefile, which sets FLOW_HOME and FINAL_ODB.
# The map takes the instance power of the power check's full-load run at
# one corner, so make power-check runs first. The drop is judged by signoff
# (check ir) at the typical corner; this target reports it per rail and
# draws it.

POWER_DIR  ?= build/power_check
IR_CORNER  ?= typ
IR_RUN     ?= local build
IR_THREADS ?= 3

# The requirement's power factor
IR_SCALE := 1.25

# Corner of the instance power, its supply and the picture. The solver turns
# each instance's power into current at IR_VOLTS, and the report gives the
# drop as a share of IR_VOLTS.
ifeq ($(IR_CORNER),typ)
IR_LIBRARY_CORNER := typ_1p20V_25C
IR_VOLTS          := 1.20
IR_CORNER_TEXT    := typical corner (1.20 V, 25 C)
IR_IMAGE          ?= runs/roc_chip_ir_drop.png
else ifeq ($(IR_CORNER),slow)
IR_LIBRARY_CORNER := slow_1p08V_125C
IR_VOLTS          := 1.08
IR_CORNER_TEXT    := slow corner (1.08 V, 125 C)
IR_IMAGE          ?= runs/roc_chip_ir_drop_slow.png
endif

IR_DIR   ?= build/ir_map/$(IR_CORNER)
IR_POWER := $(POWER_DIR)/workload/$(IR_LIBRARY_CORNER)/instances.tsv

.PHONY: ir-map

ir-map:
	test -n "$(IR_LIBRARY_CORNER)" || { echo "IR_CORNER must be typ or slow, not '$(IR_CORNER)'"; exit 1; }
	test -r $(IR_POWER) || \
	  { echo "no full-load power at $(IR_LIBRARY_CORNER) in $(POWER_DIR): run make power-check"; exit 1; }
	mkdir -p $(IR_DIR)
	IR_ODB=$(FINAL_ODB) IR_POWER=$(IR_POWER) \
	  IR_SCALE=$(IR_SCALE) IR_VOLTS=$(IR_VOLTS) IR_OUT=$(IR_DIR) IR_THREADS=$(IR_THREADS) \
	  IR_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  openroad -no_init -exit scripts/roc_ir_map.tcl > $(IR_DIR)/ir_map.log 2>&1 || \
	  { grep '^IR-MAP FAIL' $(IR_DIR)/ir_map.log; tail -5 $(IR_DIR)/ir_map.log; exit 1; }
	cat $(IR_DIR)/report.txt
	klayout -zz -r scripts/roc_ir_map.py -rd folder=$(IR_DIR) -rd png=$(IR_IMAGE) -rd volts=$(IR_VOLTS) \
	  -rd title="Static IR drop at $(IR_SCALE) x full-load power, $(IR_CORNER_TEXT), $(IR_RUN)"
