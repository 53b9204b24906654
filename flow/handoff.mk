# HAND-OFF
# The integrator's views of both levels, from the routed results of the flow. Nothing under
# $(HANDOFF) is committed.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_THREADS ?= 1
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_CHECKS = $(HANDOFF)/checks
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_SCRIPTS = $(CURDIR)/flow/scripts

HANDOFF_LEVELS = esu_bank elorn_esu
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func mbist shift capture

HANDOFF_RESULTS_esu_bank = $(BANK_RESULTS)
HANDOFF_RESULTS_elorn_esu = $(TOP_RESULTS)

# The timing models and the model check read each level's SDC in its view mode
HANDOFF_VIEW_SDC_esu_bank ?= $(CURDIR)/constraints/esu_bank/esu_bank.sdc
HANDOFF_VIEW_SDC_elorn_esu ?= $(CURDIR)/constraints/elorn_esu/elorn_esu.sdc

# CORNERS AND LIBRARIES
# Sign-off names the corners by process, the platform by its library sets
HANDOFF_SIGNOFF_slow = SS
HANDOFF_SIGNOFF_typical = TT
HANDOFF_SIGNOFF_fast = FF
HANDOFF_ORFS_slow = SLOW
HANDOFF_ORFS_typical = TYPICAL
HANDOFF_ORFS_fast = FAST
HANDOFF_NLDM_slow = WC
HANDOFF_NLDM_typical = TC
HANDOFF_NLDM_fast = BC

# The top reads the bank through the bank's own hand-off model of the same corner
TOP_CELL_LIBS = $(shell $(TOP_FLOW) -s --no-print-directory print-$(1)_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //')
HANDOFF_LIBS_esu_bank = $(call BANK_LIBS,$(HANDOFF_ORFS_$(1)))
HANDOFF_LIBS_elorn_esu = $(call TOP_CELL_LIBS,$(HANDOFF_NLDM_$(1))) $(HANDOFF)/esu_bank/esu_bank_$(1).lib
HANDOFF_BANK_MODEL_elorn_esu = $(HANDOFF)/esu_bank/esu_bank_%.lib
HANDOFF_BANK_MODELS_elorn_esu = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/esu_bank/esu_bank_$(corner).lib)

# The bank's abstract is the one the top was built with, and the netlist session writes the top's
HANDOFF_LEF_elorn_esu = $(HANDOFF)/elorn_esu/elorn_esu.lef
HANDOFF_CHAIN_ARGS_elorn_esu = --bank-chains $(HANDOFF_WORK)/esu_bank_chains.json

# LEVEL RULES
define handoff_level
HANDOFF_VIEWS_$(1) = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v \
    $(HANDOFF)/$(1)/$(1)_pg.v $(HANDOFF)/$(1)/$(1)_scan_chains.json \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_RESULTS_$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v $(HANDOFF_LEF_$(1)) &: $(HANDOFF_RESULTS_$(1))/6_final.odb
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1) $(HANDOFF_LOGS)
	HANDOFF_ODB=$$< HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(HANDOFF_WORK)/$(1) \
	    HANDOFF_LEF=$(if $(HANDOFF_LEF_$(1)),$(HANDOFF_WORK)/$(1)/$(1).lef) \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_netlist.tcl > $(HANDOFF_LOGS)/$(1)_netlist.log
	mv $(HANDOFF_WORK)/$(1)/$(1)*.v $(if $(HANDOFF_LEF_$(1)),$(HANDOFF_WORK)/$(1)/$(1).lef) $(HANDOFF)/$(1)/

# Sign-off's own extractions, one per corner, when they are newer than the layout; otherwise one
# extraction with the kit's rules for all three
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: $(HANDOFF_RESULTS_$(1))/6_final.odb
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK) $(HANDOFF_LOGS)
	if $(foreach corner,$(HANDOFF_CORNERS),[ $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(HANDOFF_SIGNOFF_$(corner)).spef -nt $$< ] &&) true; then \
	    echo "sign-off extraction from $(HANDOFF_SIGNOFF)/$(1)/parasitics" > $(HANDOFF_LOGS)/$(1)_spef.log; \
	    $(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(HANDOFF_SIGNOFF_$(corner)).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef &&) true; \
	else \
	    HANDOFF_ODB=$$< HANDOFF_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules HANDOFF_OUT=$(HANDOFF_WORK)/$(1).spef \
	        $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_extract.tcl > $(HANDOFF_LOGS)/$(1)_spef.log && \
	    $(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_WORK)/$(1).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef &&) true; \
	fi

