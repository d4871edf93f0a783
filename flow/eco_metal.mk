# ============================================================================
# eco_metal.mk -- metal-only ECO stage on a release's final database
# ============================================================================

# Included by the repository Makefile, which sets WORK, DESIGN, RESULTS,
# ORFS, PYTHON and SIGNOFF, and includes flow/gds.mk for chip-gds.
#
#   make eco-metal ECO_BASE=FOLDER ECO_EDITS=eco/LIST.tcl [ECO_VARIANT=eco]
#                  [ECO_SYNTH=NETLIST]
#
# ECO_BASE holds the release's 6_final.odb, 6_final.sdc, 1_2_yosys.v and
# roc_chip_final.gds. The edit list is applied to that database and only
# the changed nets are routed again (flow/eco_metal.tcl). Its result is
# 6_1_fill.odb of the ORFS variant ECO_VARIANT, from which the flow's own
# steps write 6_final.* and the streamed GDS, and chip-gds adds the seal
# ring and fill. ECO_SYNTH, the netlist synthesised from the changed RTL,
# takes the place of the release's 1_2_yosys.v after a functional change.
# The chain list of the release's reports gets the spare flops that the
# list joins to a chain, and spares_used.txt names every spare in use.

ECO_BASE    ?= $(RESULTS)
ECO_EDITS   ?= eco/empty.tcl
ECO_VARIANT ?= eco
ECO_SYNTH   ?=
ECO_TOP_LAYER ?= Metal5
ECO_PYTHON  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))

ECO_RESULTS  := $(WORK)/results/ihp-sg13g2/$(DESIGN)/$(ECO_VARIANT)
ECO_REPORTS  := $(WORK)/reports/ihp-sg13g2/$(DESIGN)/$(ECO_VARIANT)
ECO_LOGS     := $(WORK)/logs/ihp-sg13g2/$(DESIGN)/$(ECO_VARIANT)
ECO_GDS_WORK := $(WORK)/gds_$(ECO_VARIANT)
ECO_CHIP_GDS := $(ECO_RESULTS)/roc_chip_final.gds

.PHONY: eco-metal eco-layers-check eco-signoff eco-masks eco-wire eco-paths

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# The variant's outputs are removed first, since the flow's do- steps
# rebuild without looking at dates. The base variant, and a start inside
# the variant, are refused.
eco-metal:
	@test "$(ECO_VARIANT)" != base || { echo "ECO_VARIANT must not be base"; exit 1; }
	@test "$(abspath $(ECO_BASE))" != "$(abspath $(ECO_RESULTS))" || \
	  { echo "ECO_BASE must not be the results of ECO_VARIANT"; exit 1; }
	@for file in 6_final.odb 6_final.sdc roc_chip_final.gds; do \
	  test -f $(ECO_BASE)/$$file || { echo "ECO_BASE=$(ECO_BASE) holds no $$file"; exit 1; }; \
	done
	@test -f $(ECO_EDITS) || { echo "no edit list $(ECO_EDITS)"; exit 1; }
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -rf $(ECO_RESULTS)/6_* $(ECO_CHIP_GDS) $(ECO_GDS_WORK)
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	if [ -n "$(ECO_SYNTH)" ]; then cp $(ECO_SYNTH) $(ECO_RESULTS)/1_2_yosys.v; \
	elif [ -f $(ECO_BASE)/1_2_yosys.v ]; then cp $(ECO_BASE)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v; fi
	env ROC_HOME=$(CURDIR) NUM_CORES=$(NUM_CORES) ECO_METAL_TOP_LAYER=$(ECO_TOP_LAYER) \
	  ECO_METAL_IN=$(abspath $(ECO_BASE))/6_final.odb ECO_METAL_EDITS=$(abspath $(ECO_EDITS)) \
	  ECO_METAL_OUT=$(ECO_RESULTS)/6_1_fill.odb ECO_METAL_REPORTS=$(ECO_REPORTS) \
	  openroad -no_init -exit flow/eco_metal.tcl > $(ECO_LOGS)/6_0_eco_metal.log 2>&1 || \
	  { grep '^ECO-METAL' $(ECO_LOGS)/6_0_eco_metal.log; tail -3 $(ECO_LOGS)/6_0_eco_metal.log; exit 1; }
	grep -E '^ECO-METAL (nets_rerouted|route_skipped|spares_used|drc_violations|antenna_violations|runtime)' \
	  $(ECO_LOGS)/6_0_eco_metal.log
	$(ECO_PYTHON) scripts/eco_scan_chains.py $(subst /results/,/reports/,$(abspath $(ECO_BASE)))/scan_chains.txt \
	  $(ECO_REPORTS)/scan_joins.txt > $(ECO_REPORTS)/scan_chains.txt
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	$(MAKE) --no-print-directory chip-gds GDS_IN=$(ECO_RESULTS)/6_final.gds \
	  GDS_DEF=$(ECO_RESULTS)/6_final.def GDS_WORK=$(ECO_GDS_WORK) GDS_OUT=$(ECO_CHIP_GDS)

# ----------------------------------------------------------------------------
# Base layers of the chip GDS
# ----------------------------------------------------------------------------

