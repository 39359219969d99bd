# SOURCES OF REVISION tenc_pr
# The drop is the base with both patches, the no-update bit's first.
PR_DIR       := build/tenc_pr
PR_SRC       := $(PR_DIR)/src
PR_RTL_FILES := $(addprefix $(PR_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
PR_TB_PATCH  := $(wildcard eco/tenc_pr/tb.patch)
PR_INPUTS     = design.json eco/tenc_pr/source.mk eco/tenc_pr/rtl.patch $(PR_TB_PATCH) eco/tenc_m1/rtl.patch $(M1_TB_PATCH) \
                $(sort $(shell find rtl tb -type f))
export PR_SRC PR_RTL_FILES

.PHONY: pr_source

pr_source: $(PR_DIR)/design.json

# The copy is redone when the checksums of its inputs change, as for the flow stages.
$(PR_DIR)/src.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(PR_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the tenc_pr sources changed"; fi

# Patches apply without fuzz, so a patch whose context has moved stops the build.
$(PR_DIR)/design.json: $(PR_DIR)/src.sum
	rm -rf $(PR_SRC) $@
	mkdir -p $(PR_SRC)
	cp -r rtl tb design.json $(PR_SRC)/
	patch -p1 -d $(PR_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < eco/tenc_m1/rtl.patch
	$(if $(M1_TB_PATCH),patch -p1 -d $(PR_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $(M1_TB_PATCH))
	patch -p1 -d $(PR_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < eco/tenc_pr/rtl.patch
	$(if $(PR_TB_PATCH),patch -p1 -d $(PR_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $(PR_TB_PATCH))
	sed -E 's#"(rtl|tb)/#"$(PR_SRC)/\1/#g' $(PR_SRC)/design.json > $@.new
	python3 -m json.tool $@.new > /dev/null
	! grep -nE '"(rtl|tb)/' $@.new
	mv $@.new $@

$(PR_RTL_FILES): $(PR_DIR)/design.json ;
