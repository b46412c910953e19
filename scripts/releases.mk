# Releases 1.0 and 1.1 are rebuilt and signed from commit 5851abb, whose
# make signoff builds release 1.0 and then the ECO of release 1.1 on its
# routed database (147 minutes in run f8). They run in a detached work tree
# of that commit, with a build folder of its own, and leave their logs there.
RELEASE_COMMIT := 5851abb
RELEASE_TREE := build/releases/$(RELEASE_COMMIT)
RELEASE_LOG := $(RELEASE_TREE)/build/release.log

.PHONY: release-1.1 release-tree

# a stale tree goes first, registered or not
release-tree:
	git worktree remove --force $(RELEASE_TREE) 2>/dev/null || rm -rf $(RELEASE_TREE)
	git worktree prune
	mkdir -p $(dir $(RELEASE_TREE))
	git worktree add --detach $(RELEASE_TREE) $(RELEASE_COMMIT)

release-1.1: release-tree
	mkdir -p $(dir $(RELEASE_LOG))
	$(MAKE) --no-print-directory -C $(RELEASE_TREE) signoff THREADS=$(THREADS) 2>&1 | tee $(RELEASE_LOG)

# Release 2.0 is commit c6f7e23, the head at its landing: its rtl/, flow/,
# constraints/ and signoff/ are those of commit 90a1873, which run f10 built
# and signed, and the commits between them change records and docs only.
# It is the base of release 2.1, rebuilt in a detached work tree of that
# commit with the synthesis and router versions, kit and thread count of
# run f10; the build stops if any of them, or the final DEF, differs from
# the record.
BASE_COMMIT := c6f7e23
BASE_TREE := build/releases/$(BASE_COMMIT)
BASE_BUILD := $(BASE_TREE)/build/bmr
BASE_RESULTS := $(BASE_BUILD)/layout/results/ihp-sg13g2/bmr/base
BASE_THREADS := 4
BASE_DEF_SHA256 := a002025a3854ba33d883e134355db8b9d3dce6f532389d806bae77930a522c6f
BASE_CHECKS := build/base

.PHONY: base base-tree base-record release-2.0

# the tree is kept while it stands at the commit, so that its build folder
# serves again; anything else there goes first
base-tree:
	@if [ "$$(git -C $(BASE_TREE) rev-parse --short=7 HEAD 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
		git worktree remove --force $(BASE_TREE) 2>/dev/null || rm -rf $(BASE_TREE); \
		git worktree prune; mkdir -p $(dir $(BASE_TREE)); \
		git worktree add --detach $(BASE_TREE) $(BASE_COMMIT); \
	fi
	@test -z "$$(git -C $(BASE_TREE) status --porcelain --untracked-files=no)" || \
		{ echo "BASE FAIL: the work tree $(BASE_TREE) has changes"; exit 1; }

# tools, kit and thread count first, then the build, then its checksum
base-record:
	mkdir -p $(BASE_CHECKS)
	@$(call tool_versions_check,$(BASE_CHECKS)/versions.txt) || \
		{ echo "BASE FAIL: the tool versions differ from tools/base_versions.txt"; exit 1; }
	@scripts/kit_digest.sh > $(BASE_CHECKS)/kit.sha256 && diff base/kit.sha256 $(BASE_CHECKS)/kit.sha256 || \
		{ echo "BASE FAIL: the kit differs from base/kit.sha256"; exit 1; }
	@test "$(THREADS)" = "$(BASE_THREADS)" || \
		{ echo "BASE FAIL: THREADS is $(THREADS), and the base is built with $(BASE_THREADS)"; exit 1; }
	@echo "BASE RECORD PASS: tools, kit and THREADS $(BASE_THREADS) as in run f10"

base: base-tree base-record
	$(MAKE) --no-print-directory -C $(BASE_TREE) final THREADS=$(BASE_THREADS)
	@echo "$(BASE_DEF_SHA256)  $(BASE_BUILD)/final.def" | sha256sum -c --quiet - || \
		{ echo "BASE FAIL: the final DEF of the rebuilt release 2.0 differs from run f10's"; exit 1; }
	@echo "BASE PASS: final DEF $(BASE_DEF_SHA256) as in run f10"

# release 2.0 in full (layout, own checks, hand-off and sign-off), in the
# same tree, with its log there
release-2.0: base-tree base-record
	$(MAKE) --no-print-directory -C $(BASE_TREE) signoff THREADS=$(BASE_THREADS) 2>&1 | tee $(BASE_TREE)/build/release.log

# Release 2.1 is commit 40311ef: release 2.0 rebuilt by make base and changed
# on its spares in metal and via layers alone, with the scripts of
# scripts/eco.mk, which that commit's Makefile includes. Its make signoff
# runs in a detached work tree of that commit, with THREADS 4 as make base
# requires, and leaves its log there.
RELEASE_2_1_COMMIT := 40311ef
RELEASE_2_1_TREE := build/releases/$(RELEASE_2_1_COMMIT)

.PHONY: release-2.1
release-2.1:
	@if [ "$$(git -C $(RELEASE_2_1_TREE) rev-parse --short=7 HEAD 2>/dev/null)" != "$(RELEASE_2_1_COMMIT)" ]; then \
		git worktree remove --force $(RELEASE_2_1_TREE) 2>/dev/null || rm -rf $(RELEASE_2_1_TREE); \
		git worktree prune; mkdir -p $(dir $(RELEASE_2_1_TREE)); \
		git worktree add --detach $(RELEASE_2_1_TREE) $(RELEASE_2_1_COMMIT); \
	fi
	mkdir -p $(RELEASE_2_1_TREE)/build
	$(MAKE) --no-print-directory -C $(RELEASE_2_1_TREE) signoff THREADS=$(BASE_THREADS) 2>&1 | tee $(RELEASE_2_1_TREE)/build/release.log
