# Releases 2.1 to 4.0 from their own commit. Main lays out only the current
# top of each line with the core reset and register bridge mend, so the
# grade levels of releases 2.1, 2.2, 3.0 and 4.0 build from commit 90ad095
# (make signoff in build/release40/src signs them off). This target makes the
# layouts of release 4.0 there with that commit's own Makefile; the hand-off
# of release 4.2 lists its pins, power and area against them.

RELEASE40_COMMIT := 90ad095
RELEASE40_SRC := $(BUILD)/release40/src
RELEASE40_PNR := $(RELEASE40_SRC)/build/pnr
RELEASE40_DEFS := $(RELEASE40_PNR)/hsr_top_100mhz_compact/5_final.def $(RELEASE40_PNR)/hsr_part_100mhz_compact/5_final.def

release40-layouts:
	@git cat-file -e $(RELEASE40_COMMIT)^{commit} || { echo "release40: commit $(RELEASE40_COMMIT) is not in this clone"; exit 1; }
	@if [ ! -f $(RELEASE40_SRC)/.commit ] || [ "$$(cat $(RELEASE40_SRC)/.commit)" != "$(RELEASE40_COMMIT)" ]; then \
	  rm -rf $(RELEASE40_SRC) && mkdir -p $(RELEASE40_SRC) && \
	  git archive $(RELEASE40_COMMIT) | tar -x -C $(RELEASE40_SRC) && echo $(RELEASE40_COMMIT) > $(RELEASE40_SRC)/.commit; \
	fi
	$(MAKE) -C $(RELEASE40_SRC) synth-lp THREADS=$(THREADS)
	$(MAKE) -C $(RELEASE40_SRC) compact-source THREADS=$(THREADS)
	$(MAKE) -C $(RELEASE40_SRC) build/pnr/hsr_part_100mhz_compact/5_final.gds build/pnr/hsr_part_100mhz_compact/views/done THREADS=$(THREADS)
	$(MAKE) -C $(RELEASE40_SRC) build/pnr/hsr_top_100mhz_compact/5_final.gds build/pnr/hsr_top_100mhz_compact/views/done THREADS=$(THREADS)
	@sha256sum $(RELEASE40_DEFS)

# sign-off of release 4.0's two levels in its own tree, for the tables
release40-signoff: release40-layouts
	@status=0; for config in hsr_part_100mhz_compact hsr_top_100mhz_compact; do \
	  (cd $(RELEASE40_SRC) && signoff run -j $(THREADS) signoff/$$config.toml) > $(BUILD)/release40/$$config.log 2>&1 || status=1; \
	  tail -n 1 $(BUILD)/release40/$$config.log; \
	done; exit $$status

.PHONY: release40-layouts release40-signoff
