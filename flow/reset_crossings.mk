# Reset-domain crossings of the top, one listing a product, included by the Makefile

.PHONY: reset-crossings reset-crossings-case

RDC := build/reset_crossings
RDC_ACCEPTED := constraints/reset_crossings.toml
RDC_THREADS := 4
RDC_PRODUCTS := eco grade150 col4 lowpower qhd
rdc_source_eco := eco-source
rdc_source_grade150 := grade-source
rdc_source_col4 := col4-source
rdc_source_lowpower := lp-source
rdc_source_qhd := qhd-source

rdc_run = $(PYTHON) scripts/reset_crossings.py $(1) $(2) --work $(RDC)/$(3) --threads $(RDC_THREADS) > $(RDC)/$(3).txt 2>&1

# Every product is listed before the target fails on any of them
reset-crossings: $(foreach product,$(RDC_PRODUCTS),$(rdc_source_$(product)))
	@mkdir -p $(RDC)
	@failed=""; \
	for product in $(RDC_PRODUCTS); do \
	    $(call rdc_run,$$product/motion_estimator.json,$(RDC_ACCEPTED),$$product) || failed="$$failed $$product"; \
	    cat $(RDC)/$$product.txt; echo; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL reset crossings of:$$failed"; exit 1; fi; \
	echo "PASS reset crossings of $(RDC_PRODUCTS)"

# The case must fail on its one crossing, and again on a stale accepted entry
# once that crossing is accepted
RDC_CASE := tests/cases/reset_crossings

reset-crossings-case:
	@mkdir -p $(RDC)
	@if $(call rdc_run,$(RDC_CASE)/design.json,$(RDC_CASE)/accepted.toml,case); then \
	    cat $(RDC)/case.txt; echo "FAIL the check passed the case"; exit 1; fi
	@cat $(RDC)/case.txt
	grep -qx '  to snapshot\[7:0\] (reset {por_n}, clk)' $(RDC)/case.txt
	grep -qx '    UNACCEPTED from count\[7:0\]' $(RDC)/case.txt
	grep -qx '1 source and destination register pairs cross, 1 unaccepted, 0 accepted as open; 0 accepted entries match nothing' $(RDC)/case.txt
	@if $(call rdc_run,$(RDC_CASE)/design.json,$(RDC_CASE)/stale.toml,case_stale); then \
	    cat $(RDC)/case_stale.txt; echo "FAIL the check passed a stale accepted entry"; exit 1; fi
	@cat $(RDC)/case_stale.txt
	grep -qx '  2: 0 pairs  MATCHES NOTHING; source count; destination limit' $(RDC)/case_stale.txt
	grep -qx '1 source and destination register pairs cross, 0 unaccepted, 0 accepted as open; 1 accepted entries match nothing' $(RDC)/case_stale.txt
	@echo "PASS the check fails the case on count -> snapshot and on the stale entry"
