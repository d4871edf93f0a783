# ============================================================================
# image.mk -- pictures of the placed and routed layout
# ============================================================================

# Included by the repository Makefile, which sets FLOW_HOME, ORFS, WORK and
# RESULTS. The DEF is written beside the databases because the LEF paths
# in the flow's klayout.lyt count from there.

PLACE_IMAGE  ?= runs/roc_chip_place.png
IMAGE_LAYERS := Metal1 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2

.PHONY: place-image

place-image: $(RESULTS)/3_place.odb
	$(ORFS) $(WORK)/objects/ihp-sg13g2/roc_chip/base/klayout.lyt
	ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$(RESULTS)/3_place.def \
	  openroad -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl
	klayout -zz -r flow/layout_image.py \
	  -rd def_file=$(RESULTS)/3_place.def -rd png=$(PLACE_IMAGE) \
	  -rd lyt=$(WORK)/objects/ihp-sg13g2/roc_chip/base/klayout.lyt \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd hide="$(IMAGE_LAYERS)" -rd width=800

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

ROUTE_IMAGE ?= runs/roc_chip_route.png

.PHONY: route-image

route-image: $(RESULTS)/6_final.def
	klayout -zz -r flow/layout_image.py \
	  -rd def_file=$(RESULTS)/6_final.def -rd png=$(ROUTE_IMAGE) \
	  -rd lyt=$(WORK)/objects/ihp-sg13g2/roc_chip/base/klayout.lyt \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd hide="$(IMAGE_LAYERS)" -rd width=800
