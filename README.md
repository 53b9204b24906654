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

![routed top level, trial C3 (flow/scripts/routed_picture.tcl on its 6_final.odb)](runs/elorn_esu_routed.png)

The design is **not signed off**. The last complete clean rebuild (run C2: `make signoff` from an
empty build folder at 90ea0a6, see [runs/closure.rst](runs/closure.rst), section Clean rebuild C2)
gives **SIGNOFF PASS** for the bank `esu_bank`, also under `--release`, and leaves the top
`elorn_esu` open on slack and electrical (setup -49.6 ps at SS, hold -8.4 ps at FF, slew 375 ps).
Trial C3 (the same flow with the region scan planner, routed and signed off without an ECO step;
section Trial C3) brings the top to setup -13.8 ps at SS on 12 endpoints, hold met in every mode
and corner (+2.7 ps at FF), slew 359 ps on 5 pins and one scan hop over 30 um (35.3 um), with every
other sign-off check passing but `record`, whose file then held an older run's figures and now
holds C3's. A dry run of the reworked ECO step on C3's routed database repairs the slew misses and
brings setup to -3.1 ps in the step's own timing; it has not yet been through detailed routing. The
clean rebuild C4 (`make signoff` from an empty folder, started at b5bdaee; its checkout was moved to
e676b84, which changes only the ECO script, before its top reached the ECO step, and to 9c7e5bf,
which changes records, before sign-off) reproduced C3's layout stage by stage, and its ECO step,
the first routed run of the reworked step, took the top to setup +1.2 ps, hold +6.6 ps and one
slew miss (323.2 ps) on the step's own extraction. C4's sign-off gives **SIGNOFF PASS** for the
bank, and at the top passes every setup and hold item in every mode and corner (setup +1.2 ps at
SS, hold +1.9 ps at FF, +0.4 ps in shift and capture at FF); its slack check failed only because
the pending row for it had nothing left to cover (removed in c424f4a), and electrical stays open on
one pin at 323.2 ps against 320 ps. Signed off again from a clean clone of c424f4a on C4's build
folder, the top reads `SIGNOFF OPEN elorn_esu (not signed off): 29 passed; open: electrical`
(section Clean rebuild C4). Every miss is listed below and in
[signoff/pending](signoff/pending). No release has been made.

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

Figures come from the clean rebuild C2 (flow of 90ea0a6) and its sign-off runs, or from trial C3
(top placed at f1670ca, tree and routing at 12cd3d5, no ECO step) where named. C2's routed bank is
byte-identical to run B10's and C1's, and C3 uses it.

| target | specification | measured | source |
|---|---|---|---|
| spread data, elements per 100 cycles | at least 800 | 800 | bench `test=workload` |
| one segment, elements per 100 cycles | at least 400 | 400 | bench `test=workload` |
| latency after the last deposit | at most 96 cycles | 93 | bench |
| bench runs | all pass | every run at both levels and on both netlists (gatesim) | sign-off C2, C3 |
| coverage, lines / branches | 90% / 90% | 99.4% / 98.9% (top run) | sign-off C3 |
| bank setup / hold | 0 ps | +6.6 ps (SS) / +15.8 ps (FF), all modes | sign-off C2 |
| top setup at SS | 0 ps | +1.2 ps, func and mbist (C3 before an ECO step -13.8, C2 -49.6, C1 -53.5, A6 -38.8) | sign-off C4 |
| top hold | 0 ps | +1.9 ps at FF, +19.3 at TT, +40.6 at SS; shift and capture +0.4 at FF (C3 +2.7, C2 -8.4 at FF) | sign-off C4 |
| flat setup / hold | 0 ps | -2.4 ps SS on one lockup latch's scan path that the top's sign-off passes / -5.1 ps FF (func), -6.6 (capture) on `rst_n` and `res_ready` to their first registers | `scripts/flat_timing.py`, C4 |
| clock insertion, flat | at most 600 ps | 626.9 to 754.0 ps SS (rising edge 626.9 to 694.5), 503.2 to 585.6 TT, 427.5 to 506.4 FF | same |
| clock skew, flat | at most 100 ps | 127.1 ps SS, 82.4 TT, 78.9 FF over all sinks; at SS the rising-edge sinks span 67.6 ps and the rest is the lockup latches' falling edge (C2 129.8, 105.5, 102.3) | same |
| clock-pin slew | 60 ps at TT | 35.9 ps | same |
| slew | 320 ps | bank 270 ps; top 323.2 ps on 1 pin of column 2's aligners after the ECO step (C3 359.3 on 5, C2 375 on 8) | sign-off B10, C4 |
| ring hops | close in one cycle | bank sender 139 ps of its 170 ps share; no flat miss on a ring path | B10, flat C2 |
| SLVT share | at most 28% | bank 18.1%, top 0%, flat 13.3% of cells | `scripts/check_physical.py`, C3 |
| top channels | at most 12 um | 6.01 um | same |
| hold buffers | fewer, by cause | bank 6,048 -> 3,745; top 10,420 (input 3,011, scan 6,228, internal 1,181) | `scripts/hold_buffers.py`, C3 |
| routing | no overflow, no marker | 0 and 0 at both levels; sign-off's routing passes at both levels | sign-off C2, C3 |
| IR drop at the workload (estimate) | bank 0.6%, top 1.8% | bank 0.24%; top 1.59% VDD, 1.55% VSS; stacked at 1.25 times 2.29% / 2.24% (limit 3%) | sign-off C3, `scripts/ir_scaling.py` |
| scan chains within 2% | 2% | 1,117 to 1,118 flops flat; bank 763, 763, 762, 762 | `scripts/scan_chains.py`, C3 |
| scan hops | 30 um except across a lockup latch | bank 28.8 um; top 1 hop over, 35.3 um (C2: 65, longest 290.3 um) | same |
| scan flush and BIST on final netlists | pass | flush passes on all 24 chains and the bank's 4; BIST passes on good memories and reports the stuck cell at a7 bit 46 | `scripts/gate_sim.py`, C3 |

