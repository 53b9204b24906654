# elorn-esu build and sign-off
SHELL := /bin/bash
BUILD := build
SIGNOFF_CORES ?= 8

include flow/flow.mk

BANK_PLACED = $(BANK_RESULTS)/3_place.odb
TOP_SYNTH = $(TOP_RESULTS)/1_2_yosys.v

.PHONY: ci check-function check-mutants check-early check-floorplan vectors

# FUNCTION

vectors:
	python3 model/gen_vectors.py

check-function:
	signoff run signoff/elorn_esu.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/ci_elorn_esu -j $(SIGNOFF_CORES)
	signoff run signoff/esu_bank.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/ci_esu_bank -j $(SIGNOFF_CORES)

check-mutants:
	signoff run signoff/elorn_esu.toml --only mutants --out $(BUILD)/signoff/ci_elorn_esu_mutants -j $(SIGNOFF_CORES)
	signoff run signoff/esu_bank.toml --only mutants --out $(BUILD)/signoff/ci_esu_bank_mutants -j $(SIGNOFF_CORES)

# EARLY SIGN-OFF AND FLOORPLAN

$(BANK_PLACED):
	$(MAKE) bank-synth bank-floorplan bank-place

$(TOP_SYNTH):
	$(MAKE) top-synth

check-early: $(BANK_PLACED) $(TOP_SYNTH)
	signoff run signoff/esu_bank.toml --early $(BANK_PLACED) --out $(BUILD)/signoff/ci_esu_bank_early -j $(SIGNOFF_CORES)
	signoff run signoff/elorn_esu.toml --early $(TOP_SYNTH) --out $(BUILD)/signoff/ci_elorn_esu_early -j $(SIGNOFF_CORES)

check-floorplan: $(BANK_PLACED)
	openroad -python -exit scripts/check_floorplan.py esu_bank $(BANK_PLACED)

# CI

ci: check-function check-mutants check-early check-floorplan
