# ============================================================================
# eco_base.mk -- the release 1.2 database, rebuilt from its own commit
# ============================================================================

# Included by the repository Makefile. Release 1.3 is a metal-only ECO of
# release 1.2, so its base is release 1.2's final database. That database
# is built here from committed files alone: the release 1.2 commit is
# checked out as a detached git worktree under build/, and its own
# Makefile runs the flow to the final views and the chip GDS.
#
#   make eco-base [NUM_CORES=8]
#
# The worktree's make runs with a clean make environment, so that no
# variable given to this make reaches the base build. A worktree that is
# not at the commit, or that holds changes to tracked files, is refused.
# The base is built once: its files depend only on the commit.

ECO_BASE_COMMIT  := 778d6e884dfa0c99c48f6b452594dee234e5f843
ECO_BASE_SRC     := $(CURDIR)/build/release_1.2/src
ECO_BASE_RESULTS := $(ECO_BASE_SRC)/build/orfs/results/ihp-sg13g2/$(DESIGN)/base
ECO_BASE_LOG     := $(CURDIR)/build/release_1.2/build.log

.PHONY: eco-base

eco-base: $(ECO_BASE_RESULTS)/roc_chip_final.gds

$(ECO_BASE_RESULTS)/roc_chip_final.gds:
	@git cat-file -e $(ECO_BASE_COMMIT)^{commit} || \
	  { echo "this checkout holds no commit $(ECO_BASE_COMMIT) (a shallow clone?)"; exit 1; }
	mkdir -p $(dir $(ECO_BASE_SRC))
	test -d $(ECO_BASE_SRC) || git worktree add --detach $(ECO_BASE_SRC) $(ECO_BASE_COMMIT)
	@test "$$(git -C $(ECO_BASE_SRC) rev-parse HEAD)" = $(ECO_BASE_COMMIT) || \
	  { echo "$(ECO_BASE_SRC) is not at $(ECO_BASE_COMMIT)"; exit 1; }
	@test -z "$$(git -C $(ECO_BASE_SRC) status --porcelain --untracked-files=no)" || \
	  { echo "$(ECO_BASE_SRC) holds changes to tracked files"; exit 1; }
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES \
	  $(MAKE) -C $(ECO_BASE_SRC) final chip-gds NUM_CORES=$(NUM_CORES) > $(ECO_BASE_LOG) 2>&1 || \
	  { tail -20 $(ECO_BASE_LOG); exit 1; }
	@for file in 6_final.odb 6_final.sdc 6_final.v 6_final.spef 1_2_yosys.v roc_chip_final.gds; do \
	  test -f $(ECO_BASE_RESULTS)/$$file || { echo "the base build wrote no $$file"; exit 1; }; \
	done
