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

The design is **not signed off**. The bank `esu_bank` gives **SIGNOFF PASS** (run B10, also
under `--release`, 29 checks). The top `elorn_esu` fails on setup, slew and IR drop (run A6, on
B10's views; under `--release` 27 checks pass and ir, slack and electrical fail),
and the flat checks fail on clock insertion, skew and a few paths; every miss is listed below and
in [signoff/pending](signoff/pending). Neither level comes from a clean rebuild: `make signoff`
has not yet run from an empty checkout. The record of this pass is
[runs/closure.rst](runs/closure.rst), and of the first one [runs/first_pass.rst](runs/first_pass.rst).

## RTL freeze

The RTL is frozen at commit b10f8c3. Any later RTL change needs a reason from a report, a review or
a failing test, named in its commit. None was made in this pass. The column 2 aligners' setup miss
(runs/closure.rst, placement) is the first report that asks for one: a register between the spine
broadcast and the aligner logic.

## Outline

The outline is fixed at RTL freeze and held by `scripts/check_floorplan.py` (die area goals in the
limits):

| level | die | die area | goal | utilization after routing |
|---|---|---|---|---|
| `esu_bank` | 126.036 x 93.960 um | 11,842 um2 | 11,780 to 11,905 um2 | 51.7% (B10) |
| `elorn_esu` | 488.160 x 244.080 um | 119,150 um2 | 118,550 to 119,750 um2 | 67.5% with banks (A6, placed) |

## Targets and results

Bank figures come from run B10 (flow of a68f9f2, signed off with the configuration of 4b00edf), top
figures from run A6 (flow of 00bf39c with the finish of dfc3128) on B10's views, and flat figures
from `scripts/flat_timing.py` on A6 with B10. Function figures come from the sign-off runs of both.

| target | specification | measured | source |
|---|---|---|---|
| spread data, elements per 100 cycles | at least 800 | 800 | bench `test=workload` |
| one segment, elements per 100 cycles | at least 400 | 400 | bench `test=workload` |
| latency after the last deposit | at most 96 cycles | 93 | bench |
| bench runs | all pass | every run at both levels and on both netlists (gatesim) | sign-off B10, A6 |
| coverage, lines / branches | 90% / 90% | 98.4% / 97.8% (bank run) | sign-off B10 |
| bank setup / hold | 0 ps | +6.6 ps (SS) / +15.8 ps (FF), all modes | B10 |
| top setup at SS | 0 ps | -38.8 ps, 45 endpoints (transport to column 2 aligners) | A6 |
| top hold | 0 ps | -7.6 ps at FF (func, 4 scan paths); -11.5 ps at FF (shift, capture: TAP start toggle) | A6 |
| flat setup / hold | 0 ps | -38.8 ps SS / -11.5 ps FF | flat, A6 with B10 |
| clock insertion, flat | at most 600 ps | 570 to 730 ps SS, 455 to 589 TT, 386 to 509 FF | flat |
| clock skew, flat | at most 100 ps | 160 ps SS, 134 ps TT, 124 ps FF | flat |
| clock-pin slew | 60 ps at TT | 36 ps | flat |
| slew | 320 ps | bank 270 ps; top 466 ps on 48 pins of column 2's aligners | B10, A6 |
| ring hops | close in one cycle | bank sender 139 ps of its 170 ps share; no flat miss on a ring path | B10, flat |
| SLVT share | at most 28% | bank 18.1%, top 0%, flat 13.2% of cells | `scripts/check_physical.py` |
| top channels | at most 12 um | 6.01 um | same |
| hold buffers | fewer, by cause | bank 6,048 -> 3,745; top 10,391 -> 10,431 | `scripts/hold_buffers.py` |
| routing | no overflow, no marker | 0 and 0 at both levels; DRC deck passes at both (on 36 of 130 windows of the bank and 245 of 1,225 of the top) | B10, A6 |
| IR drop at the workload (estimate) | bank 0.6%, top 1.8% | bank 0.24%; top 2.09% VDD, VSS within | B10, A6 |
| scan chains within 2% | 2% | 1,117 to 1,118 flops flat; bank 763, 763, 762, 762 | `scripts/scan_chains.py` |
| scan hops | 30 um except across a lockup latch | bank 28.8 um; top 53 hops over, longest 82.2 um | same |
| scan flush and BIST on final netlists | pass | BIST passes with the stuck cell found at its address and bit; flush passes on 23 chains, chain 0 one cycle short | `scripts/gate_sim.py` |

## Status

Closed in this pass:

- the locked outline and sizes, held by `scripts/check_floorplan.py`;
- the ring budget (design review T1) and the clock plan's review (rows K1 to K10);
- bank setup and slew, with a fanout cap for the flow's estimate (runs/wire_rc.rst), and bank hold
  buffers cut by 38%;
- top equivalence and RTL checks: each bank chain keeps its scan_in driver from the RTL;
- the top's `test_mode` slew, its VSS drop, its supply ports and its scan_in crossing entry;
- the hand-off build (`make handoff`): it ran on B10 and A6 and its checker passed 47 of 47 items
  ([runs/handoff.rst](runs/handoff.rst)); doc/integration.rst still gives the first pass's figures
  in its body and says so at its head.

Open, with the reason (rows in [signoff/pending](signoff/pending)):

- top setup -38.8 ps: column 2's aligner logic follows the spine broadcast in the same cycle, and
  binding it to its own column made the path 930 ps too long; it needs a pipeline register (RTL);
- clock: the hand-drawn trunk read 30 ps of skew on its estimate but 160 ps flat once routed, with
  730 ps of insertion; the cause has not been traced;
- top hold at FF on four scan paths and on the TAP's start toggle in the test modes;
- top slew on 48 pins of column 2's aligners, and 19 scan_in ports without an input buffer (the
  stitch adds one from now on);
- top VDD drop 2.09% against 1.8%;
- 53 scan hops over 30 um at the top, and chain 0 one cycle short in the gate-level flush;
- the ECO stage converged in a forced trial on B10 but was stopped by its time limit, so it has not
  completed a repair;
- no clean rebuild and no release of the top.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage` and `--only mutants` on
both levels, takes the bank through placement (with the scan stitch), runs
`signoff run --early` on the placed bank and on the synthesized top, and holds
the placed bank to its floorplan and scan targets with
`scripts/check_floorplan.py`. On 15 cores it took 22 minutes (a clean clone of 5983db8 with an empty
HOME; the later commits change documents only).

    make signoff

builds both levels from RTL to GDS with the ECO stage, writes the bank's views, runs `signoff
run` on both levels, the project's own checks (`own-checks`) and the hand-off build (`handoff`).
It runs outside CI; from these runs we expect about three hours on eight cores. It has not yet run
end to end from a clean checkout: runs B10 and A6 were made stage by stage with the same targets,
and the own checks were run one by one with the commands that `own-checks` holds. The flow stages are also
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
