# lane report document for the PHY team

LANE_DOC ?= doc/lane_report.rst
LANE_DOC_CASE ?= $(B)/lane-doc-case
LANE_RUN ?=
LANE_COMMIT ?=
LANE_DOC_REPORTS = --slow $(CLOCK_REPORTS)/lane_report_slow.txt --fast $(CLOCK_REPORTS)/lane_report_fast.txt \
	--database $(CLOCK_DB) --spef $(CLOCK_SPEF)

# report reuse
# LANE_REPORT_RUN=no takes the reports already in $(CLOCK_REPORTS), and so does naming
# lane-report as an earlier goal. That make then needs -k while a lane misses its window.
LANE_REPORT_RUN ?= yes
ifneq ($(filter lane-report,$(MAKECMDGOALS)),)
LANE_REPORT_RUN := no
endif

.PHONY: lane-report-doc test-lane-report-doc

# document from both corners
# The status of make lane-report is only printed, because the document must also show a lane that
# misses its window. The generator fails unless both reports are whole, consistent and from this
# database and SPEF.
lane-report-doc:
	@test -n "$(LANE_RUN)" || { echo "FAIL LANE_RUN names no run"; exit 1; }
	@test -n "$(LANE_COMMIT)" || { echo "FAIL LANE_COMMIT names no commit"; exit 1; }
	@case "$(LANE_REPORT_RUN)" in yes|no) ;; *) echo "FAIL LANE_REPORT_RUN is '$(LANE_REPORT_RUN)', not yes or no"; exit 1;; esac
	@if [ "$(LANE_REPORT_RUN)" = yes ]; then \
		$(MAKE) --no-print-directory lane-report || echo "make lane-report failed, the reports are checked below"; fi
	python3 scripts/lane_report_rst.py $(LANE_DOC_REPORTS) --run "$(LANE_RUN)" --commit "$(LANE_COMMIT)" --output $(LANE_DOC)

# generator fault test
# The generator must write the document from whole reports. It must fail, and leave no document
# behind, on a truncated report, a malformed pin row, a summary that its pins do not give, and a
# missing report and commit.
test-lane-report-doc:
	@rm -rf $(LANE_DOC_CASE)
	@mkdir -p $(LANE_DOC_CASE)
	python3 tests/cases/lane_report_doc_faults.py $(CLOCK_REPORTS) $(LANE_DOC_CASE)
	@python3 scripts/lane_report_rst.py $(LANE_DOC_REPORTS) --run check --commit $$(git rev-parse --short HEAD) \
		--output $(LANE_DOC_CASE)/whole.rst > $(LANE_DOC_CASE)/whole.log 2>&1 \
		|| { cat $(LANE_DOC_CASE)/whole.log; echo "lane_report_rst failed the whole reports"; exit 1; }
	@if python3 scripts/lane_report_rst.py --slow $(LANE_DOC_CASE)/lane_report_slow.txt --fast $(LANE_DOC_CASE)/lane_report_fast.txt \
		--run check --commit $$(git rev-parse --short HEAD) --output $(LANE_DOC_CASE)/faults.rst > $(LANE_DOC_CASE)/faults.log 2>&1; then \
		echo "lane_report_rst passed faulty reports"; exit 1; fi
	@for item in "SS report .*is truncated" "FF report .*row of tx_lane1_valid is malformed" "FF report .*rx lane 3 setup slack"; do \
		grep -q "^FAIL $$item" $(LANE_DOC_CASE)/faults.log \
		|| { echo "lane_report_rst missed $$item"; cat $(LANE_DOC_CASE)/faults.log; exit 1; }; done
	@if python3 scripts/lane_report_rst.py --slow $(CLOCK_REPORTS)/lane_report_slow.txt --fast $(LANE_DOC_CASE)/no_report.txt \
		--run check --commit "" --output $(LANE_DOC_CASE)/missing.rst > $(LANE_DOC_CASE)/missing.log 2>&1; then \
		echo "lane_report_rst passed a missing report and commit"; exit 1; fi
	@for item in "no commit is named" "FF report .*no_report.txt is missing"; do \
		grep -q "^FAIL $$item" $(LANE_DOC_CASE)/missing.log \
		|| { echo "lane_report_rst missed $$item"; cat $(LANE_DOC_CASE)/missing.log; exit 1; }; done
	@if [ -e $(LANE_DOC_CASE)/faults.rst ] || [ -e $(LANE_DOC_CASE)/missing.rst ]; then \
		echo "lane_report_rst wrote a document from faulty input"; exit 1; fi
	@grep -h "^FAIL" $(LANE_DOC_CASE)/faults.log $(LANE_DOC_CASE)/missing.log
	@echo "lane_report_rst failed the faulty reports as it should"
