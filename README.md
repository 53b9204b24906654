# elorn-esu

elorn-esu is the exact FP64 vector-sum unit of a vector core. Every element is
aligned into a 2,352-bit fixed-point accumulator and added without loss, and
the sum is rounded once, in one of four modes, when its vector ends. It keeps
64 contexts, eight lanes a cycle, and is built in ASAP7 with
OpenROAD-flow-scripts at 943 ps (1.06 GHz at SS) as the top `elorn_esu` with
six copies of the hardened partition `esu_bank`, each holding two 256x64 SRAMs.
The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst) and the plan review is in
[doc/design_review.rst](doc/design_review.rst).

![top level after global placement](runs/elorn_esu_placed.png)

The design is **not signed off**. It is at the trial-netlist stage: RTL, bench
and constraints are complete at full size, and both levels are placed. Clock
trees, routing, scan stitching and the full sign-off runs come next.

## Targets and results

Figures come from the bench and sign-off runs at commit a7b2940 (function; CI on commit 14cea93
gave the same) and from the trial placement runs B7 (bank with scan flops, commit ebae428) and A4 (top with scan flops, commit 205b06c; A3 for the global route) of [runs/trial_placement.rst](runs/trial_placement.rst). Timing is at SS with placement
parasitics and ideal clocks, so it is a placement estimate, not sign-off.

| target | specification | measured | source |
|---|---|---|---|
| spread data, elements per 100 cycles | at least 800 | 800 | bench `test=workload` |
| one segment, elements per 100 cycles | at least 400 | 400 | bench `test=workload` |
| latency after the last deposit, `res_ready` high | at most 96 cycles | 93 (93 to 95 over all results) | bench `test=workload`, `test=backtoback` |
| two contexts alternating, spread / one segment | no cost for a set change | 800 / 400 | bench `test=contexts` |
| bench runs | all pass | 12 of 12 | `signoff --only bench`, both levels |
| coverage, lines / branches | 90% / 90% | 99.5% / 99.1% | `signoff --only coverage`, top |
| mutants, all / control | 26 of 30 / 14 of 20 | top 27 / 17, bank 26 / 20 (final RTL) | `signoff --only mutants`, CI on 205b06c |
| cells, bank (`ACTIVE_SETS` = 2) | planned 22,000, at most 66,000 | 27,709 | `signoff --only size` |
| cells, top | planned 20,000 (locked 40,000), at most 60,000 | 61,279 with buffers, size check passes | `signoff --only size` |
| setup at SS, func, bank | 0 ps | WNS -7.5 ps, TNS -0.013 ns (all in `u_pass_stage`) | B7 |
| setup at SS, func, top | 0 ps | WNS +30.5 ps, TNS 0, with 8,543 scan flops | A4 |
| setup at SS, shift | 0 ps | +9.05 ns bank, +0.48 ns top | B7, A4 |
| hold | 0 ps at FF | -55 ps bank at FF (B4), -37 ps at SS (B7), -3 ps top at FF, before any repair | B4, B7, A3 |
| SLVT share | at most 28% | 20.5% bank, 0% top, about 15% flat | B7, A3 |
| partition utilization | 53% | 54.1% with 3,050 scan flops | B7 |
| top channels | at most 12 um | 6.01 um | A3 |
| global route overflow | 0 | 0 bank (to M6, B4), 0 top (to M7, A3) | B4, A3 |
| bank die / top die | 2:1 top outline | 118.10 x 88.02 um / 464.40 x 232.20 um, spine 54 um | B4, A3 |
| clock insertion / skew | 600 ps / 100 ps | not built yet | |
| IR drop at 1.25 x workload | 3% | not run yet | |
| scan chains within 2%, hops 30 um | | not stitched yet | |

## Status

Closed at this commit:

- specification, interface and review table ([doc/](doc/)), with rows R1 to R13 of the plan review,
  the two cases of the second review (parking before drains land, and a TMS reset that could start
  BIST) and the change to arbitration by beats;
- the reference model and the self-checking bench; every run passes at both levels, with the
  throughput and latency goals met;
- RTL of both levels at full size, with `ACTIVE_SETS` = 2, the setting nearest 22,000 cells a bank
  (two sets already give 27,709);
- constraints for the four modes at both levels; `signoff --early` passes at both levels;
- floorplan generator, power grids and placement of both levels with no global-route overflow.

Open, with the reason:

- bank setup at SS misses by 7.5 ps after placement with scan flops (within the aim of -47 ps
  for this stage), all in the final-pass stage, which merges its operands in front of the
  ring-in register;
- the top has 61,279 cells in synthesis against the plan's 20,000 (the size check allows up to
  60,000 logic cells and passes); the aligners (about 26,000 cells) and the beat queue (about
  11,000) are the largest units;
- scan stitching (flops are swapped, chains not yet stitched), clock trees, routing, GDS, views from the routed bank and the full
  `signoff run` at either level have not been done, so nothing is signed off;
- the bench measures latency as a bound from the port timing (the deposit is not visible at the
  ports), which can read one or two cycles high, never low;
- the mutant checks pass, the bank's with no mutant to spare; the survivors include real bench
  gaps (restores into set 1 with distinct words in neighbouring segments, a pass over a pending
  drain in one given segment, BIST failures in banks other than bank 0), listed in
  [runs/function_runs.rst](runs/function_runs.rst); the segment resolve's carry of two (S + C + P
  at least 2^57) was not reached by any input sequence found and stays uncovered.

Rows in [signoff/pending](signoff/pending) list what the checks run in CI do not yet meet.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage` and `--only mutants` on
both levels, takes the bank through global placement, runs `signoff run
--early` on the placed bank and on the synthesized top, and holds the placed
bank to its floorplan and scan targets with `scripts/check_floorplan.py`. On
15 cores it took 19 minutes (commit 205b06c, on a clean clone with an empty HOME).

Other targets: `make vectors` regenerates `tb/vectors` from
`model/gen_vectors.py`; `make -f flow/flow.mk bank-synth bank-floorplan
bank-place bank-views top-synth top-floorplan top-place` runs the flow stage by
stage into `build/flow/`. `build/` may be a link to a cache folder; everything
in it is rebuilt from committed files.

The floorplan check is seen to fail on a bad input with

    openroad -python -exit scripts/check_floorplan.py esu_bank \
        build/flow/esu_bank/results/asap7/esu_bank/base/3_place.odb \
        --floorplan tests/cases/floorplan_ring_in_east.py

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the
project's sign-off, together with OpenROAD-flow-scripts and the ASAP7 platform
in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout and Python 3 with its standard library. Nothing else is
installed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, the SRAM model with an injectable fault, generated vectors |
| model/ | reference model and vector generator |
| constraints/ | SDC per level and mode (func, mbist, shift, capture) |
| flow/ | ORFS settings, floorplan generator, power grids, Tcl hooks |
| scripts/ | the floorplan and scan target check |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| runs/ | run table, run records and pictures |
| doc/ | specification, interface, design review |
| tests/cases/ | inputs written by the project for its own checks |
