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

![routed top level, run C1](runs/elorn_esu_routed.png)

The design is **not signed off**. A clean rebuild (run C1: `make signoff` from an empty build
folder, commits a21bcd2 to 4f321dc, see [runs/closure.rst](runs/closure.rst), section Clean rebuild
C1) gave SIGNOFF FAIL at both levels. The bank failed on routing, DRC and LVS only because the ECO
step wrote its unchanged database back after an extraction that drops the router's patch shapes;
that is fixed (de48db6), and C1's routed bank is byte-identical to run B10's, which gives **SIGNOFF
PASS** (also under `--release`). The top `elorn_esu` misses setup by 53.5 ps at SS, hold by 0.1 ps
at FF and slew on 3 pins, and the flat checks miss clock insertion and skew; its IR drop now
passes (1.59% against 1.8%); every miss is
listed below and in [signoff/pending](signoff/pending). No release has been made.

## RTL freeze

The RTL is frozen at commit b10f8c3, and no RTL change has been made since. The column 2 aligners'
setup miss, once read as needing a pipeline register, comes from the clock balance between the
bank columns (runs/closure.rst, section Clock balance between columns).

## Outline

The outline is fixed at RTL freeze and held by `scripts/check_floorplan.py` (die area goals in the
limits):

| level | die | die area | goal | utilization after routing |
|---|---|---|---|---|
| `esu_bank` | 126.036 x 93.960 um | 11,842 um2 | 11,780 to 11,905 um2 | 51.7% (B10) |
| `elorn_esu` | 488.160 x 244.080 um | 119,150 um2 | 118,550 to 119,750 um2 | 67.5% with banks (A6, placed) |

## Targets and results

Top, flat and check figures come from the clean rebuild C1 (flow of 4f321dc), bank timing figures
from run B10 (flow of a68f9f2), whose routed database C1 rebuilt byte for byte. Function figures
come from the sign-off runs of B10 and C1. A6 figures are given where they changed.

| target | specification | measured | source |
|---|---|---|---|
| spread data, elements per 100 cycles | at least 800 | 800 | bench `test=workload` |
| one segment, elements per 100 cycles | at least 400 | 400 | bench `test=workload` |
| latency after the last deposit | at most 96 cycles | 93 | bench |
| bench runs | all pass | every run at both levels and on both netlists (gatesim) | sign-off B10, C1 |
| coverage, lines / branches | 90% / 90% | 98.4% / 97.8% (bank run) | sign-off B10 |
| bank setup / hold | 0 ps | +6.6 ps (SS) / +15.8 ps (FF), all modes | B10 |
| top setup at SS | 0 ps | -53.5 ps, column 2's aligner port registers from column 0's clock group (A6 -38.8) | C1 |
| top hold | 0 ps | -0.1 ps at FF in every mode (A6 -7.6 func, -11.5 shift and capture) | C1 |
| flat setup / hold | 0 ps | -53.5 ps SS (155 endpoints) / -3.3 ps FF (one path) | flat, C1 |
| clock insertion, flat | at most 600 ps | 603 to 744 ps SS, 483 to 599 TT, 414 to 520 FF | flat, C1 |
| clock skew, flat | at most 100 ps | 141 ps SS, 116 ps TT, 106 ps FF (A6 160, 134, 124) | flat, C1 |
| clock-pin slew | 60 ps at TT | 35.9 ps | flat, C1 |
| slew | 320 ps | bank 270 ps; top 340 ps on 3 pins of column 2's aligners (A6 466 on 48) | B10, C1 |
| ring hops | close in one cycle | bank sender 139 ps of its 170 ps share; no flat miss on a ring path | B10, flat |
| SLVT share | at most 28% | bank 18.1%, top 0%, flat 13.2% of cells | `scripts/check_physical.py` |
| top channels | at most 12 um | 6.01 um | same |
| hold buffers | fewer, by cause | bank 6,048 -> 3,745; top 10,391 -> 10,130 | `scripts/hold_buffers.py`, C1 |
| routing | no overflow, no marker | 0 and 0 at both levels in the flow; sign-off's routing and DRC pass on B10 and fail on C1's bank after the ECO step's write-back (fixed in de48db6) | B10, C1 |
| IR drop at the workload (estimate) | bank 0.6%, top 1.8% | bank 0.24%; top 1.59% VDD, 1.55% VSS (A6 2.09% VDD); stacked at 1.25 times 2.29% / 2.24% against 3% | B10, C1 (`--only power,ir`) |
| scan chains within 2% | 2% | 1,117 to 1,118 flops flat; bank 763, 763, 762, 762 | `scripts/scan_chains.py`, C1 |
| scan hops | 30 um except across a lockup latch | bank 28.8 um; top 65 hops over, longest 290.3 um (A6 53, 82.2) | same, C1 |
| scan flush and BIST on final netlists | pass | flush passes on all 24 chains and the bank's 4; BIST passes on good memories and reports the stuck cell at a7 bit 46 | `scripts/gate_sim.py`, C1 |

