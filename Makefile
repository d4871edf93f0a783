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

include flow/image.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff:
	$(SIGNOFF) run $(CONFIG)

clean:
	rm -rf build/orfs build/signoff
