# elorn-esu build and sign-off
SHELL := /bin/bash
BUILD := build
SIGNOFF_CORES ?= 8

include flow/flow.mk
include flow/handoff.mk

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

# FULL SIGN-OFF
# Both levels from RTL to GDS, sign-off at each, and the project's own checks. It runs outside CI
# and goes on past a failing step, so that one run shows every miss; the exit status is that of
# the worst step. Run it without -j: the flow's makefile loses its floorplan rule in a parallel
# make from an empty folder. After the layout the bank is signed off, and then the top's sign-off, the
# own checks and the hand-off build run side by side.
BANK_FINAL = $(BANK_RESULTS)/6_final.odb
TOP_FINAL = $(TOP_RESULTS)/6_final.odb
CHECKS = $(BUILD)/checks

.PHONY: signoff layout signoff-bank signoff-top own-checks ir-scaling

# Each tracked file is first dated by its last commit (scripts/commit_dates.py), so that a build
# folder kept from an earlier checkout is built again only where a commit changed an input
layout:
	python3 scripts/commit_dates.py
	$(MAKE) bank-eco
	$(MAKE) bank-finish
	$(MAKE) bank-views
	$(MAKE) top-eco
	$(MAKE) top-finish

signoff-bank:
	signoff run signoff/esu_bank.toml --out $(BUILD)/signoff/esu_bank -j $(SIGNOFF_CORES)

signoff-top:
	signoff run signoff/elorn_esu.toml --out $(BUILD)/signoff/elorn_esu -j $(SIGNOFF_CORES)

# The project's own checks, each run even when one before it fails
own-checks:
	mkdir -p $(CHECKS)
	status=0; \
	openroad -python -exit scripts/scan_chains.py esu_bank $(BANK_FINAL) --out $(BANK_RESULTS)/scan_chains.json || status=1; \
	openroad -python -exit scripts/scan_chains.py elorn_esu $(TOP_FINAL) --bank-chains $(BANK_RESULTS)/scan_chains.json \
	    --out $(TOP_RESULTS)/scan_chains.json || status=1; \
	openroad -python -exit scripts/scan_chains.py elorn_esu $(TOP_RESULTS)/3_place.odb --bank-chains $(BANK_RESULTS)/scan_chains.json \
	    --out $(CHECKS)/scan_chains_placed.json || status=1; \
	bash tests/cases/scan_stray_latch.sh $(TOP_RESULTS)/3_place.odb $(VIEWS)/esu_bank_scan_stitch.json \
	    $(BANK_RESULTS)/scan_chains.json $(CHECKS)/scan_stray_latch || status=1; \
	python3 scripts/gate_sim.py all --out $(BUILD)/gatesim/final || status=1; \
	python3 scripts/flat_timing.py --jobs 3 --out $(BUILD)/flat_timing || status=1; \
	openroad -python -exit scripts/check_physical.py --out $(CHECKS)/physical.json || status=1; \
	bash scripts/four_state.sh --out $(BUILD)/four_state || status=1; \
	openroad -python -exit scripts/outline.py $(BANK_FINAL) $(TOP_FINAL) --out $(CHECKS)/outline.json || status=1; \
	openroad -python -exit scripts/hold_buffers.py $(BANK_FINAL) --out $(CHECKS)/hold_buffers_esu_bank.json || status=1; \
	openroad -python -exit scripts/hold_buffers.py $(TOP_FINAL) --out $(CHECKS)/hold_buffers_elorn_esu.json || status=1; \
	openroad -python -exit scripts/spine_area.py $(TOP_RESULTS)/3_place.odb --out $(CHECKS)/spine_area.json || status=1; \
	exit $$status

# The drop at 1.25 times the workload scales sign-off's reports, so it runs after both levels
ir-scaling:
	mkdir -p $(CHECKS)
	python3 scripts/ir_scaling.py esu_bank elorn_esu --out $(CHECKS)/ir_scaling.json

# The top's power and IR checks read the bank's sign-off report, so the bank is signed off first
signoff: layout
	$(MAKE) signoff-bank; status=$$?; \
	$(MAKE) -k -j3 signoff-top own-checks handoff || status=1; \
	$(MAKE) ir-scaling || status=1; \
	for failed in $(BANK_RESULTS)/eco.failed $(TOP_RESULTS)/eco.failed $(TOP_RESULTS)/eco_resize.failed; do \
	    if [ -e $$failed ]; then echo "make signoff: the ECO stage failed ($$failed)"; status=1; fi; \
	done; \
	    echo "make signoff: see build/signoff/*/report.json and $(CHECKS)"; exit $$status