# One corner a session, as for the bank's views
$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/$(1)/$(1)_%.spef $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_BANK_MODEL_$(1))
	HANDOFF_LIBS="$$(call HANDOFF_LIBS_$(1),$$*)" HANDOFF_ODB=$(HANDOFF_RESULTS_$(1))/6_final.odb \
	    HANDOFF_SDC=$(HANDOFF_VIEW_SDC_$(1)) HANDOFF_SPEF=$$< HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$* HANDOFF_OUT=$$@.part \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_model.tcl > $(HANDOFF_LOGS)/$(1)_$$*_model.log
	mv $$@.part $$@

# Each mode's SDC as read on the routed layout, with the reasons of its exceptions put back
$(HANDOFF)/$(1)/$(1)_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) $(HANDOFF_BANK_MODELS_$(1)) $(HANDOFF_RESULTS_$(1))/6_final.odb
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$$(call HANDOFF_LIBS_$(1),$(corner))" HANDOFF_SPEF_$(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
	    HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_ODB=$(HANDOFF_RESULTS_$(1))/6_final.odb HANDOFF_MODE=$$* \
	    HANDOFF_SDC=$(CURDIR)/constraints/$(1)/$$*.sdc HANDOFF_RECORD=$(HANDOFF_WORK)/$(1)_$$*.record \
	    HANDOFF_OUT=$(HANDOFF_WORK)/$(1)_$$*.raw.sdc \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$$*_sdc.log
	$(PYTHON) scripts/handoff_sdc_reasons.py $(HANDOFF_WORK)/$(1)_$$*.raw.sdc $(HANDOFF_WORK)/$(1)_$$*.record --out $$@

$(HANDOFF)/$(1)/$(1)_scan_chains.json $(HANDOFF)/$(1)/$(1)_scan_chains.csv $(HANDOFF)/$(1)/$(1)_scan_summary.csv $(HANDOFF_WORK)/$(1)_chains.json &: \
        $(HANDOFF_RESULTS_$(1))/6_final.odb $(if $(HANDOFF_CHAIN_ARGS_$(1)),$(HANDOFF_WORK)/esu_bank_chains.json)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK) $(HANDOFF_LOGS)
	openroad -python -exit scripts/scan_chains.py $(1) $$< $(HANDOFF_CHAIN_ARGS_$(1)) --out $(HANDOFF_WORK)/$(1)_chains.json \
	    > $(HANDOFF_LOGS)/$(1)_scan.log
	$(PYTHON) scripts/handoff_scan.py $(1) $(HANDOFF_WORK)/$(1)_chains.json $(HANDOFF_CHAIN_ARGS_$(1)) --out $(HANDOFF)/$(1)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The bank's abstract must come from the routed bank, which bank-views writes after bank-finish
$(HANDOFF)/esu_bank/esu_bank.lef: $(BANK_RESULTS)/6_final.odb
	@test $(VIEWS)/esu_bank.lef -nt $< || { echo "$(VIEWS)/esu_bank.lef is older than the routed bank: make bank-views"; exit 1; }
	mkdir -p $(@D)
	cp $(VIEWS)/esu_bank.lef $@

# CHECKS
# The top's model against flat timing of both netlists with their parasitics, corner by corner
HANDOFF_MODEL_CHECKS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/model_vs_flat_$(corner).txt)

