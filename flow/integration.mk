# ============================================================================
# integration.mk -- pad list of the integration notes
# ============================================================================

# Included by the repository Makefile, which sets RESULTS. The list is read
# from the final database and committed as doc/pad_list.rst; name the run
# that built the database, for example make pad-list PAD_LIST_RUN=F10.

PAD_LIST_ODB ?= $(RESULTS)/6_final.odb
PAD_LIST_RUN ?=
PAD_LIST_LOG ?= build/pad_list/pad_list.log

.PHONY: pad-list

pad-list:
	mkdir -p $(dir $(PAD_LIST_LOG))
	PAD_LIST_ODB=$(PAD_LIST_ODB) PAD_LIST_OUT=doc/pad_list.rst PAD_LIST_RUN=$(PAD_LIST_RUN) \
	  openroad -no_init -exit scripts/pad_list.tcl > $(PAD_LIST_LOG) 2>&1 || \
	  { tail -5 $(PAD_LIST_LOG); exit 1; }
	grep -F 'FLW-0976' $(PAD_LIST_LOG)

# Spare group table of the integration notes, from a final database
SPARE_LIST_ODB ?= $(RESULTS)/6_final.odb
SPARE_LIST_RUN ?=

.PHONY: spare-list

spare-list:
	test -n "$(SPARE_LIST_RUN)" || { echo "name the run: make spare-list SPARE_LIST_RUN=F23"; exit 1; }
	SPARES_USED=$(SPARES_USED) openroad -python -exit scripts/spare_list.py $(SPARE_LIST_ODB) \
	  doc/spare_groups.rst $(SPARE_LIST_RUN) \
	  2>&1 | grep -E '^spare_list'
