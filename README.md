# elorn-esu

elorn-esu is the exact FP64 vector-sum unit of a vector core. Every element is
aligned into a 2,352-bit fixed-point accumulator and added without loss, and
the sum is rounded once, in one of four modes, when its vector ends. It keeps
64 contexts, eight lanes a cycle, and is built in ASAP7 with
OpenROAD-flow-scripts at 943 ps (1.06 GHz at SS) as the top `elorn_esu` with
six copies of the hardened partition `esu_bank`, each holding two 256x64 SRAMs.
The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the plan review is in
[doc/design_review.rst](doc/design_review.rst) and the integration notes are in
[doc/integration.rst](doc/integration.rst).

![routed top level of release 1.1, run D3 (flow/scripts/routed_picture.tcl on its 6_final.odb)](runs/elorn_esu_routed.png)

## State

**The current RTL has no finished layout.** The RTL, constraints and scan stitch at this commit
(layout inputs unchanged since ec91172) mend the BIST control path, time `scan_en` in the capture
mode and change the scan stitch (section Changes since release 1.1). Their bank is signed off;
their top is not, since no layout of it has reached the end of the flow.

The last finished layout is **release 1.1 (commit 720f53b, run D3)**: `esu_bank` and `elorn_esu`
give **SIGNOFF PASS** under `signoff run --release` (29 and 30 checks), and every own check of the
project passes, flat timing over both levels included. D3 is not a rebuild from an empty folder:
it took every stage up to the top's detailed route from run D2, built from an empty folder at
13fc037 with the same inputs to those stages, and redid the top's ECO rounds, finish and sign-off.
Every layout figure in section Results is D3's, and none describes the current RTL
(runs/closure.rst, section Run D3).

Layouts of the current RTL:

| run | commit | from | how far | verdicts |
|---|---|---|---|---|
| E2 | 2d1eecd (RTL and constraints of 8cb46c7, the stitch before e24c5d1) | empty folder, 13 threads | finished | bank **SIGNOFF PASS** (29, also `--release`); top **SIGNOFF FAIL** on `crossings` and `slack` |
| E4 | ec91172 | E2's bank; top from synthesis, 12 threads | top routed with no violation; lost with its machine in the first ECO round | bank **SIGNOFF PASS** again at ee0fcc1 (29) |
| E5 | f5f8527 (layout inputs of ec91172) | empty folder; bank 13 threads, top 12 | bank finished; top routed with no violation and through its first ECO round; stopped in the second with the session, its build folder lost with the machine | bank **SIGNOFF PASS** under `--release` (29); top none |
| E6 | 86c2d3d (layout inputs of ec91172) | empty folder; bank 13 threads, top 12 up to global routing, then 15 | bank finished, byte-identical to E5's; top as E5's through global routing (scan chain check passes on it), routed with no violation; stopped with the session in its first ECO round's route | bank **SIGNOFF PASS** under `--release` (29); top none |

E2's top failed `crossings` because its stitch ended chain 0's TCK part on the done synchronizer's
first stage, and `slack` because `scan_en` reached the TAP's falling-edge flops, which get half a
test period in the capture mode, 321.7 ps late at SS (nine endpoints); its routed top also had
five scan hops over 30 um. The stitch of e24c5d1 and ec91172 and the flow bound of ec91172 answer
all three; on E4's placed top the scan chain check passed with no hop over 30 um. Whether they
hold on a routed, signed-off top is not yet shown (section Status, Open). Records:
runs/closure.rst, sections Run E2, Run E4, Run E5 and Run E6.

## Changes since release 1.1

- `rtl/esu_tap.sv` (8cb46c7): Update-IR, Update-DR and Test-Logic-Reset load the instruction, the
  macro select and the start toggle on the falling edge of TCK, as IEEE 1149.1 has it, so a TCK
  stopped low after Update-DR starts the run and an update that falls while `rst_n` is low starts
  none.