$(HANDOFF_CHECKS)/model_vs_flat_%.txt: $(HANDOFF)/elorn_esu/elorn_esu_%.lib $(HANDOFF)/elorn_esu/elorn_esu_%.spef \
        $(HANDOFF)/esu_bank/esu_bank_%.spef $(HANDOFF)/elorn_esu/elorn_esu.v $(HANDOFF)/esu_bank/esu_bank.v \
        $(HANDOFF)/elorn_esu/elorn_esu_func.sdc
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff_compare.py $(HANDOFF) $* --sdc $(HANDOFF_VIEW_SDC_elorn_esu) --work $(HANDOFF_WORK) \
	    --out $@.part > $(HANDOFF_LOGS)/model_vs_flat_$*.log || { cat $(HANDOFF_LOGS)/model_vs_flat_$*.log; exit 1; }
	mv $@.part $@

# The bank's model against flat timing of the bank's netlist alone with its parasitics. Its scan_in
# arcs are the bank's part of the top model's scan_in arcs.
HANDOFF_BANK_MODEL_CHECKS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/esu_bank_model_vs_flat_$(corner).txt)

$(HANDOFF_CHECKS)/esu_bank_model_vs_flat_%.txt: $(HANDOFF)/esu_bank/esu_bank_%.lib $(HANDOFF)/esu_bank/esu_bank_%.spef \
        $(HANDOFF)/esu_bank/esu_bank.v $(HANDOFF)/esu_bank/esu_bank_func.sdc
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff_compare.py $(HANDOFF) $* --level esu_bank --sdc $(HANDOFF_VIEW_SDC_esu_bank) \
	    --work $(HANDOFF_WORK) --out $@.part > $(HANDOFF_LOGS)/esu_bank_model_vs_flat_$*.log \
	    || { cat $(HANDOFF_LOGS)/esu_bank_model_vs_flat_$*.log; exit 1; }
	mv $@.part $@

$(HANDOFF_CHECKS)/check_handoff.txt: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_VIEWS_$(level)))
	mkdir -p $(@D)
	$(PYTHON) scripts/check_handoff.py $(HANDOFF) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

.PHONY: handoff check-handoff-selftest

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_VIEWS_$(level))) $(HANDOFF_MODEL_CHECKS) \
        $(HANDOFF_BANK_MODEL_CHECKS) $(HANDOFF_CHECKS)/check_handoff.txt
	@cat $(HANDOFF_CHECKS)/check_handoff.txt $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/model_vs_flat_$(corner).log \
	    $(HANDOFF_LOGS)/esu_bank_model_vs_flat_$(corner).log)

# The model check must fail on a bank model that lost the pin scan_in[0]
.PHONY: check-handoff-model-selftest
check-handoff-model-selftest: $(HANDOFF_VIEWS_esu_bank)
	bash tests/cases/handoff_model_without_scan_in.sh $(HANDOFF) $(HANDOFF)/model_selftest

# The checker must fail on an abstract that lost a pin: a copy of the bank's views with the LEF
# pin bist_done deleted
HANDOFF_SELFTEST = $(HANDOFF)/selftest

check-handoff-selftest: $(HANDOFF_VIEWS_esu_bank)
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)/esu_bank
	ln -s $(abspath $(HANDOFF_VIEWS_esu_bank) $(HANDOFF)/esu_bank/esu_bank_scan_chains.csv \
	    $(HANDOFF)/esu_bank/esu_bank_scan_summary.csv) $(HANDOFF_SELFTEST)/esu_bank/
	rm $(HANDOFF_SELFTEST)/esu_bank/esu_bank.lef
	awk '/^  PIN bist_done$$/ {skip = 1} !skip {print} /^  END bist_done$$/ {skip = 0}' \
	    $(HANDOFF)/esu_bank/esu_bank.lef > $(HANDOFF_SELFTEST)/esu_bank/esu_bank.lef
	! grep -q "PIN bist_done" $(HANDOFF_SELFTEST)/esu_bank/esu_bank.lef
	if $(PYTHON) scripts/check_handoff.py $(HANDOFF_SELFTEST) --levels esu_bank --quick > $(HANDOFF_SELFTEST)/check.txt; then \
	    echo "check_handoff.py passed a LEF without bist_done"; exit 1; fi
	grep "FAIL esu_bank LEF pins: missing 1 of the netlist.s ports (bist_done)" $(HANDOFF_SELFTEST)/check.txt
