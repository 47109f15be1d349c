# Antenna rules on the final GDS, with the wires and gates inside macros,
# included by the Makefile
#
# The layout's antenna check reads a hardened block only by its abstract and
# counts a driver that only a higher metal joins, as does the kit's antenna
# deck. The deck's copy made here at run time holds every gate to the limit
# without a diode, and counts a driver or diode only from the metal that joins
# it on, over the whole GDS with the macros' own wires and gates. Its Ant.b
# and Ant.d rules list gates from ANTENNA_REPORT_SHARE of the limit up, so
# that the margin can be read; scripts/check_antenna_gds.py fails at the limit.
# The deck took 28 minutes and 4.2 GB on release 4.0's top (AN1) and about
# seven minutes on a partition, so the check stays out of make signoff and
# runs on its layouts: make antenna-gds, or make lp-antenna-gds and the other
# products' likewise.

.PHONY: antenna-gds antenna-gds-scorer antenna-gds-top antenna-gds-cases

KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DECK := build/antenna/antenna_strict.drc
ANTENNA_REPORT_SHARE := 0.75
ANTENNA_THREADS := 4
ANTENNA_SCORER ?= $(dir $(SCORER_FINAL_GDS))antenna_gds
ANTENNA_TOP ?= $(dir $(TOP_FINAL_GDS))antenna_gds

# Each substitution must take, or the copy is refused
$(ANTENNA_DECK): $(KIT_ANTENNA_DECK) flow/antenna.mk
	@mkdir -p $(@D)
	sed -e "s/area(d) > 0.16 ? 1 : 0/0/" \
	    -e 's/{ var =>/{ "d" => diode, var =>/' \
	    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(dir $(KIT_ANTENNA_DECK))'|" \
	    -e 's/>= #{ant_b_ratio})/>= #{ant_b_ratio} * $(ANTENNA_REPORT_SHARE))/' \
	    -e 's/>= #{ant_d_ratio})/>= #{ant_d_ratio} * $(ANTENNA_REPORT_SHARE))/' $< > $@.part
	grep -q "put('has_diode', 0)" $@.part
	grep -q '{ "d" => diode, var => eval' $@.part
	grep -q 'area(d) > 0.16 ? 0 : area(#{var}) / area' $@.part
	grep -q "^script_dir = '" $@.part
	test $$(grep -c '#{ant_[bd]_ratio} \* $(ANTENNA_REPORT_SHARE))' $@.part) -eq 2
	mv $@.part $@

# The deck on one GDS (folder, GDS, top cell), and the check of its report
# (folder, GDS, top cell, level, DEF, LEFs)
antenna_deck = mkdir -p $(1) && rm -f $(1)/antenna.lyrdb $(1)/antenna.log $(1)/summary.txt && \
    klayout -b -r $(abspath $(ANTENNA_DECK)) -rd input=$(abspath $(2)) \
    -rd topcell=$(3) -rd report=$(abspath $(1))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(1)/antenna.log 2>&1 \
    || { tail -20 $(1)/antenna.log; exit 1; }
antenna_check = $(PYTHON) scripts/check_antenna_gds.py --report $(1)/antenna.lyrdb --log $(1)/antenna.log --gds $(2) \
    --level $(4) --top $(3) --report-share $(ANTENNA_REPORT_SHARE) $(if $(5),--def $(5) --lef $(6)) --out $(1)/summary.txt

# A level's deck runs again only when its GDS or the deck's copy changes;
# the check reads the report every time
$(ANTENNA_SCORER)/deck.stamp: FORCE | $(ANTENNA_DECK)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(SCORER_FINAL_GDS) $(ANTENNA_DECK)

$(ANTENNA_SCORER)/antenna.lyrdb: $(ANTENNA_SCORER)/deck.stamp
	$(call antenna_deck,$(ANTENNA_SCORER),$(SCORER_FINAL_GDS),$(SCORER_TOP))

antenna-gds-scorer: $(ANTENNA_SCORER)/antenna.lyrdb
	$(call antenna_check,$(ANTENNA_SCORER),$(SCORER_FINAL_GDS),$(SCORER_TOP),partition,$(SCORER_FINAL_DEF),$(CELL_LEF) $(MACRO_LEFS))

$(ANTENNA_TOP)/deck.stamp: FORCE | $(ANTENNA_DECK)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TOP_FINAL_GDS) $(ANTENNA_DECK)

$(ANTENNA_TOP)/antenna.lyrdb: $(ANTENNA_TOP)/deck.stamp
	$(call antenna_deck,$(ANTENNA_TOP),$(TOP_FINAL_GDS),$(TOP_DESIGN))

antenna-gds-top: $(ANTENNA_TOP)/antenna.lyrdb
	$(call antenna_check,$(ANTENNA_TOP),$(TOP_FINAL_GDS),$(TOP_DESIGN),top,$(TOP_FINAL_DEF),$(CELL_LEF) $(TOP_MACRO_LEFS))

# Both levels side by side; each fails on its own
antenna-gds:
	$(MAKE) -j2 -k antenna-gds-scorer antenna-gds-top

# The check against two small cases of scripts/antenna_case.py: one gate on
# a long Metal1 wire without any diffusion must fail, the same gate with a
# diode joined on Metal1 must pass
ANTENNA_CASES := build/antenna/cases

antenna-gds-cases: $(ANTENNA_DECK)
	rm -rf $(ANTENNA_CASES) && mkdir -p $(ANTENNA_CASES)
	for case in fault diode; do \
	    $(KLAYOUT_PYTHON) scripts/antenna_case.py --case $$case --out $(ANTENNA_CASES)/$$case.gds || exit 1; \
	done
	$(call antenna_deck,$(ANTENNA_CASES)/fault,$(ANTENNA_CASES)/fault.gds,antenna_case)
	if $(call antenna_check,$(ANTENNA_CASES)/fault,$(ANTENNA_CASES)/fault.gds,antenna_case,case-fault); then \
	    echo "FAIL the check passed the case with a fault"; exit 1; fi
	grep -q '^fault: Ant.b_Metal1 461.5 of 200 ' $(ANTENNA_CASES)/fault/summary.txt
	$(call antenna_deck,$(ANTENNA_CASES)/diode,$(ANTENNA_CASES)/diode.gds,antenna_case)
	$(call antenna_check,$(ANTENNA_CASES)/diode,$(ANTENNA_CASES)/diode.gds,antenna_case,case-diode)
	echo "PASS the check fails the case with a fault and passes the case with a diode"
