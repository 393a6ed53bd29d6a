# Release 2.0 from its own commit. Main no longer builds release 2.0's
# layouts, since the grade's placement now adds spare cells. This target
# exports the commit into build/release20/src and makes its grade layouts
# there with that commit's own Makefile; the hand-off of release 2.1 lists
# its pins against them.

RELEASE20_COMMIT := 0f6b09e
RELEASE20_SRC := $(BUILD)/release20/src
RELEASE20_PNR := $(RELEASE20_SRC)/build/pnr
RELEASE20_DEFS := $(RELEASE20_PNR)/hsr_top_100mhz/5_final.def $(RELEASE20_PNR)/hsr_part_100mhz/5_final.def

release20-layouts:
	@git cat-file -e $(RELEASE20_COMMIT)^{commit} || { echo "release20: commit $(RELEASE20_COMMIT) is not in this clone"; exit 1; }
	@if [ ! -f $(RELEASE20_SRC)/.commit ] || [ "$$(cat $(RELEASE20_SRC)/.commit)" != "$(RELEASE20_COMMIT)" ]; then \
	  rm -rf $(RELEASE20_SRC) && mkdir -p $(RELEASE20_SRC) && \
	  git archive $(RELEASE20_COMMIT) | tar -x -C $(RELEASE20_SRC) && echo $(RELEASE20_COMMIT) > $(RELEASE20_SRC)/.commit; \
	fi
	$(MAKE) -C $(RELEASE20_SRC) synth-grade100 THREADS=$(THREADS)
	$(MAKE) -C $(RELEASE20_SRC) build/pnr/hsr_part_100mhz/5_final.gds build/pnr/hsr_part_100mhz/views/done THREADS=$(THREADS)
	$(MAKE) -C $(RELEASE20_SRC) build/pnr/hsr_top_100mhz/5_final.gds THREADS=$(THREADS)
	@sha256sum $(RELEASE20_DEFS)

.PHONY: release20-layouts
