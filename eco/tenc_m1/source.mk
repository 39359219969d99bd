# SOURCES OF LEVEL tenc_m1
M1_DIR       := build/tenc_m1
M1_SRC       := $(M1_DIR)/src
M1_RTL_FILES := $(addprefix $(M1_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
M1_TB_PATCH  := $(wildcard eco/tenc_m1/tb.patch)
M1_INPUTS     = design.json eco/tenc_m1/source.mk eco/tenc_m1/rtl.patch $(M1_TB_PATCH) $(sort $(shell find rtl tb -type f))
export M1_SRC M1_RTL_FILES

.PHONY: m1_source

m1_source: $(M1_DIR)/design.json

$(M1_DIR)/src.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(M1_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the tenc_m1 sources changed"; fi

# Patches apply without fuzz, so a patch whose context has moved stops the build.
$(M1_DIR)/design.json: $(M1_DIR)/src.sum
	rm -rf $(M1_SRC) $@
	mkdir -p $(M1_SRC)
	cp -r rtl tb design.json $(M1_SRC)/
	patch -p1 -d $(M1_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < eco/tenc_m1/rtl.patch
	$(if $(M1_TB_PATCH),patch -p1 -d $(M1_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $(M1_TB_PATCH))
	sed -E 's#"(rtl|tb)/#"$(M1_SRC)/\1/#g' $(M1_SRC)/design.json > $@.new
	python3 -m json.tool $@.new > /dev/null
	! grep -nE '"(rtl|tb)/' $@.new
	mv $@.new $@

$(M1_RTL_FILES): $(M1_DIR)/design.json ;
