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

![routed top level](runs/elorn_esu_routed.png)

The design is **not signed off**. Both levels have been taken to GDS once, with
scan chains, clock trees, routing and the bank's timing views, and the whole
sign-off has run on each level (the first full pass,
[runs/first_pass.rst](runs/first_pass.rst)). Every miss it found is listed
below and in [signoff/pending](signoff/pending).

## RTL freeze

The RTL is frozen at commit b10f8c3. Any later RTL change needs a reason from a
report, a review or a failing test, named in its commit. The last changes
before the freeze were made for these runs: a named restore word in the bank,
which Icarus could not elaborate in the four-state run (2c5238b), and a binary
TAP controller, since the rtl check of run A5 found that Yosys had recoded it
to one-hot, which loses the TMS reset from some power-up codes (b10f8c3). The
top's layout (run A5) predates b10f8c3 and must be rebuilt.

Measured areas of the routed levels (B9, A5; `scripts/outline.py`) and the
outline that 53% partition utilization gives:

| level | standard cells | macros | core now | utilization now |
|---|---|---|---|---|
| `esu_bank` | 4,617 um2 (36,583 cells with taps) | 1,404.5 um2 (2 SRAMs) | 115.94 x 85.86 um | 60.5% |
| `elorn_esu` | 9,266 um2 (76,292 cells) | 62,370 um2 (6 banks) | 462.24 x 230.04 um | 67.4% with banks |

| outline at 53% | size |
|---|---|
| bank core | 123.876 x 91.800 um |
| bank die | 126.036 x 93.960 um |
| top die (twice as wide as tall, same spine and channels) | 488.160 x 244.080 um |

## Targets and results

