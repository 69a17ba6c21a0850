# ===========================================================================
# sources.mk : patched model and testbenches
# ===========================================================================

# The models and testbenches in model/ and tb/ are locked. The delivered
# layouts' models and benches are those files with the patches in patches/
# applied, in a copy under build/src that is rewritten only when its content
# changes. The copy holds the RTL too, so that every check reads one tree.
SRC        := $(BUILD)/src
SRC_STAMP  := $(SRC)/sources.sha256
SRC_PATCHES   := $(sort $(wildcard patches/*.patch))
SRC_ORIGINALS := $(wildcard rtl/*.sv model/*.sv tb/*.sv)

.PHONY: sources sources-check
sources: $(SRC_STAMP)

$(SRC_STAMP): sources-check
	@test -f $@ || { echo "sources: $@ was not made"; exit 1; }

sources-check: $(SRC_PATCHES) $(SRC_ORIGINALS)
	rm -rf $(BUILD)/src.new
	mkdir -p $(BUILD)/src.new
	cp -r rtl model tb $(BUILD)/src.new/
	for patch in $(SRC_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(BUILD)/src.new < $$patch || exit 1; \
	done
	cd $(BUILD)/src.new && sha256sum rtl/*.sv model/*.sv tb/*.sv > sources.sha256
	if cmp -s $(BUILD)/src.new/sources.sha256 $(SRC_STAMP); then \
	    rm -rf $(BUILD)/src.new; \
	else \
	    rm -rf $(SRC) && mv $(BUILD)/src.new $(SRC); \
	fi