# Every layer but Metal1 to Metal5 and their vias, Activ and GatPoly fill
# included, must equal the start's. Copies of the start with planted
# changes must fail on the base layers and pass on the routing layers.
ECO_LAYERS_DIR := $(ECO_REPORTS)/layers

eco-layers-check:
	mkdir -p $(ECO_LAYERS_DIR)
	$(ECO_PYTHON) scripts/check_eco_layers.py $(ECO_BASE)/roc_chip_final.gds $(ECO_CHIP_GDS) \
	  > $(ECO_LAYERS_DIR)/eco.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|ECO-LAYERS)' $(ECO_LAYERS_DIR)/eco.log; test $$status -eq 0
	$(ECO_PYTHON) tests/cases/eco_layers_bad.py $(ECO_BASE)/roc_chip_final.gds $(ECO_LAYERS_DIR) \
	  > $(ECO_LAYERS_DIR)/plant.log 2>&1 || { cat $(ECO_LAYERS_DIR)/plant.log; exit 1; }
	$(ECO_PYTHON) scripts/check_eco_layers.py $(ECO_BASE)/roc_chip_final.gds \
	  $(ECO_LAYERS_DIR)/eco_layers_metal.gds > $(ECO_LAYERS_DIR)/metal.log 2>&1 || \
	  { grep -E '^(FAIL|ECO-LAYERS)' $(ECO_LAYERS_DIR)/metal.log; \
	    echo "layer check failed a copy changed on routing layers only"; exit 1; }
	$(ECO_PYTHON) scripts/check_eco_layers.py $(ECO_BASE)/roc_chip_final.gds \
	  $(ECO_LAYERS_DIR)/eco_layers_bad.gds > $(ECO_LAYERS_DIR)/bad.log 2>&1; \
	  test $$? -eq 1 && test $$(grep -c '^FAIL' $(ECO_LAYERS_DIR)/bad.log) -eq 2 || \
	  { cat $(ECO_LAYERS_DIR)/bad.log; echo "layer check passed a copy with planted base-layer changes"; exit 1; }
	grep -E '^(FAIL|ECO-LAYERS)' $(ECO_LAYERS_DIR)/bad.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

eco-signoff:
	$(SIGNOFF) run signoff/roc_chip_eco.toml -D results=$(ECO_RESULTS) \
	  -D base=$(ECO_BASE) --out build/signoff/$(DESIGN)_$(ECO_VARIANT)

# ----------------------------------------------------------------------------
# Masks that differ
# ----------------------------------------------------------------------------

# Every GDS layer of the chip is compared by XOR with the start's, routing
# layers and fill included, for the hand-off notes
eco-masks:
	$(ECO_PYTHON) scripts/eco_mask_diff.py $(ECO_BASE)/roc_chip_final.gds $(ECO_CHIP_GDS) \
	  --threads $(NUM_CORES) > $(ECO_REPORTS)/masks.txt 2>&1; status=$$?; \
	  cat $(ECO_REPORTS)/masks.txt; test $$status -eq 0 && grep -q '^ECO-MASKS [0-9]' $(ECO_REPORTS)/masks.txt

# Wire of the rerouted nets by layer, before and after
eco-wire:
	openroad -python -exit scripts/eco_wire_report.py $(ECO_BASE)/6_final.odb $(ECO_RESULTS)/6_final.odb \
	  $(ECO_LOGS)/6_0_eco_metal.log > $(ECO_REPORTS)/wire.txt 2>&1; status=$$?; \
	  grep -v -E '^(OpenROAD|Features|This program|Components|\[WARNING ORD-0039)' $(ECO_REPORTS)/wire.txt; \
	  test $$status -eq 0 && grep -q '^ECO-WIRE DONE' $(ECO_REPORTS)/wire.txt

# Slack through every spare in use, and clock slew and arrival on the leaf
# nets that gained a spare flop, at the slow and fast corners. The start and
# the ECO are both read with the flow's own SPEF, so that the leaves compare
# like for like.
ECO_LEAVES ?= clknet_5_28__leaf_u_core/regs_clk clknet_5_31__leaf_u_core/regs_clk

eco-paths:
	for corner in slow fast; do \
	  for side in base eco; do \
	    if [ $$side = base ]; then folder=$(abspath $(ECO_BASE)); spares=""; \
	    else folder=$(ECO_RESULTS); spares=$(ECO_REPORTS)/spares_used.txt; fi; \
	    ECO_CORNER=$$corner ECO_ODB=$$folder/6_final.odb ECO_SPEF=$$folder/6_final.spef \
	      ECO_SDC=constraints/roc_chip_func.sdc ECO_SPARES=$$spares ECO_LEAVES="$(ECO_LEAVES)" \
	      openroad -no_init -exit scripts/report_eco_paths.tcl > $(ECO_REPORTS)/paths_$${side}_$$corner.txt 2>&1; \
	    grep -q "^ECO-PATHS DONE $$corner" $(ECO_REPORTS)/paths_$${side}_$$corner.txt || \
	      { tail -3 $(ECO_REPORTS)/paths_$${side}_$$corner.txt; exit 1; }; \
	  done; \
	done
	grep -h -v -E '^(\[|OpenROAD|Features|This program|Components)' $(ECO_REPORTS)/paths_eco_slow.txt
