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

![routed top level, clean rebuild C2](runs/elorn_esu_routed.png)

The design is **not signed off**. The second clean rebuild (run C2: `make signoff` from an empty
build folder at 90ea0a6, see [runs/closure.rst](runs/closure.rst), section Clean rebuild C2) gives
**SIGNOFF PASS** for the bank `esu_bank`, also under `--release`, and leaves the top `elorn_esu`
open on slack and electrical only (`SIGNOFF OPEN elorn_esu (not signed off): 28 passed; open:
slack, electrical`): setup misses by 49.6 ps at SS between column 0's and column 2's
clock groups, hold by 8.4 ps at FF, and slew reaches 375 ps on column 2's aligners. The flat checks
miss clock insertion and skew. The top's ECO step ran to its end for the first time but made setup
worse (HB1xp67 hold cells on a long wire), so C2's top is the routed database from before it, and
the steps after the layout were run by hand as `make signoff` runs them. Every miss is listed below
and in [signoff/pending](signoff/pending). No release has been made.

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

Figures come from the clean rebuild C2 (flow of 90ea0a6) and its sign-off runs, unless another run
is named. C2's routed bank is byte-identical to run B10's and C1's.

| target | specification | measured | source |
|---|---|---|---|
| spread data, elements per 100 cycles | at least 800 | 800 | bench `test=workload` |
| one segment, elements per 100 cycles | at least 400 | 400 | bench `test=workload` |
| latency after the last deposit | at most 96 cycles | 93 | bench |
| bench runs | all pass | every run at both levels and on both netlists (gatesim) | sign-off C2 |
| coverage, lines / branches | 90% / 90% | 98.4% / 97.8% (bank run) | sign-off C2 |
| bank setup / hold | 0 ps | +6.6 ps (SS) / +15.8 ps (FF), all modes | sign-off C2 |
| top setup at SS | 0 ps | -49.6 ps, 112 endpoints, column 0's transport to column 2's aligner port registers (C1 -53.5, A6 -38.8) | sign-off C2 |
| top hold at FF | 0 ps | -8.4 ps in every mode, column 2's aligner scan path (C1 -0.1) | sign-off C2 |
| flat setup / hold | 0 ps | -49.6 ps SS (112 endpoints) / -8.4 ps FF (12) | `scripts/flat_timing.py`, C2 |
| clock insertion, flat | at most 600 ps | 621.7 to 751.5 ps SS, 495.8 to 601.3 TT, 419.2 to 521.5 FF | same |
| clock skew, flat | at most 100 ps | 129.8 ps SS, 105.5 ps TT, 102.3 ps FF (C1 141, 116, 106) | same |
| clock-pin slew | 60 ps at TT | 35.9 ps | same |
| slew | 320 ps | bank 270 ps; top 375 ps on column 2's aligners (C1 340) | sign-off B10, C2 |
| ring hops | close in one cycle | bank sender 139 ps of its 170 ps share; no flat miss on a ring path | B10, flat C2 |
| SLVT share | at most 28% | bank 18.1%, top 0%, flat 13.3% of cells | `scripts/check_physical.py`, C2 |
| top channels | at most 12 um | 6.01 um | same |
| hold buffers | fewer, by cause | bank 6,048 -> 3,745; top 10,391 (A5) -> 10,319 (input 2,755, scan 6,108, internal 1,456) | `scripts/hold_buffers.py`, C2 |
| routing | no overflow, no marker | 0 and 0 at both levels; sign-off's routing passes at both levels | sign-off C2 |
| IR drop at the workload (estimate) | bank 0.6%, top 1.8% | bank 0.24%; top 1.59% VDD, 1.55% VSS | sign-off C2 |
| scan chains within 2% | 2% | 1,117 to 1,118 flops flat; bank 763, 763, 762, 762 | `scripts/scan_chains.py`, C2 |
| scan hops | 30 um except across a lockup latch | bank 28.8 um; top 65 hops over, longest 290.3 um; with the new planner (trial C3, placed) 1 hop over, 34.9 um | same |
| scan flush and BIST on final netlists | pass | flush passes on all 24 chains and the bank's 4; BIST passes on good memories and reports the stuck cell at a7 bit 46 | `scripts/gate_sim.py`, C2 |

## Status

Closed:

- the locked outline and sizes, held by `scripts/check_floorplan.py`;
- the ring budget (design review T1) and the clock plan's review (rows K1 to K10);
- the bank: SIGNOFF PASS on the clean rebuild C2, also under `--release`, with bank hold buffers
  cut by 38% since B9;
- at the top, every sign-off check but slack and electrical, DRC, LVS and levels among them (C2);
- the top's `test_mode` slew, its supply ports, its scan_in crossing entry and input buffers;
- top IR drop: 1.59% VDD and 1.55% VSS against 1.8% (C2, an estimate on the abstract SRAM model);
- chain 0 and the gate-level flush of all 24 chains, and BIST with a stuck cell read through the
  TAP, on C2's final netlists;
- the flow repeats: C2's bank is byte-identical to B10's and C1's;
- the ECO step's global route before repair (RSZ-0074 on C1): its repair now runs to its end, on
  a forced bank trial with no routing violation after it.

Open, with the reason (rows in [signoff/pending](signoff/pending)):

- top and flat setup -49.6 ps at SS (112 endpoints) between column 0's transport and column 2's
  aligner port registers. The trunk was balanced on the flow's estimate, which prices every clock
  wire as M5; routed, two light-load trunk stages run 16 and 19 ps faster than estimated, so column
  2's branch arrives 30 ps early against 8 to 13 ps for the others (runs/closure.rst, C2). The 5%
  derate on the clock that the two groups do not share adds about 45 ps. The next step is a
  balance after global routing on layer-aware parasitics. Three designs of the tree have missed
  this target (A6 -38.8, C1 -53.5, C2 -49.6 ps);
- clock insertion 621.7 to 751.5 ps at SS against 600 and skew 129.8 / 105.5 / 102.3 ps against
  100: the trunk from the corner pin takes about 290 ps and the bank's tree 235 ps;
- hold -8.4 ps at FF on column 2's aligner scan path, at the top and flat;
- slew up to 375 ps on column 2's aligners;
- 65 scan hops over 30 um at the top in C2 (longest 290.3 um). The cause is found, and the new
  planner (f1670ca) leaves 1 hop of 34.9 um on trial C3's placement; it has not been routed;
- the ECO step at the top made setup worse (-179.8 ps), by HB1xp67 hold cells that the session
  did not leave out. The fixes (the flow's cell list, and no worse result kept) are committed and
  have not been through a run;
- no release has been made.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage` and `--only mutants` on
both levels, takes the bank through placement (with the scan stitch), runs
`signoff run --early` on the placed bank and on the synthesized top, and holds
the placed bank to its floorplan and scan targets with
`scripts/check_floorplan.py`. On 15 cores it took 24 minutes on a clean clone of 54f6068 with an
empty HOME. The commits after it change documents, records, the picture and the texts of the
pending rows, none of which `make ci` reads.

    make signoff

builds both levels from RTL to GDS with the ECO stage, writes the bank's views, signs off the bank
and then, side by side, the top, the project's own checks (`own-checks`) and the hand-off build
(`handoff`), and last scales the IR drop (`ir-scaling`). Run it without `-j`. It runs outside CI.
Its runs from an empty folder (C1 and C2, about five hours on eight cores) are recorded in
runs/closure.rst with the steps that were run by hand: in C2, the top was finished from its
routed database after its ECO step made timing worse. The flow stages are also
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