## Status

Closed:

- the locked outline and sizes, held by `scripts/check_floorplan.py`;
- the ring budget (design review T1) and the clock plan's review (rows K1 to K10);
- bank setup and slew, with a fanout cap for the flow's estimate (runs/wire_rc.rst), and bank hold
  buffers cut by 38%;
- top equivalence and RTL checks: each bank chain keeps its scan_in driver from the RTL;
- the top's `test_mode` slew, its supply ports, its scan_in crossing entry and input buffers;
- top IR drop: each bump pad now covers two M9 straps of its net, and VDD fell from 2.09% to
  1.59% (C1, an estimate on the abstract SRAM model);
- top hold in the test modes (TAP start toggle), by a hold repair with `test_mode` at 1 (C1);
- chain 0: the TAP's falling-edge TDO flop behind bank 0's closing latch is a full stage, and the
  gate-level flush, with latch outputs delayed by 1 ps, passes all 24 chains (C1);
- the clean rebuild's flow repeats B10's bank byte for byte and A7's top global route;
- the hand-off build (`make handoff`) on C1: its checker passed 47 of 47 items.

Open, with the reason (rows in [signoff/pending](signoff/pending)):

- top and flat setup -53.5 ps at SS: the bank pins and register groups are now balanced to one
  target, but on the flow's estimate, and column 2's branch routes about 40 ps early; the 5% derate
  on 450 ps of unshared clock adds 45 ps (runs/closure.rst, Clean rebuild C1);
- clock insertion 603 to 744 ps at SS against 600 and skew 141 / 116 / 106 ps against 100; the
  trunk from the corner pin takes about 290 ps and the bank's tree 235 ps;
- hold -0.1 ps at FF at the top and -3.3 ps flat;
- slew on 3 pins of column 2's aligners (340 ps);
- 65 scan hops over 30 um at the top, longest 290.3 um, up from A6 and not traced;
- the ECO step stops at its first repair at the top (RSZ-0074), so it has not completed a repair
  on any level; on the bank it had nothing to repair, and it wrote the database back in a form
  that failed sign-off (fixed in de48db6, not yet in a sign-off run);
- no sign-off of C1 passes, and no release has been made.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage` and `--only mutants` on
both levels, takes the bank through placement (with the scan stitch), runs
`signoff run --early` on the placed bank and on the synthesized top, and holds
the placed bank to its floorplan and scan targets with
`scripts/check_floorplan.py`. On 15 cores it took 24 minutes on a clean clone of e7d2f64 with an empty
HOME. The commits after it change documents, records, the picture, two pending rows of the IR
check and `scripts/outline.py`, none of which `make ci` reads.

    make signoff

builds both levels from RTL to GDS with the ECO stage, writes the bank's views, signs off the bank
and then, side by side, the top, the project's own checks (`own-checks`) and the hand-off build
(`handoff`), and last scales the IR drop (`ir-scaling`). Run it without `-j`. It runs outside CI.
Its first run from an empty folder (C1, about four hours on eight cores) is recorded in
runs/closure.rst with the steps that were run by hand after the top's ECO step stopped. The flow stages are also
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