## Status

Closed:

- the locked outline and sizes, held by `scripts/check_floorplan.py`;
- the ring budget (design review T1) and the clock plan's review (rows K1 to K10);
- the bank: SIGNOFF PASS on the clean rebuild C2, also under `--release`, with bank hold buffers
  cut by 38% since B9;
- at the top, every sign-off check but slack and electrical, DRC, LVS and levels among them (C2,
  and C3 but for `record`);
- top setup and hold in every mode and corner in sign-off, after the ECO step (C4; C3 before an
  ECO step missed setup by 13.8 ps, C2 missed both);
- the top's `test_mode` slew, its supply ports, its scan_in crossing entry and input buffers;
- top IR drop: 1.59% VDD and 1.55% VSS against 1.8% (C2 and C3, an estimate on the abstract SRAM
  model);
- chain 0 and the gate-level flush of all 24 chains, and BIST with a stuck cell read through the
  TAP, on C2's and C3's final netlists;
- the flow repeats: C2's bank is byte-identical to B10's and C1's, and C4's top placement and tree
  to C3's;
- scan hops at the top: 1 over 30 um (35.3 um) with the region planner, against 65 (C3, routed).

Open, with the reason (rows in [signoff/pending](signoff/pending)):

- top timing closes only by the ECO step's repair and with little margin (C4: setup +1.2 ps at
  SS, hold +0.4 ps in shift at FF). Before it the top misses setup by 13.8 ps (C3): on the
  extraction column 2's bank pins arrive 26.9 ps and column 0's 23.2 ps before column 1's, because
  the trunk is balanced on the flow's estimate. The step measures the taps on the extraction and
  adds a stage only where setup does not suffer; none qualified, because column 2's bank launches
  a half-cycle scan path from its lockup latch into column 0's aligners;
- slew 323.2 ps on one pin of column 2's aligners after C4's ECO step (limit 320), which are placed
  over column 1's spine;
- clock insertion 625 to 753 ps at SS against 600; skew 127.8 ps at SS against 100 over all
  sinks, 65.5 ps over the rising-edge sinks;
- flat hold -7.1 ps at FF on two input-port paths that the top's sign-off reads at +2.7 and +3.0
  ps: the input delays follow the mean register arrival, and flat timing, which sees the banks'
  registers, takes a reference pin 9.8 ps earlier than the top's sign-off does;
- one scan hop of 35.3 um (chain 10);
- column 0's tap driver stands one padding pitch from its tap (135 um of wire, about 50 ps at SS),
  from a parity slip in `clock_trunk.tcl` that C3 and C4 carry;
- no release has been made.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage` and `--only mutants` on
both levels, takes the bank through placement (with the scan stitch), runs
`signoff run --early` on the placed bank and on the synthesized top, and holds
the placed bank to its floorplan and scan targets with
`scripts/check_floorplan.py`. It passed in 28 minutes on a clean clone of 7b57fcb with an empty
HOME, on 15 cores shared with a flow run. The commits after it change only documents, records and
the wording of pending rows.

    make signoff

builds both levels from RTL to GDS with the ECO stage, writes the bank's views, signs off the bank
and then, side by side, the top, the project's own checks (`own-checks`) and the hand-off build
(`handoff`), and last scales the IR drop (`ir-scaling`). Run it without `-j`. It runs outside CI.
Its runs from an empty folder (C1 and C2, about five hours on eight cores; C4 under way) are recorded in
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