Function figures come from sign-off run B9 (commit ad63ce5 flow, RTL of
2c5238b). Layout figures come from runs B9 (bank) and A5 (top, flow of
48b19b5, signed off with B9's views), and from the rerun of the top's failed
checks at c0b8f23; see [runs/first_pass.rst](runs/first_pass.rst).

| target | specification | measured | source |
|---|---|---|---|
| spread data, elements per 100 cycles | at least 800 | 800 | bench `test=workload` |
| one segment, elements per 100 cycles | at least 400 | 400 | bench `test=workload` |
| latency after the last deposit | at most 96 cycles | 93 | bench |
| bench runs | all pass | every run at both levels, and on both netlists (gatesim) | sign-off B9, A5 |
| coverage, lines / branches | 90% / 90% | 98.4% / 97.8% (bank run) | sign-off B9 |
| mutants, all / control | 85% / 70% | bank 29 of 30 / 20 of 20; top 26 of 30 / 17 of 20 | sign-off B9, A5 |
| setup at SS, bank | 0 ps | -0.5 ps, 1 endpoint | B9 |
| setup at SS, top | 0 ps | -52 ps, 20 ring endpoints (bank 3 to bank 4) | A5 rerun |
| hold, bank | 0 ps | +12.6 ps (FF) | B9 |
| hold, top | 0 ps | met in func and mbist; -331 ps (SS) in shift and capture, 66 paths into the TAP | A5 |
| flat setup / hold at SS | 0 ps | -169 ps (func, before c0b8f23) / -331 ps (shift) | `scripts/flat_timing.py` on A5 and B9 |
| clock insertion, flat | at most 600 ps | 460 to 619 ps at SS, 295 to 432 ps at FF | same |
| clock skew, flat | at most 100 ps | 158 ps SS, 139 ps TT, 137 ps FF | same |
| clock-pin slew | 60 ps at TT | 49 ps | same |
| slew | 320 ps | bank 365 ps on 20 pins; top 1.665 ns on `test_mode` | B9, A5 |
| SLVT share | at most 28% | bank 17.3%, top 0%, flat 12.9% of cells | `scripts/check_physical.py` |
| partition utilization | 53% | 60.5% | same |
| top channels | at most 12 um | 5.98 to 6.03 um | same |
| global-route overflow, routing markers, DRC deck | 0 | 0, 0 and pass at both levels (the deck ran on 36 of 108 windows of the bank and 226 of 1,128 of the top) | B9, A5 |
| IR drop at 1.25 x workload | 3% stacked (2.25% top, 0.75% bank) | bank 0.43%; top 21.3% VSS, 5.3% VDD; stacked 21.7% | `scripts/ir_scaling.py` on B9 and the A5 rerun |
| scan chains within 2% | 2% | 1,118 to 1,119 flops flat (0.09%); bank 763, 763, 762, 762 | `scripts/scan_chains.py` |
| scan hops | 30 um except across a lockup latch | bank 29.6 um; top 113 hops over, longest 142.5 um | same |
| scan flush and BIST on final netlists | pass | pass, stuck cell found at its address and bit | `scripts/gate_sim.py` |
| four-state run after reset | no unknown control output | pass | `scripts/four_state.sh` |

## Status

Closed:

- specification, interface and review table ([doc/](doc/)); reference model and self-checking
  bench, with directed bank cases that catch three more bank mutants;
- RTL of both levels, frozen at b10f8c3;
- scan: SDFH swap, chains stitched by placement and ordered again after detailed placement, with
  DLLx1 lockup latches into and out of each bank and on the TAP's branch; hand-off file
  `scan_chains.json` written by `scripts/scan_chains.py`;
- clock trees with the SRAM and bank clock pins off the macro tree, the banks driven by trimmed
  buffer strings;
- both levels routed with fill to GDS, no overflow and no DRC marker; bank timing views from the
  routed bank, one corner a session, from an SDC mode without `set_driving_cell`;
- sign-off run in full on both levels; the project's own checks written and each seen to fail on
  a bad input: flat timing and clock, scan chains, gate-level flush and BIST, four-state run,
  SLVT, utilization and channels, IR scaling.

Open, with the reason (rows in [signoff/pending](signoff/pending)):

- top setup: the ring from bank 3 to bank 4 misses by 52 ps, of which 14 ps were clock skew that
  the trimmed strings remove (run A6); the rest needs tighter ring budgets in the bank;
- top hold in the test modes: -331 ps into the TAP's flops, whose branch is balanced only for tck;
- flat clock: insertion 619 ps at SS and skew of about 140 to 160 ps at every corner;
- slew: 20 pins of the bank's pass stage at 365 ps, and the top's case-analysis nets
  (`test_mode` at 1.665 ns) left unbuffered by repair;
- bank setup -0.5 ps on one endpoint, and bank utilization 60.5% against 53%;
- 113 scan hops over 30 um at the top;
- equiv and rtl at the top: 24 bank scan inputs rewired by the stitch (tool: `[[inserted]]` takes
  ports only), and the TAP encoding fixed in b10f8c3 but not yet in a layout;
- the top's layout is older than b10f8c3 and the trimmed strings (019b703), so it must be rebuilt;
- an ECO stage on the routed database was tried and crashed the router; there is none yet;
- top IR drop: 17.0% on VSS at the workload (21.3% scaled), along the spine's first row above
  bank 0, whose VSS rail has no via to the straps there because it lies on the edge of the bank
  grid's halo; 4.2% on VDD. The flow now starts the rows 1.0 um from the banks, which a floorplan
  of the top shows giving those rails their vias; the drop has not been measured again.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage` and `--only mutants` on
both levels, takes the bank through placement (with the scan stitch), runs
`signoff run --early` on the placed bank and on the synthesized top, and holds
the placed bank to its floorplan and scan targets with
`scripts/check_floorplan.py`. On 15 cores it took 23 minutes (commit d5ff3ed, on a clean clone
with an empty HOME).

    make signoff

builds both levels from RTL to GDS, writes the bank's views, runs `signoff run`
on both levels and then the project's own checks (`own-checks`). It runs
outside CI; from these runs we expect about three and a half hours on eight
cores. It has not yet run end to end from a clean checkout: runs B9 and A5 were
made stage by stage with the same targets, and the own checks were run one by
one with the commands that `own-checks` holds. The flow stages are also
reachable one at a time with `make -f flow/flow.mk bank-synth ... bank-finish
bank-views top-synth ... top-finish`. `build/` may be a link to a cache folder;
everything in it is rebuilt from committed files.

Each own check is seen to fail on a bad input, for example

    openroad -python -exit scripts/check_floorplan.py esu_bank \
        build/flow/esu_bank/results/asap7/esu_bank/base/3_place.odb \
        --floorplan tests/cases/floorplan_ring_in_east.py

and the cases under `tests/cases/` and the records under `runs/` give the
others.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the
project's sign-off, together with OpenROAD-flow-scripts and the ASAP7 platform
in `$FLOW_HOME`, OpenROAD and OpenSTA (`sta`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3 with numpy. Nothing else is
installed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, four-state bench, gate-level benches, the SRAM model with an injectable fault, generated vectors |
| model/ | reference model and vector generator |
| constraints/ | SDC per level and mode (func, mbist, shift, capture) |
| flow/ | ORFS settings, floorplan generator, power grids, Tcl hooks, scan stitch |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| runs/ | run table, run records and pictures |
| doc/ | specification, interface, design review |
| tests/cases/ | inputs written by the project for its own checks |
