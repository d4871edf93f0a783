# ============================================================================
# eco.mk -- post-route timing ECO stage
# ============================================================================

# Port register balance and register clock pin slew at the slow corner,
# then slew, capacitance and setup at the slow corner, functional hold at
# the fast corner, scan-shift hold at both corners, functional hold at the
# slow corner, and slew, capacitance and the weak drivers of setup paths
# again, each session on the database and parasitics of the one before
# (flow/eco.tcl); a session of its own
# extracts the flow's database first. The flow's routed database is kept
# as 5_route_flow.odb, and 5_route.odb becomes the ECO's, which the finish
# stage reads. The MBIST mode holds A_BIST_EN by case analysis and adds no
# path to the functional one, so it needs no step.

# Setup repair sees its own changes through placement estimates. On run
# F17's database it stopped at +0.10 ns in its own view, and read from
# extraction the result was at -0.03 ns. A margin of 0.25 ns ended at the
# same place (run E3), so the weak drivers that the repair leaves on a
# missing path are mended in a step of their own (ROC_ECO_DRIVER_SLEW).
ROC_ECO_SETUP_MARGIN ?= 0.05
ROC_ECO_DRIVER_SLEW  ?= 0.8

# Delay cells change the nets that they join, whose estimates then differ
# from extraction: on run F12's database, with a hold margin of 0.05 ns,
# an endpoint that the repair left at +0.05 ns read -0.05 ns once routed.
ROC_ECO_HOLD_MARGIN  ?= 0.1

# The last step mends the drivers of pins that miss their slew or
# capacitance limit on the extraction of the hold steps' result. On run
# F20 the setup step left a macro enable at 0.61 ns of slew (limit 0.60)
# and a buffer at 0.34 pF (limit 0.30), on nets that it had changed and
# judged by their placement estimate.

# The last step also mends the weak drivers of setup paths below zero. The
# fast-corner hold step sees no slow setup: on run F28 it put a delay cell
# on the launch net of packer.frame_toggle, which the collision path into
# read_row shares, and slow setup fell from +0.188 to -0.341 ns. With the
# slow corner loaded as well, the step read 1,464 hold misses from the
# mixed clock latencies and added 1,582 cells, and a setup step after the
# hold steps stopped in the global router (GRT-0703).

ROC_ECO_SETUP_PASSES ?= 5

# The clock step works to the rules of sign-off's clock check. A port
# register more than half its clock's limit (3% of the period, at least
# 0.5 ns) below the mean arrival of that clock's registers gets delay
# cells, counted at 0.64 ns each, the slow-corner delay of
# sg13g2_dlygate4sd3_1 on the extraction of run F28. Register clock pins
# over 0.15 ns of slew at the slow corner get a buffer. On F28 the typical
# corner read 0.81 times the slow one at the clock pins, so this leaves
# about 30 ps under sign-off's 150 ps. At 0.12 ns, the tree step's limit
# on estimates, 279 pins would take 51 buffers, most of them lane
# registers at 0.12 to 0.13 ns.
ROC_ECO_PORT_SHARE      ?= 0.5
ROC_ECO_DELAY_CELL_NS   ?= 0.64
ROC_ECO_CLOCK_PIN_SLEW  ?= 0.15

ECO_WORK := $(REPORTS)/eco
ECO_ENV  := ROC_HOME=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
            SRAM_LIB_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib NUM_CORES=$(NUM_CORES) \
            ECO_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
            ECO_SETUP_PASSES=$(ROC_ECO_SETUP_PASSES) ECO_DRIVER_SLEW=$(ROC_ECO_DRIVER_SLEW) \
            ECO_PORT_SHARE=$(ROC_ECO_PORT_SHARE) ECO_DELAY_CELL_NS=$(ROC_ECO_DELAY_CELL_NS) \
            ECO_CLOCK_PIN_SLEW=$(ROC_ECO_CLOCK_PIN_SLEW) ECO_WORK=$(ECO_WORK) \
            FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1"
ECO_STEPS := 5_4_eco_clock 5_5_eco_setup 5_6_eco_hold 5_7_eco_scan_hold 5_8_eco_slow_hold 5_9_eco_electrical

eco: route
	$(MAKE) --no-print-directory $(RESULTS)/5_route_eco.done

# The flow's database is saved only when 5_route.odb is the router's own,
# so that a second run starts again from it. The copy keeps the router's
# time stamp, so the steps below rerun only from the first that changed.
$(RESULTS)/5_route_eco.done: $(RESULTS)/5_route.odb flow/eco.tcl flow/eco.mk
	if [ ! -f $@ ] || [ $(RESULTS)/5_route.odb -nt $@ ]; then \
	  cp -p $(RESULTS)/5_route.odb $(RESULTS)/5_route_flow.odb; fi
	$(MAKE) --no-print-directory $(RESULTS)/5_9_eco_electrical.odb
	for step in $(ECO_STEPS); do \
	  grep -Eq '^(drc_violations +0|route_skipped +1)$$' $(REPORTS)/$$step.rpt && \
	  grep -Eq '^antenna_violations +0$$' $(REPORTS)/$$step.rpt || \
	  { echo "ECO step $$step: report missing, or routing or antenna violations left"; exit 1; }; \
	done
	grep -E '^(setup_wns|hold_wns|slew_pins|cap_pins|port_chains|clock_pin_buffers|cells_added|drc_violations|route_skipped|runtime_total)' \
	  $(foreach step,$(ECO_STEPS),$(REPORTS)/$(step).rpt)
	cp $(RESULTS)/5_9_eco_electrical.odb $(RESULTS)/5_route.odb
	touch $@

