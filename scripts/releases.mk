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
