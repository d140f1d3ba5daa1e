# RELEASE 1.3: LOCK PHASE
# The ECO's RTL, model and bench are release 1.1's with the patches of
# eco/lock_phase applied after those of eco/tower_mask, in a copy of the
# tree under its own build folder. The 160 MHz grade of release 2.1 reads
# the same copy.
LOCK_PHASE := $(ROOT)/build/rtu_region_lock_phase
LOCK_PHASE_SRC := $(LOCK_PHASE)/src
LOCK_PHASE_RTL := flow/rtu_region/lock_phase_rtl_files.txt
LOCK_PHASE_PATCHES := $(TOWER_MASK_PATCHES) \
  $(wildcard $(addprefix eco/lock_phase/,rtl.patch model.patch bench.patch))

.PHONY: lock-phase-source
lock-phase-source: $(LOCK_PHASE_SRC)/done

$(LOCK_PHASE)/source.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(foreach file,$(LOCK_PHASE_PATCHES) $(tower_mask_tree_files),--file $(file))

$(LOCK_PHASE_SRC)/done: $(LOCK_PHASE)/source.stamp
	rm -rf $(LOCK_PHASE_SRC) && mkdir -p $(LOCK_PHASE_SRC)
	cp -r $(TOWER_MASK_TREES) $(LOCK_PHASE_SRC)/
	$(foreach patch,$(LOCK_PHASE_PATCHES),patch -d $(LOCK_PHASE_SRC) -p1 -s --no-backup-if-mismatch < $(patch) &&) true
	touch $@