$(ECO_WORK)/5_route_flow_slow.spef: $(RESULTS)/5_route_flow.odb flow/eco.tcl
	mkdir -p $(ECO_WORK)
	env $(ECO_ENV) ECO_STEP=extract ECO_IN=$(RESULTS)/5_route_flow.odb \
	  openroad -no_init -exit flow/eco.tcl > $(LOGS)/5_4_eco_extract.log 2>&1 || \
	  { tail -5 $(LOGS)/5_4_eco_extract.log; exit 1; }

$(RESULTS)/5_4_eco_clock.odb: $(ECO_WORK)/5_route_flow_slow.spef
	env $(ECO_ENV) ECO_STEP=clock ECO_CORNERS=slow ECO_MARGIN=0 \
	  ECO_SDC=$(CURDIR)/constraints/roc_chip_func.sdc ECO_REPORT=$(REPORTS)/5_4_eco_clock.rpt \
	  ECO_IN=$(RESULTS)/5_route_flow.odb ECO_OUT=$@ \
	  openroad -no_init -exit flow/eco.tcl > $(LOGS)/5_4_eco_clock.log 2>&1 || \
	  { tail -5 $(LOGS)/5_4_eco_clock.log; exit 1; }

$(RESULTS)/5_5_eco_setup.odb: $(RESULTS)/5_4_eco_clock.odb
	env $(ECO_ENV) ECO_STEP=setup ECO_CORNERS=slow ECO_MARGIN=$(ROC_ECO_SETUP_MARGIN) \
	  ECO_SDC=$(CURDIR)/constraints/roc_chip_func.sdc ECO_REPORT=$(REPORTS)/5_5_eco_setup.rpt \
	  ECO_IN=$< ECO_OUT=$@ \
	  openroad -no_init -exit flow/eco.tcl > $(LOGS)/5_5_eco_setup.log 2>&1 || \
	  { tail -5 $(LOGS)/5_5_eco_setup.log; exit 1; }

$(RESULTS)/5_6_eco_hold.odb: $(RESULTS)/5_5_eco_setup.odb
	env $(ECO_ENV) ECO_STEP=hold ECO_CORNERS=fast ECO_MARGIN=$(ROC_ECO_HOLD_MARGIN) \
	  ECO_SDC=$(CURDIR)/constraints/roc_chip_func.sdc ECO_REPORT=$(REPORTS)/5_6_eco_hold.rpt \
	  ECO_IN=$< ECO_OUT=$@ \
	  openroad -no_init -exit flow/eco.tcl > $(LOGS)/5_6_eco_hold.log 2>&1 || \
	  { tail -5 $(LOGS)/5_6_eco_hold.log; exit 1; }

$(RESULTS)/5_7_eco_scan_hold.odb: $(RESULTS)/5_6_eco_hold.odb
	env $(ECO_ENV) ECO_STEP=hold ECO_CORNERS="slow fast" ECO_MARGIN=$(ROC_ECO_HOLD_MARGIN) \
	  ECO_SDC=$(CURDIR)/constraints/roc_chip_scan_shift.sdc ECO_REPORT=$(REPORTS)/5_7_eco_scan_hold.rpt \
	  ECO_IN=$< ECO_OUT=$@ \
	  openroad -no_init -exit flow/eco.tcl > $(LOGS)/5_7_eco_scan_hold.log 2>&1 || \
	  { tail -5 $(LOGS)/5_7_eco_scan_hold.log; exit 1; }

$(RESULTS)/5_8_eco_slow_hold.odb: $(RESULTS)/5_7_eco_scan_hold.odb
	env $(ECO_ENV) ECO_STEP=hold ECO_CORNERS=slow ECO_MARGIN=$(ROC_ECO_HOLD_MARGIN) \
	  ECO_SDC=$(CURDIR)/constraints/roc_chip_func.sdc ECO_REPORT=$(REPORTS)/5_8_eco_slow_hold.rpt \
	  ECO_IN=$< ECO_OUT=$@ \
	  openroad -no_init -exit flow/eco.tcl > $(LOGS)/5_8_eco_slow_hold.log 2>&1 || \
	  { tail -5 $(LOGS)/5_8_eco_slow_hold.log; exit 1; }

$(RESULTS)/5_9_eco_electrical.odb: $(RESULTS)/5_8_eco_slow_hold.odb
	env $(ECO_ENV) ECO_STEP=electrical ECO_CORNERS=slow ECO_MARGIN=0 \
	  ECO_SDC=$(CURDIR)/constraints/roc_chip_func.sdc ECO_REPORT=$(REPORTS)/5_9_eco_electrical.rpt \
	  ECO_IN=$< ECO_OUT=$@ \
	  openroad -no_init -exit flow/eco.tcl > $(LOGS)/5_9_eco_electrical.log 2>&1 || \
	  { tail -5 $(LOGS)/5_9_eco_electrical.log; exit 1; }
