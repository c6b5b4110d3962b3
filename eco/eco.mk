# Release 1.1: the skipped-lookup counter as a functional ECO on the routed
# release 1.0 top. The 1.0 sources stay as they are; the patches in eco/ are
# applied to a copy under build/eco1/src.

ECO_DIR     := build/eco1
ECO_SRC     := $(ECO_DIR)/src
ECO_COPIED  := rtl tb model tests design.json
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

# Patched copy of the sources
$(ECO_DIR)/stamps/src.sha256: FORCE
	@$(call stamp,$@,$(ECO_PATCHES),$(ECO_PATCHES) eco/design_paths.py \
	  $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort))

$(ECO_SRC)/design.json: $(ECO_DIR)/stamps/src.sha256
	@echo "patched sources in $(ECO_SRC)"
	@rm -rf $(ECO_SRC).tmp $(ECO_SRC)
	@mkdir -p $(ECO_SRC).tmp
	cp -r $(ECO_COPIED) $(ECO_SRC).tmp/
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC).tmp -p1 --quiet --no-backup-if-mismatch < $(patch);)
	python3 eco/design_paths.py $(ECO_SRC).tmp/design.json $(ECO_SRC)
	mv $(ECO_SRC).tmp $(ECO_SRC)

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json
