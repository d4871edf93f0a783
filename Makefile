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
ORFS      := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
             NUM_CORES=$(NUM_CORES)

.PHONY: all ci lock bench model-test synth floorplan place early \
        floorplan-check signoff clean

all: place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: lock model-test bench place early floorplan-check

lock:
	$(SIGNOFF) lock

model-test:
	$(PYTHON) -m pytest -q model

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

early: place
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early

floorplan-check: place
	openroad -no_init -exit scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff:
	$(SIGNOFF) run $(CONFIG)

clean:
	rm -rf build/orfs build/signoff
