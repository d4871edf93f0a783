# ============================================================================
# gds.mk -- seal ring, fill and density run of the chip GDS
# ============================================================================

# Included by the repository Makefile, which sets RESULTS. The seal ring and
# the fill are added to the top cell of the GDS that the flow streams from
# its final DEF.

GDS_IN      ?= $(RESULTS)/6_final.gds
GDS_DEF     ?= $(RESULTS)/6_final.def
GDS_WORK    ?= build/gds_work
GDS_OUT     ?= $(GDS_WORK)/roc_chip.gds
GDS_THREADS ?= 2

SEAL_RING_GDS := $(GDS_WORK)/sealring.gds
KIT_KLAYOUT   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DENSITY_DECK  := $(KIT_KLAYOUT)/tech/drc/rule_decks/density.drc

.PHONY: chip-gds gds-density gds-density-check

chip-gds: $(GDS_OUT)

# ----------------------------------------------------------------------------
# Seal ring and fill
# ----------------------------------------------------------------------------

$(SEAL_RING_GDS): $(GDS_DEF) flow/seal_ring.sh
	mkdir -p $(GDS_WORK)
	flow/seal_ring.sh $(GDS_DEF) $@ > $(GDS_WORK)/sealring.log 2>&1 || \
	  { tail -5 $(GDS_WORK)/sealring.log; exit 1; }
	head -1 $(GDS_WORK)/sealring.log

$(GDS_OUT): $(GDS_IN) $(GDS_DEF) $(SEAL_RING_GDS) flow/gds_fill.py
	klayout -zz -r flow/gds_fill.py -rd gds_in=$(GDS_IN) -rd def_in=$(GDS_DEF) \
	  -rd seal_gds=$(SEAL_RING_GDS) -rd gds_out=$@.part > $(GDS_WORK)/fill.log 2>&1 || \
	  { tail -5 $(GDS_WORK)/fill.log; exit 1; }
	grep '^gds fill' $(GDS_WORK)/fill.log
	mv $@.part $@

# ----------------------------------------------------------------------------
# Density
# ----------------------------------------------------------------------------

# The kit's density deck as sign-off runs it. Every marker in its report
# fails the run; the log gives each layer's density against its limits.
# Arguments: GDS, top cell, report path without its ending.
define density_run
rm -f $(3).lyrdb; \
klayout -b -r $(DENSITY_DECK) -rd input=$(1) -rd topcell=$(2) \
  -rd report=$(3).lyrdb -rd log=/dev/null -rd run_mode=deep -rd threads=$(GDS_THREADS) \
  -rd drc_json=$(KIT_KLAYOUT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json \
  -rd drc_json_default=$(KIT_KLAYOUT)/tech/drc/rule_decks/sg13g2_tech_default.json \
  > $(3).log 2>&1; \
grep -q 'density table completed' $(3).log && test -s $(3).lyrdb || \
  { echo "DENSITY FAIL  the deck stopped early, see $(3).log"; exit 1; }; \
grep 'Density %' $(3).log | sed 's/.*: //'; \
if grep -q '<item>' $(3).lyrdb; then \
  grep -A2 '<item>' $(3).lyrdb | sed -n "s/.*<category>'*\([^<']*\).*/\1/p" | sort | uniq -c; \
  echo "DENSITY FAIL  $(1)"; exit 1; fi; \
echo "DENSITY PASS  $(1)"
endef

gds-density: $(GDS_OUT)
	$(call density_run,$(GDS_OUT),roc_chip,$(GDS_WORK)/density)

# The same run must fail on the seal ring alone, whose layers are empty.
gds-density-check: gds-density
	if ( $(call density_run,$(SEAL_RING_GDS),sealring_top,$(GDS_WORK)/density_bad) ); then \
	  echo "density run passed the seal ring alone"; exit 1; fi
	@echo "density run fails on the seal ring alone, as it must"
