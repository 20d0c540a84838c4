# Source trees of the releases
#
# Every release's sources are a copy of an earlier tree with patches applied in name order. The base trees are the
# releases as they were first signed off: rtl/, tb/ and model/ for release 1.0, then the patches of eco/ (1.1),
# eco/1.2 and eco/1.3 in turn. Releases 1.0 to 1.3 are built from their base with the mends in eco/mend/RELEASE on
# top, and release 1.4 from the base of release 1.3 with its own patches (mk/r14.mk), which carry the same mends.
#
# $(call source_tree,TREE,PARENT,PATCHES,PARENT_INPUTS) copies PARENT's rtl/, tb/ and model/ into TREE and applies
# PATCHES. The marker TREE/applied holds the digest of every file, so that a change in an earlier tree's patches
# reaches the trees built on it.
define source_tree
$(1)/sources.digest: $(3) $(4)

$(1)/applied: $(1)/sources.digest
	rm -rf $(1)/rtl $(1)/tb $(1)/model
	cp -r $(2)/rtl $(2)/tb $(2)/model $(1)/
	for patch in $(3); do \
	    patch -d $(1) -p1 -s --no-backup-if-mismatch < $$$$patch || { echo "$(1): $$$$patch does not apply"; exit 1; }; \
	done
	cd $(1) && find rtl tb model -type f | LC_ALL=C sort | xargs sha256sum > applied.new && mv applied.new applied
endef

ROOT_SOURCE_FILES := $(sort $(wildcard rtl/*.sv rtl/models/*.v tb/* model/*.sv))
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO2_PATCHES := $(sort $(wildcard eco/1.2/*.patch))
R13_PATCHES := $(sort $(wildcard eco/1.3/*.patch))
mend_patches = $(sort $(wildcard eco/mend/$(1)/*.patch))

# Bases
ECO_BASE := build/eco/base
ECO2_BASE := build/eco2/base
R13_BASE := build/r13/base
$(eval $(call source_tree,$(ECO_BASE),.,$(ECO_PATCHES),$(ROOT_SOURCE_FILES)))
$(eval $(call source_tree,$(ECO2_BASE),$(ECO_BASE),$(ECO2_PATCHES),$(ECO_BASE)/applied))
$(eval $(call source_tree,$(R13_BASE),$(ECO2_BASE),$(R13_PATCHES),$(ECO2_BASE)/applied))

# Mended releases; R10_SRC is SOURCE_ROOT of release 1.0 in tools/tools.mk
ECO_SRC := build/eco/src
ECO2_SRC := build/eco2/src
R13_SRC := build/r13/src
$(eval $(call source_tree,$(R10_SRC),.,$(call mend_patches,1.0),$(ROOT_SOURCE_FILES)))
$(eval $(call source_tree,$(ECO_SRC),$(ECO_BASE),$(call mend_patches,1.1),$(ECO_BASE)/applied))
$(eval $(call source_tree,$(ECO2_SRC),$(ECO2_BASE),$(call mend_patches,1.2),$(ECO2_BASE)/applied))
$(eval $(call source_tree,$(R13_SRC),$(R13_BASE),$(call mend_patches,1.3),$(R13_BASE)/applied))

# Release 1.0's files, as synthesis and the benches name them
$(R10_SRC)/rtl/% $(R10_SRC)/tb/% $(R10_SRC)/model/%: $(R10_SRC)/applied
	@test -f $@

r10-src: $(R10_SRC)/applied
eco-src: $(ECO_SRC)/applied
eco2-src: $(ECO2_SRC)/applied
r13-src: $(R13_SRC)/applied
base-src: $(ECO_BASE)/applied $(ECO2_BASE)/applied $(R13_BASE)/applied

.PHONY: r10-src eco-src eco2-src r13-src base-src
