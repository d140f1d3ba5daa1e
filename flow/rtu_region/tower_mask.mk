# RELEASE 1.1: TOWER MASK
# The ECO's RTL, model and bench are the release's with the patches of
# eco/tower_mask applied, in a copy of the tree under its own build folder.
# The copy is made again whenever a patch or a patched tree changes.
TOWER_MASK := $(ROOT)/build/rtu_region_tower_mask
TOWER_MASK_SRC := $(TOWER_MASK)/src
TOWER_MASK_TREES := rtl model tb tests
TOWER_MASK_PATCHES := $(wildcard $(addprefix eco/tower_mask/,rtl.patch model.patch bench.patch))
tower_mask_tree_files := $(shell find $(TOWER_MASK_TREES) -type f | sort)

.PHONY: tower-mask-source
tower-mask-source: $(TOWER_MASK_SRC)/done

$(TOWER_MASK)/source.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(foreach file,$(TOWER_MASK_PATCHES) $(tower_mask_tree_files),--file $(file))

$(TOWER_MASK_SRC)/done: $(TOWER_MASK)/source.stamp
	rm -rf $(TOWER_MASK_SRC) && mkdir -p $(TOWER_MASK_SRC)
	cp -r $(TOWER_MASK_TREES) $(TOWER_MASK_SRC)/
	$(foreach patch,$(TOWER_MASK_PATCHES),patch -d $(TOWER_MASK_SRC) -p1 -s --no-backup-if-mismatch < $(patch) &&) true
	touch $@
