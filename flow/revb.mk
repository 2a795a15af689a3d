# Revision B: the released RTL and benches with the ABORT patches applied

REVB_BUILD := build/revb
REVB_PATCHES := eco/revision_b/rtl.patch eco/revision_b/tb.patch
REVB_INPUTS := $(sort $(wildcard rtl/* tb/*)) $(REVB_PATCHES)

.PHONY: revb-sources revb-function
revb-sources: $(REVB_BUILD)/src/patched

# The stamp hashes the released sources and both patches, so that a copy is
# made again when their content changes and not when only their dates do.
$(REVB_BUILD)/stamps/sources.sha: FORCE
	@sh flow/common/stamp.sh $@ $(REVB_INPUTS)

# Patches
# A patch that needs fuzz to apply no longer matches the released RTL, so it
# stops the copy, and the half-patched folder is removed.
$(REVB_BUILD)/src/patched: $(REVB_BUILD)/stamps/sources.sha
	@echo "revb: patching a copy of rtl/ and tb/"
	@rm -rf $(REVB_BUILD)/src
	@mkdir -p $(REVB_BUILD)/src
	@cp -R rtl tb $(REVB_BUILD)/src/
	@for patch in $(REVB_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(REVB_BUILD)/src < $$patch || \
			{ echo "revb: $$patch does not apply"; rm -rf $(REVB_BUILD)/src; exit 1; }; \
	done
	@touch $@

revb-function: revb-sources
	signoff run signoff/bsc_top_revb.toml --only lock,design,bench,mutants,coverage \
		--out build/ci/bsc_top_revb -j 4

.PHONY: FORCE
FORCE:
