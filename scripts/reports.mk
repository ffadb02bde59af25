# Layout reports: utilization and shape, SLVT share, spare coverage

LAYOUT_REPORT_DIR := $(BUILD)/layrep
REPORT_LAYOUT     ?= $(PNR_DIR)/7_place_repair.odb
REPORT_SCRIPTS    := scripts/read_layout.tcl scripts/pending.tcl flow/settings.tcl signoff/pending
REPORT_ENV = FLOW_PLATFORM=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) FLOW_THREADS=$(THREADS) NUM_STREAMS=$(NUM_STREAMS)
REPORT_TABLE = sed -n '/^\(Utilization\|Vt share\|Spare coverage\|FAIL\)/,$$p'

.PHONY: layout-reports layout-reports-bad utilization utilization-bad vt-share vt-share-bad \
	spare-coverage spare-coverage-bad

# One report on REPORT_LAYOUT: $(1) is the script. It passes only when the
# script ends with its own "0 failed" line and exit status 0.
define layout_report
	@mkdir -p $(LAYOUT_REPORT_DIR)
	@$(REPORT_ENV) LAYOUT=$(REPORT_LAYOUT) $(PNR_CMD) scripts/$(1).tcl > $(LAYOUT_REPORT_DIR)/$(1).log 2>&1; \
	status=$$?; $(REPORT_TABLE) $(LAYOUT_REPORT_DIR)/$(1).log; \
	if [ $$status -ne 0 ] || ! grep -q '^$(1): 0 failed' $(LAYOUT_REPORT_DIR)/$(1).log; then \
		echo "$(1): failed, log in $(LAYOUT_REPORT_DIR)/$(1).log"; exit 1; fi
endef

# One report on a bad layout: $(1) is the script, $(2) the bad layout's kind
# and $(3) the FAIL line that it must print. A crash, or a failure for another
# reason such as an unreadable layout, is no pass of the target.
define layout_report_bad
	@$(REPORT_ENV) LAYOUT=$(LAYOUT_REPORT_DIR)/bad_$(2).odb $(PNR_CMD) scripts/$(1).tcl \
		> $(LAYOUT_REPORT_DIR)/$(1)_bad.log 2>&1; \
	if [ $$? -eq 0 ]; then \
		$(REPORT_TABLE) $(LAYOUT_REPORT_DIR)/$(1)_bad.log; echo "$(subst _,-,$(1))-bad: the bad case passed"; exit 1; \
	elif ! grep -qE '^$(1): [1-9][0-9]* failed' $(LAYOUT_REPORT_DIR)/$(1)_bad.log \
			|| ! grep -qE '^FAIL $(3)' $(LAYOUT_REPORT_DIR)/$(1)_bad.log; then \
		tail -n 20 $(LAYOUT_REPORT_DIR)/$(1)_bad.log; echo "$(subst _,-,$(1))-bad: the check did not finish"; exit 1; \
	else \
		grep -E '^FAIL|^$(1):' $(LAYOUT_REPORT_DIR)/$(1)_bad.log; echo "$(subst _,-,$(1))-bad: failed as it must"; \
	fi
endef

layout-reports: utilization vt-share spare-coverage
layout-reports-bad: utilization-bad vt-share-bad spare-coverage-bad

utilization: scripts/utilization.tcl $(REPORT_SCRIPTS) $(REPORT_LAYOUT)
	$(call layout_report,utilization)

vt-share: scripts/vt_share.tcl $(REPORT_SCRIPTS) $(REPORT_LAYOUT)
	$(call layout_report,vt_share)

spare-coverage: scripts/spare_coverage.tcl $(REPORT_SCRIPTS) $(REPORT_LAYOUT)
	$(call layout_report,spare_coverage)

# Bad layouts, each made from REPORT_LAYOUT by one edit: the top 30% of the
# rows removed (core), every second regular-Vt cell swapped to SLVT (vt), and
# the south-west spares deleted with the drain clusters' NAND2x1 resized
# (spares).
$(LAYOUT_REPORT_DIR)/bad_%.odb: scripts/bad_layout.tcl flow/settings.tcl $(REPORT_LAYOUT)
	@mkdir -p $(LAYOUT_REPORT_DIR)
	@$(REPORT_ENV) LAYOUT=$(REPORT_LAYOUT) BAD_KIND=$* BAD_LAYOUT=$@ $(PNR_CMD) scripts/bad_layout.tcl \
		> $(LAYOUT_REPORT_DIR)/bad_$*.log 2>&1 || { tail -n 20 $(LAYOUT_REPORT_DIR)/bad_$*.log; exit 1; }
	@grep '^Bad layout' $(LAYOUT_REPORT_DIR)/bad_$*.log

utilization-bad: scripts/utilization.tcl $(REPORT_SCRIPTS) $(LAYOUT_REPORT_DIR)/bad_core.odb
	$(call layout_report_bad,utilization,core,(utilization|aspect) )

vt-share-bad: scripts/vt_share.tcl $(REPORT_SCRIPTS) $(LAYOUT_REPORT_DIR)/bad_vt.odb
	$(call layout_report_bad,vt_share,vt,SLVT share)

spare-coverage-bad: scripts/spare_coverage.tcl $(REPORT_SCRIPTS) $(LAYOUT_REPORT_DIR)/bad_spares.odb
	$(call layout_report_bad,spare_coverage,spares,(reach|cluster) )