- `rtl/esu_mbist.sv` (8cb46c7): the BIST results clear only at a start, so BIST_STATUS reads zeros
  or the run's own result across `rst_n`.
- Constraints (8cb46c7): the capture mode at both levels leaves `scan_en` free with its 40% input
  delay; the bank's `scan_in` budget counts from the rising edge. The flow's mode bounds `scan_en`
  into the TAP's falling-edge flops by 1,150 ps (ec91172).
- Scan stitch (`flow/scripts/scan_stitch.py`, `scan_stitch.tcl`; e24c5d1, ec91172): flops are
  linked into groups at 28 um, the TAP's groups and any group beyond a gap get a lockup latch, no
  chain part ends on a synchronizer's first stage, and each pass removes the lockup latches that
  its plan no longer names.
- Own checks (b1d1ea3, ee0fcc1): `scripts/scan_chains.py` checks that every lockup latch is on a
  chain, on the placed and the routed top, and fails on a pending row under which nothing fails.

The bench answers the RTL changes with the cases of `test=tap` and `test=tapreset` (tasks
`test_tap_update` and `test_status_reset`), which fail on the RTL before the change (12 and 13
errors) and pass after it (runs/function_runs.rst). `tests/cases/scan_stray_latch.sh` adds a stale
lockup latch to a placed top and is run by `make own-checks`.

The RTL was frozen at commit b10f8c3; these are the only changes to it since.

## Outline

The outline is fixed at RTL freeze and held by `scripts/check_floorplan.py` (die area goals in the
limits):

| level | die | die area | goal | utilization after routing (D3) |
|---|---|---|---|---|
| `esu_bank` | 126.036 x 93.960 um | 11,842 um2 | 11,780 to 11,905 um2 | 51.0% |
| `elorn_esu` | 488.160 x 244.080 um | 119,150 um2 | 118,550 to 119,750 um2 | 68.4% with banks |

## Results

Function, on the current RTL (`signoff run --only lock,design,bench,coverage` and `--only mutants`
at both levels, which `make ci` runs):

| target | specification | measured | source |
|---|---|---|---|
| spread data, elements per 100 cycles | at least 800 | 800 | bench `test=workload` |
| one segment, elements per 100 cycles | at least 400 | 400 | bench `test=workload` |
| latency after the last deposit | at most 96 cycles | 93 | bench |
| coverage, lines / branches | 90% / 90% | top 99.8% / 99.1%, bank 99.5% / 98.5% (8cb46c7) | sign-off `coverage` |
| mutants killed by the bench | sign-off's draw | top 28 of 30 and 18 of 20, bank 29 of 30 and 20 of 20 (8cb46c7) | sign-off `mutants`, runs/function_runs.rst |

Layout, **release 1.1 (720f53b, run D3)**, from its sign-off runs and own checks; the current
RTL's layout is not finished, and E2's figures are in runs/closure.rst, section Run E2:

| target | specification | D3 | source |
|---|---|---|---|
| verdicts | SIGNOFF PASS | bank PASS (29), top PASS (30), both under `--release` | sign-off D3 |
| bank setup / hold | 0 ps | +25.3 ps (SS) / +11.1 ps (FF) | sign-off D3 |
| top setup / hold | 0 ps | +13.1 ps SS / +4.0 ps FF, every mode (shift and capture hold +4.0 FF) | sign-off D3 |
| port register skew at the top | 47.2 ps | within it at every corner (`port_chunk[38]` 19.4 ps SS) | sign-off D3, `clocks` |
| flat setup / hold | 0 ps | +13.1 ps SS (func, mbist), +2,396.1 (shift, capture) / +4.0 ps FF, every mode | `scripts/flat_timing.py`, D3 |
| clock insertion, flat | at most 600 ps | 492.5 to 578.4 ps SS, 402.4 to 472.1 TT, 356.0 to 418.7 FF | same |
| clock skew, flat | at most 100 ps | 85.9 ps SS, 69.7 TT, 62.7 FF | same |
| clock-pin slew | 60 ps at TT | 45.7 ps | same |
| power at the workload | | bank 20.34 mW, top 162.79 mW | sign-off D3 |
| IR drop (estimate) | bank 0.6%, top 1.8%, stacked 3% at 1.25 times | bank 0.24%, top 1.57% / 1.53%; stacked 2.26% / 2.21% | sign-off D3, `scripts/ir_scaling.py` |
| SLVT share | at most 28% | bank 19.7%, top 0.1%, flat 14.4% of cells | `scripts/check_physical.py`, D3 |
| hold buffers | fewer, by cause | bank 3,372 (input 837, scan 2,209, internal 326); top 10,003 (input 2,694, scan 6,372, internal 937) | `scripts/hold_buffers.py`, D3 |
| utilization after routing | | bank 51.0%, top 68.4% with banks | `scripts/outline.py`, D3 |
| scan chains within 2% | 2% | 1,117 to 1,118 flops flat; bank 763, 763, 762, 762 | `scripts/scan_chains.py`, D3 |
| scan hops | 30 um except across a lockup latch | top 1 hop over, 33.0 um (chain 10) | same |
| scan flush and BIST on final netlists | pass | pass (all chains, good memories and the stuck cells) | `scripts/gate_sim.py`, D3 |
| hand-off | all views read back | 47 of 47 checks pass | `make handoff`, D3 |

Earlier runs' tables (C5, release 1.0; D2, the clean rebuild at 13fc037) are in runs/closure.rst.

## Status

Closed:

- the BIST control faults of release 1.1 in the RTL: `test=tap` and `test=tapreset` fail before
  8cb46c7 and pass after it; the function and mutant checks pass at both levels (CI);
