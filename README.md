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

![routed top level, run D2 (flow/scripts/routed_picture.tcl on its 6_final.odb)](runs/elorn_esu_routed.png)

Release 1.0 (commit e6c4b50, run C5) is signed off at both levels: `esu_bank` and `elorn_esu` give
**SIGNOFF PASS**, each also under `signoff run --release`. Its own flat timing misses clock
insertion (754.0 ps at SS against 600) and skew (127.1 ps against 100), listed below; release 1.0 is
the signed-off block with those misses, not a block that meets every target.

Run D2 is the latest clean rebuild: `make signoff` from an empty build folder at 13fc037, with the
bank tree of SLVT buffers behind one pin buffer, the SLVT trunk and the trunk's padding fix. Its bank
gives **SIGNOFF PASS** (29 passed, setup +25.3 ps, hold +11.1 ps, 20.34 mW), also under `signoff run
--release`. Its top gives **SIGNOFF FAIL** on one item class: `clocks` fails `port_skew` for one
port register (`g_column[2].u_align_column/port_chunk[38]`, behind `scan_out[14]`, 64.0 ps from the
port registers' mean at SS against 47.2), while every other check, setup and hold (slack 60 of 60),
DRC and LVS included, passes. So D2 is not signed off at the top. Flat over both levels, D2's clock
insertion meets 600 ps for the first time (435.4 to 582.5 ps at SS), but skew is 147.1 ps at SS and
flat setup misses by -22.8 ps on input paths into the west column: routing moved the trunk's strings
against their estimate (the west string about 38 ps early, column 0's padding wire late by coupling
to the trunk's own wire), and the ECO step's trim balances only the bank taps. Records:
runs/closure.rst, section Clean rebuild D2.

Run D1 (247fecc, the older clock) is the previous clean rebuild: SIGNOFF PASS at both levels, and
every own check passes except flat insertion (754.3 ps) and skew (128.7 ps) (section Clean rebuild
D1). C4, C5 and C6 are recorded in the sections of their names.

## RTL freeze

The RTL is frozen at commit b10f8c3, and no RTL change has been made since. The column 2 aligners'
setup miss, once read as needing a pipeline register, comes from the clock balance between the
bank columns (runs/closure.rst, section Clock balance between columns).

## Outline

The outline is fixed at RTL freeze and held by `scripts/check_floorplan.py` (die area goals in the
limits):

| level | die | die area | goal | utilization after routing |
|---|---|---|---|---|
| `esu_bank` | 126.036 x 93.960 um | 11,842 um2 | 11,780 to 11,905 um2 | 51.7% (C5) |
| `elorn_esu` | 488.160 x 244.080 um | 119,150 um2 | 118,550 to 119,750 um2 | 68.4% with banks (C5) |

## Targets and results

Figures come from run C5 (flow of e6c4b50, layout of the clean rebuild C4 with its second ECO
round) and its sign-off runs, or from the run named. C5's bank is byte-identical to B10's, C1's,
C2's and C4's.

| target | specification | measured | source |
|---|---|---|---|
| spread data, elements per 100 cycles | at least 800 | 800 | bench `test=workload` |
| one segment, elements per 100 cycles | at least 400 | 400 | bench `test=workload` |
| latency after the last deposit | at most 96 cycles | 93 | bench |
| bench runs | all pass | every run at both levels and on both netlists (gatesim) | sign-off C5 |
| coverage, lines / branches | 90% / 90% | 99.4% / 98.9% (top run) | sign-off C5 |
| bank setup / hold | 0 ps | +6.6 ps (SS) / +15.8 ps (FF), all modes | sign-off C5 |
| top setup at SS | 0 ps | +1.2 ps, func and mbist (C3 before an ECO step -13.8, C2 -49.6, C1 -53.5, A6 -38.8) | sign-off C5 |
| top hold | 0 ps | +1.9 ps at FF, +19.3 at TT, +40.6 at SS; shift and capture +0.4 at FF (C3 +2.7, C2 -8.4 at FF) | sign-off C5 |
| flat setup / hold | 0 ps | -2.4 ps SS on one lockup latch's scan path that the top's sign-off passes / -5.1 ps FF (func), -2.3 (shift), -6.6 (capture) on `rst_n` and `res_ready` to their first registers; on C6 setup -3.5 ps SS on another lockup latch's scan path (bank 2 to `mem_context[11]`) / hold +5.4, +7.2, +4.6 ps FF | `scripts/flat_timing.py`, C5 and C6 |
| clock insertion, flat | at most 600 ps | 626.9 to 754.0 ps SS (rising edge 626.9 to 694.5), 503.2 to 585.6 TT, 427.5 to 506.4 FF | `scripts/flat_timing.py`, C5 |
| clock skew, flat | at most 100 ps | 127.1 ps SS, 82.4 TT, 78.9 FF over all sinks; at SS the rising-edge sinks span 67.6 ps and the rest is the lockup latches' falling edge (C2 129.8, 105.5, 102.3) | same |
| clock-pin slew | 60 ps at TT | 35.9 ps | same |
| slew | 320 ps | bank 270 ps; top 294.5 ps at SS (column 2's aligners), after the second ECO round put at LVT the one driver that C4 left at 323.2 ps (C3 359.3 on 5 pins, C2 375 on 8) | sign-off C5 |
| ring hops | close in one cycle | bank sender 139 ps of its 170 ps share; no flat miss on a ring path | B10, flat C2 |
| SLVT share | at most 28% | bank 18.1%, top 0%, flat 13.3% of cells | `scripts/check_physical.py`, C5 |
| top channels | at most 12 um | 6.01 um | same |
| hold buffers | fewer, by cause | bank 6,048 -> 3,745; top 10,420 (input 3,011, scan 6,228, internal 1,181) | `scripts/hold_buffers.py`, C4 and C5 |
| routing | no overflow, no marker | 0 and 0 at both levels; sign-off's routing passes at both levels | sign-off C5 |
| IR drop at the workload (estimate) | bank 0.6%, top 1.8% | bank 0.24%; top 1.59% VDD, 1.55% VSS; stacked at 1.25 times 2.29% / 2.24% (limit 3%, C4) | sign-off C5, `scripts/ir_scaling.py` C4 |
| scan chains within 2% | 2% | 1,117 to 1,118 flops flat; bank 763, 763, 762, 762 | `scripts/scan_chains.py`, C5 |
| scan hops | 30 um except across a lockup latch | bank 28.8 um; top 1 hop over, 35.3 um (C2: 65, longest 290.3 um) | same |
| scan flush and BIST on final netlists | pass | flush passes on all 24 chains and the bank's 4; BIST passes on good memories and reports the stuck cell at a7 bit 46 | `scripts/gate_sim.py`, C5 |

Run D2 (clean rebuild at 13fc037, the clock flow after release 1.0) reads, from its sign-off runs
and own checks:

| target | specification | D2 | source |
|---|---|---|---|
| bank setup / hold | 0 ps | +25.3 ps (SS) / +11.1 ps (FF) | sign-off D2, also `--release` |
| top setup / hold | 0 ps | +8.0 ps / +4.7 ps | sign-off D2 |
| port register skew at the top | 47.2 ps | 64.0 ps SS on one of 719 port registers (`port_chunk[38]`, column 2) | sign-off D2, `clocks` |
| flat setup / hold | 0 ps | -22.8 ps SS (func, mbist; input `res_ready`) / +4.7 ps FF, all modes | `scripts/flat_timing.py`, D2 |
| clock insertion, flat | at most 600 ps | 435.4 to 582.5 ps SS, 354.7 to 476.0 TT, 311.1 to 422.4 FF | same |
| clock skew, flat | at most 100 ps | 147.1 ps SS, 121.3 TT, 111.3 FF | same |
| clock-pin slew | 60 ps at TT | 46.0 ps | same |
| power at the workload | | bank 20.34 mW, top 162.98 mW | sign-off D2 |
| IR drop (estimate) | bank 0.6%, top 1.8%, stacked 3% at 1.25 times | bank 0.24%, top 1.57% / 1.53%; stacked 2.26% / 2.21% | sign-off D2, `scripts/ir_scaling.py` |
| SLVT share | at most 28% | bank 19.7%, top 0.1%, flat 14.4% of cells | `scripts/check_physical.py`, D2 |
| hold buffers | fewer, by cause | bank 3,372; top 10,490 (input 2,786, scan 6,383, internal 1,321) | `scripts/hold_buffers.py`, D2 |
| utilization after routing | | bank 51.0%, top 68.5% with banks | `scripts/outline.py`, D2 |
| scan hops | 30 um except across a lockup latch | top 1 hop over, 33.0 um (chain 10) | `scripts/scan_chains.py`, D2 |
| scan flush and BIST on final netlists | pass | pass (all chains, good memories and the stuck cell) | `scripts/gate_sim.py`, D2 |
| hand-off | all views read back | 47 of 47 checks pass | `make handoff`, D2 |

## Status

Closed:

- both levels signed off: SIGNOFF PASS for `esu_bank` and `elorn_esu` on run C5, each also under
  `signoff run --release`;
- the locked outline and sizes, held by `scripts/check_floorplan.py`;
- three surviving mutants answered by the bench (several stuck SRAM cells in `test=bistfault`, park
  and restore contexts in `test=contexts`): the top's draw 28 of 30 and 18 of 20 (was 26 and 17),
  the bank's 29 of 30 and 20 of 20; the five survivors left change no output that the
  specification lets a test see (runs/function_runs.rst); the new bench passes gate-level
  simulation on D2's synthesized and final netlists at both levels (signoff run --only gatesim in a
  clone of 8ecb38a on D2's build folder; D2's own sign-off ran the bench of 13fc037);
- the ring budget (design review T1) and the clock plan's review (rows K1 to K10);
- top setup and hold in every mode and corner in sign-off, after the ECO step (C5: setup +1.2 ps
  at SS, hold +1.9 ps at FF, +0.4 ps in shift and capture);
- slew at the top, by the second ECO round (one driver at LVT, no routing);
- the top's `test_mode` slew, its supply ports, its scan_in crossing entry and input buffers;
- IR drop: top 1.59% VDD and 1.55% VSS against 1.8%, bank 0.24% against 0.6% (C5's sign-off),
  and stacked at 1.25 times 2.29% against 3% (C4's `ir-scaling` on the same drop; on C5 that step
  lacked the plain top report, see Open); all are estimates on the abstract SRAM model;
- the gate-level flush of all 24 chains and the bank's 4, and BIST with a stuck cell read through
  the TAP, on C5's final netlists;
- the hand-off build (`make handoff`): its 47 checks pass on C5;
- the scan exception in func and mbist for the hop out of each bank's closing lockup latch, with
  its premise proved on the netlist by `scripts/scan_chains.py` (0975ab0);
- each level's GDS has its dates cleared at the finish, so a layout streamed again keeps the bytes
  that its sign-off judged (247fecc); D1's bank signs off on such a GDS;
- the flow repeats: the bank is byte-identical across B10, C1, C2, C4 and C5, and C4's top up to
  detailed routing is byte-identical to trial C3's.

Open, with the figure and the cause (rows in [signoff/pending](signoff/pending) for the project's
own checks):

- D2's top: `clocks` fails `port_skew` on one port register (`port_chunk[38]` of column 2's
  aligners, behind `scan_out[14]`: 64.0 ps from the port registers' mean at SS, 52.7 at TT, 48.3 at
  FF, against 47.2), so the top of D2 is SIGNOFF FAIL; the cause is the skew between the top's
  register groups (next item);
- flat clock skew on D2: 147.1 ps at SS, 121.3 TT, 111.3 FF (limit 100). Insertion meets 600 ps
  (435.4 to 582.5 ps at SS). The west register group arrives 50 to 70 ps before the banks after
  routing, though at the tree it lay within the banks' spread: the west string's M5 wires route faster than
  the estimate, column 0's padding wire runs beside the trunk's own M6 wire and couples to it
  (15.2 of 28.9 fF), and the ECO step's trim balances the bank taps only. Fix for the next run:
  trim the top's groups on the extraction too, and keep the padding off the trunk's track;
- flat setup on D2: -22.8 ps at SS in func and mbist on 66 endpoints, the worst from the input
  `res_ready` into the west column's result queue, whose clock is early (previous item); flat hold
  closes in every mode (+4.7 ps at FF);
- `signoff run --release` was not run on D2's top: it does not fit beside the plain top sign-off in
  the machine's memory, nor after it in the session;
- flat setup -2.4 ps at SS on one endpoint on C5, the half-cycle scan path from bank 4's closing
  lockup latch to the transport's `second_lanes[53]` SI. The top's sign-off, timing the bank by its
  model, passes it. On C6 that path passes and another misses by -3.5 ps, from bank 2's closing
  lockup latch to `g_column[0].u_align_column/mem_context[11]` SI, with no top cell on it for a
  threshold swap: flat timing reads these paths 3.6 to 6.3 ps worse than the top's sign-off.
  Since 0975ab0 func and mbist give that hop one shift period, because it carries data only in
  shift. On D1, flat setup and hold close in every mode (func +11.5 ps at SS, hold +5.4 ps func,
  +7.2 shift, +4.6 capture at FF), so this item is closed there;
- flat hold on C5: -5.1 ps at FF (func), -2.3 (shift), -6.6 (capture) on `res_ready` and `rst_n`:
  the input delays follow the mean register arrival, and flat timing, which sees the banks'
  registers, takes an earlier reference pin. Closed on C6 by 10 ps more input hold (+5.4, +7.2,
  +4.6 ps), and C6's sign-off passes;
- every routing in place on the routed top stops at DRT-1231 at a flop pin that no changed net
  reaches (C5 twice, C6 twice, and the bank once in a test), so the second ECO round now routes all
  nets from their guides (83 minutes at the top);
- top timing closes only by the ECO step's repair, with little margin (+1.2 ps setup, +0.4 ps
  hold);
- one scan hop of 35.3 um in chain 10 up to D1, 33.0 um in D2 (the stitch plans 23.3 um at most;
  placement moves the flops afterwards);
- wide trunk wires were studied and not adopted: the platform's extraction rules hold one width a
  layer, so no figure that rests on them can show a gain;
- `make signoff` on C5 did not finish clean: its plain top sign-off was killed by the kernel's
  out-of-memory killer while the top's release run ran beside it, and `ir-scaling` then failed for
  want of its report. The re-run by hand had not finished when this was written;
- C5 is not a run from an empty folder: it is C4's build folder with the changed stages redone.
  The stages before the ECO step are those of C4, which was.

## Release 1.0

Release 1.0 is commit e6c4b50: the RTL of b10f8c3, the flow with both ECO rounds, and the
constraints that run C5 was built and signed off with. Its layout is run C5's. The commits after it
change records and documents, the second ECO round (flat margins, the route from the guides and the
threshold swaps after it, e39857a to 5c6c8fc), `make layout`'s dating of files by their commits, a
touch of a passing ECO stage's result, the scan exception, the GDS dates, and, from 8d23c86, the
bank's clock tree and the top's trunk; a build at the head therefore gives neither C5's nor C6's
layout. Check out e6c4b50 to rebuild release 1.0. `signoff run --release` on C5 gives SIGNOFF PASS for both
levels (runs/closure.rst, section Second ECO round and run C5). It is released with the open items
above.

There is no later release. The head of main builds run D2's layout (its flow files are those of
13fc037), whose top fails `clocks` on one port register, so it is not released.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage` and `--only mutants` on
both levels, takes the bank through placement (with the scan stitch), runs
`signoff run --early` on the placed bank and on the synthesized top, and holds
the placed bank to its floorplan and scan targets with
`scripts/check_floorplan.py`. It passed on a clean clone of 1fa4c20 with an empty HOME in 20.5
minutes (on 04c5b84 in 22.5 minutes, on 13fc037 in 27, on 15 cores shared with flow runs); its lock
comparison was not applicable in that folder. Later commits are records.

    make signoff

builds both levels from RTL to GDS with the ECO stage (at the top, with its second round), writes the bank's views, signs off the bank
and then, side by side, the top, the project's own checks (`own-checks`) and the hand-off build
(`handoff`), and last scales the IR drop (`ir-scaling`). Run it without `-j`. It runs outside CI.
Its runs from an empty folder (C1, C2 and C4, five to six hours on eight cores) and C5, which
carried C4 on, and C6, which carried C5 on, are recorded in runs/closure.rst with any step that was
run by hand. A stage is redone when its inputs are newer, and a bank view or ECO result is copied
only when its content changed. `make layout` first dates each tracked file by the last commit that
changed it (`scripts/commit_dates.py`, which fails on a shallow clone), so a build folder kept from
an earlier checkout, or a checkout moved to a new commit, redoes only what the commits changed. The flow stages are also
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