- the bank on the current RTL and constraints: SIGNOFF PASS in E2 (29 checks, also under `--release`) and in E5 and E6, empty-folder rebuilds of
  the layout inputs of ec91172 (byte-identical banks), under `--release` (29, the record passing
  with E2's figures), with
  `scan_en` timed in the capture mode (setup +4,625 ps at SS to an SE pin, hold +14.1 ps at FF over
  all modes) and `scan_in` timed from the rising edge;
- the bank's timing models against the bank's own timing in `make handoff`: every input arc,
  `scan_in` included, within 0.1 ps on E2 (runs/handoff.rst);
- release 1.1: both levels SIGNOFF PASS under `--release` on D3, every own check passing, flat
  insertion, skew, setup and hold among them; release 1.0 gives SIGNOFF PASS under `--release` on
  C5, with its flat insertion and skew over their limits;
- the locked outline and sizes, held by `scripts/check_floorplan.py`;
- the stale lockup latch fault of the stitch (ec91172): the check item and its case fail on the
  stitch before the mend and pass after it on E3's placed top (runs/closure.rst, section Run E3).

Open, each a miss until a signed-off layout shows otherwise (rows in
[signoff/pending](signoff/pending) for the project's own checks where one fails):

- **the top on the current RTL is not signed off**, so the following items of the change have no
  layout verdict: the gate-level BIST run and scan flush on its final netlists; `crossings` with
  the done synchronizer's first stage feeding only the second; capture setup of `scan_en` into the
  TAP's falling-edge flops (E2 -321.7 ps at SS; a probe of E5's routed top before its ECO step, with
  scripts that were not committed, read +638.8 ps at SS, through five buffers in 299 ps); the BIST
  results' crossing entry into TCK, which rests on the RTL change;
- scan hops over 30 um: release 1.1 has one of 33.0 um (chain 10); E2's routed top had five
  (longest 52.7 um); the placed tops of E4, E5 and E6 and E6's globally routed top have none
  (longest 26.6 um, chain 12; four lockup latches, all on a chain); no figure of the current stitch
  on a finished top yet;
- the top model's `scan_in` arcs differ from flat timing: -349.8 ps of setup and +338.7 ps of hold
  at SS on `scan_in[11]` on E2 (D3 -157.9 and +121.3); time the scan inputs from the netlist in
  the shift mode (doc/integration.rst, section Model accuracy);
- every routing in place on the routed top stops at DRT-1231 at a flop pin that no changed net
  reaches (on E6's bank too, with 20 nets unrouted and with or without the router's own pin
  access; cause not found), so both ECO rounds route all nets from their guides, and the top's
  timing closes only by those rounds (D3: setup -55.8 ps and hold -28.9 ps before them). A rebuild
  from an empty folder is longer than a working session: E5 reached the end of the top's first ECO
  round 3 hours 16 minutes after it began; on E6's machine the bank took 66 minutes, the top 3 hours
  4 minutes to a routed database, and its first ECO round had not ended 1 hour 40 minutes later;
- column 0's padding wire runs beside the trunk's own M6 wire and couples to it (15.2 of 28.9 fF in
  D2); the ECO trim absorbs the late tap, but the tree does not avoid it;
- wide trunk wires were studied and not adopted: the platform's extraction rules hold one width a
  layer, so no figure that rests on them can show a gain.

## Releases

Release 1.1 is commit 720f53b: the RTL of b10f8c3, the bank tree of SLVT buffers, the SLVT trunk
and the ECO step with the register group trim, as run D3 was built and signed off with. CI passed
on a clean clone of 720f53b. Release 1.0 is commit e6c4b50 (run C5). Check out either commit to
rebuild it; its records are in runs/closure.rst.

## Scripts outside the flow

These stay in the tree and are run by hand, not by `make` or CI:

| file | what | used at |
|---|---|---|
| `flow/scripts/routed_picture.tcl` | the routed picture under runs/ | D3's `6_final.odb` (720f53b) |
| `flow/scripts/column_shift.tcl` | moved aligner cells into their own column after global placement; not adopted | f0a1fa5 (runs/closure.rst, section Placement by data flow) |
| `scripts/fit_wire_rc.py` | fits per-layer wire resistance and capacitance to sign-off's extraction and writes `flow/scripts/wire_rc.tcl` | run B9 (runs/wire_rc.rst) |
| `scripts/handoff_clock_table.py` | the clock insertion table of the integration notes, from the flat timing record | doc/integration.rst, section Clock |

The ECO step (`flow/scripts/eco.tcl`, `eco_resize.tcl`, `eco_swap.tcl`, `eco_extract.tcl`) is
part of the flow and runs on every layout; no metal-only patch is in use.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage` and `--only mutants` on
both levels, takes the bank through placement (with the scan stitch), runs
`signoff run --early` on the placed bank and on the synthesized top, and holds
the placed bank to its floorplan and scan targets with
`scripts/check_floorplan.py`. It passed on a clean clone of f5f8527 (the layout inputs of
ec91172) with an empty HOME in 32 minutes, with three sign-off jobs beside a 12-thread detailed
route, and on 720f53b (release 1.1) in 22.9 minutes on its own. Later commits change the stray
latch case, records and documents.

    make signoff

builds both levels from RTL to GDS with the ECO stage (at the top, with its second round), writes the bank's views, signs off the bank
and then, side by side, the top, the project's own checks (`own-checks`) and the hand-off build
(`handoff`), and last scales the IR drop (`ir-scaling`). Run it without `-j`. It runs outside CI.
Its runs from an empty folder (C1, C2, C4, D1, D2 and E2; E5 and E6 stopped with their sessions before the top's finish) and the runs that carried such a
run on (C5, C6, D3, E4) are recorded in runs/closure.rst with any step that was run by hand.
A stage is redone when its inputs are newer, and a bank view or ECO result is copied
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
others. `own-checks` runs one of them itself: `tests/cases/scan_stray_latch.sh`
adds a stale lockup latch to the placed top, expects `scripts/scan_chains.py`
to fail on it, and expects a further stitch pass to remove it.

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
