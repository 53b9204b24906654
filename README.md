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

![routed top level, run D3 (flow/scripts/routed_picture.tcl on its 6_final.odb)](runs/elorn_esu_routed.png)

Release 1.1 (commit 720f53b, run D3) is signed off at both levels: `esu_bank` and `elorn_esu`
give **SIGNOFF PASS** under `signoff run --release` (29 and 30 checks), and every own check of the
project passes, flat timing over both levels included. Flat clock insertion is 492.5 to 578.4 ps
at SS (limit 600) and skew 85.9 ps at SS, 69.7 at TT and 62.7 at FF (limit 100); flat setup is
+13.1 ps at SS and hold +4.0 ps at FF in every mode. Run D3 is `make signoff` at 720f53b on a copy
of D2's build folder: the one changed input, `flow/scripts/eco.tcl`, now trims the top's register
groups to the bank registers on the extraction, so make redid the top's ECO rounds, the finish and
sign-off, and took every earlier stage from D2, a clean rebuild from an empty folder at 13fc037
whose inputs to those stages are the same. D3 itself is not a rebuild from an empty folder.
Records: runs/closure.rst, section Run D3.

The RTL and constraints after release 1.1 mend the TAP's update edge and the BIST results across
`rst_n`, time `scan_en` in the capture mode and rebase the bank's `scan_in` budget (section RTL
freeze). Run E2 laid them out from an empty folder at 2d1eecd: its bank gives **SIGNOFF PASS**
(29 checks, also under `--release`), and its top **SIGNOFF FAIL** on two checks: `crossings`,
because the stitch ended chain 0's TCK part on the done synchronizer's first stage, and `slack`,
capture setup -321.7 ps at SS on nine paths from `scan_en` to the TAP's falling-edge flops, which
the flow's constraints did not bound to the half cycle that the capture mode gives them. Its
routed top also has five scan hops over 30 um (chains 0, 9 and 14, longest 52.7 um). Every other
check of its sign-off, flat timing, the gate-level scan flush and BIST and the hand-off build pass
(runs/closure.rst, section Run E2). The mends are in the stitch (e24c5d1: lockup latches across
gaps between linked flop groups, no chain part ending on a synchronizer's first stage; ec91172:
each pass removes the lockup latches that its plan no longer names) and in the flow's constraints
(ec91172: `scan_en` into the TAP's falling-edge flops bounded by 1,150 ps). Run E4 lays the top
out on them from synthesis at 12 threads, with E2's bank (signed off again on it at ee0fcc1,
**SIGNOFF PASS**, 29 checks). When this was written E4's top had no hop over 30 um on its placed
top (longest 26.6 um), was routed with no violation, and was in the first ECO round's routing
after a repair to setup +6.3 ps and hold +6.3 ps in the round's own timing (runs/closure.rst,
section Run E4). The layout that completes the repair is E4's, and it is not yet signed off. Until it is, the top and
flat figures below are release 1.1's and do not describe the current RTL.

Run D2 (13fc037) is that clean rebuild. Its bank gives **SIGNOFF PASS** (also under `--release`),
and its top **SIGNOFF FAIL** on `clocks`: one port register 64.0 ps from the port registers' mean
at SS against 47.2, with flat skew 147.1 ps and flat setup -22.8 ps, because routing moved the
west register group 72 ps before the banks and the ECO step then trimmed only the bank taps
(section Clean rebuild D2).

Release 1.0 (commit e6c4b50, run C5) was signed off at both levels with flat insertion (754.0 ps)
and skew (127.1 ps) over their limits.

Run D1 (247fecc, the older clock) is the previous clean rebuild: SIGNOFF PASS at both levels, and
every own check passes except flat insertion (754.3 ps) and skew (128.7 ps) (section Clean rebuild
D1). C4, C5 and C6 are recorded in the sections of their names.

## RTL freeze

The RTL was frozen at commit b10f8c3. The column 2 aligners' setup miss, once read as needing a
pipeline register, comes from the clock balance between the bank columns (runs/closure.rst,
section Clock balance between columns).

The first change since mends two faults of the BIST control path, both laid out again from an
empty folder (runs E1 and E2) rather than by an ECO on D3's database, which no longer exists:

- `rtl/esu_tap.sv`: Update-IR, Update-DR and Test-Logic-Reset load the instruction, the macro
  select and the start toggle on the falling edge of TCK, as IEEE 1149.1 has it. Before, the start
  toggle flipped on the rising edge that leaves Update-DR, so a TCK stopped low after Update-DR
  started no run, and an update that fell during `rst_n` started one at the next rising edge. The
  falling-edge flops lead chain 0's TAP part (`flow/scripts/scan_stitch.py`).
- `rtl/esu_mbist.sv`: the BIST results (fail, address, bit, MISR) clear only at a start. Before,
  `rst_n` cleared them while the TCK side still saw done, and BIST_STATUS read done with signature
  `FFFF_FFFF`.

The bench answers both with the cases of `test=tap` and `test=tapreset` (tasks `test_tap_update`
and `test_status_reset`), which fail on the RTL before the change (12 and 13 errors) and pass
after it. The constraints changed with them: the capture mode at both levels leaves `scan_en`
free with its 40% input delay, so that its setup and hold are timed at every scan flop and clock
gate, and the bank's `scan_in` budget counts from the rising edge, from the top's scan budget and
its input buffer, as no latch sits ahead of a bank chain.

## Outline

The outline is fixed at RTL freeze and held by `scripts/check_floorplan.py` (die area goals in the
limits):

| level | die | die area | goal | utilization after routing |
|---|---|---|---|---|
| `esu_bank` | 126.036 x 93.960 um | 11,842 um2 | 11,780 to 11,905 um2 | 51.7% (C5) |
| `elorn_esu` | 488.160 x 244.080 um | 119,150 um2 | 118,550 to 119,750 um2 | 68.4% with banks (C5) |

## Targets and results

The first table is release 1.0's. Figures come from run C5 (flow of e6c4b50, layout of the clean rebuild C4 with its second ECO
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

Run D3 (720f53b, release 1.1) reads, from its sign-off runs and own checks:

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

- the TAP's update edge and the BIST results across `rst_n` (section RTL freeze): the bench cases
  `test=tap` and `test=tapreset` fail on the RTL before the change and pass after it; the function
  and mutant checks pass at both levels on 8cb46c7 (the top's draw 28 of 30 and 18 of 20, the
  bank's 29 of 30 and 20 of 20), CI passed on 2d1eecd, and the gate-level BIST case passes on
  E1's synthesized top with its final bank (3d08db8);
- the bank on the current RTL and constraints: SIGNOFF PASS in runs E1 (28 checks, writing the
  record) and E2 (29, the record passing with the same figures, also under `--release`), and
  again (29, record passing) at ee0fcc1 on the same bank layout in E4's build folder, with `scan_en` timed in the
  capture mode (setup +4,625 ps at SS to an SE pin, hold +14.1 ps at FF over all modes) and
  `scan_in` timed from the rising edge;
- the bank's timing models against the bank's own timing, at each corner in `make handoff`: every
  input arc, `scan_in` included, within 0.1 ps on E2 (runs/handoff.rst);
- both levels signed off: SIGNOFF PASS for `esu_bank` and `elorn_esu` on run D3 under `signoff run
  --release` (release 1.1), and on run C5, each also under `--release` (release 1.0);
- flat clock insertion and skew, and flat setup and hold, on D3: 492.5 to 578.4 ps and 85.9 ps at
  SS, setup +13.1 ps at SS and hold +4.0 ps at FF in every mode; the ECO step trims the top's
  register groups to the bank registers on the extraction (720f53b), and every own check passes;
- the locked outline and sizes, held by `scripts/check_floorplan.py`;
- three surviving mutants answered by the bench (several stuck SRAM cells in `test=bistfault`, park
  and restore contexts in `test=contexts`): the top's draw 28 of 30 and 18 of 20 (was 26 and 17),
  the bank's 29 of 30 and 20 of 20; the five survivors left change no output that the
  specification lets a test see (runs/function_runs.rst); the new bench passes gate-level
  simulation on D2's synthesized and final netlists at both levels (signoff run --only gatesim in a
  clone of 8ecb38a on D2's build folder), and D3's sign-offs ran it at both levels;
- the ring budget (design review T1), the clock plan's review (rows K1 to K10) and the routed
  trunk's drift from its estimate (row K11, the ECO step's register group trim);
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

- the top on the current RTL and constraints is not signed off. E2's top gives SIGNOFF FAIL on
  `crossings` (chain 0's TCK part ended on the done synchronizer's first stage) and `slack`
  (capture setup -321.7 ps at SS, `scan_en` into the TAP's falling-edge flops), with flat timing
  failing the same nine capture paths (-317.5 ps); its gate-level flush and BIST, the hand-off
  build and `ir-scaling` pass (runs/closure.rst, section Run E2). The final layout is run E4's
  (ec91172: the stitch's gap latches and first-stage rule, stale latches removed, `scan_en`
  bounded into the TAP in the flow), which had not finished when this was written; its sign-off,
  flat timing, gate-level runs and own checks are still to run, and every top and flat figure
  above is release 1.1's;
- scan hops over 30 um: release 1.1 (D3) one of 33.0 um routed in chain 10; E2's routed top five
  (chain 0 two, longest 45.2 um; chain 9 one, 52.7 um; chain 14 two, longest 46.8 um), from a
  stitch that reached the TAP's falling-edge flops across a 45 um gap and left stray groups of
  chains 9 and 14 beyond gaps. On E4's placed top (`3_place.odb`) `scripts/scan_chains.py` finds
  none: longest hop 26.6 um (chain 12), four top lockup latches (two in chain 0's TAP part, one
  gap latch each in chains 9 and 14), all on a chain, lengths 1,117 to 1,118. The pending rows for
  hops are removed, since nothing under them fails on E4; E4's routed figure is not yet read, and
  the check on the routed top fails if a hop over 30 um appears there;
- the top model's `scan_in` arcs differ from flat timing on E2 by up to -349.8 ps of setup and
  +338.7 ps of hold at SS (`scan_in[11]`; D3 -157.9 and +121.3); time the scan inputs from the
  netlist in the shift mode;
- no rebuild from an empty folder at 720f53b yet: D3 took its stages up to the top's detailed route
  from D2's build folder, built from empty at 13fc037 with the same inputs to those stages. A
  rebuild from empty took 5 hours 40 minutes to the layout in D2, with the two ECO rounds' routes
  about 1 hour 40 minutes of it;
- every routing in place on the routed top stops at DRT-1231 at a flop pin that no changed net
  reaches (C5 twice, C6 twice, and the bank once in a test), so both ECO rounds route all nets from
  their guides (51 and 50 minutes in D3);
- column 0's padding wire runs beside the trunk's own M6 wire and couples to it (15.2 of 28.9 fF in
  D2); the ECO trim absorbs the late tap, but the tree does not avoid it;
- top timing closes only by the ECO rounds' repair (D3: setup -55.8 ps and hold -28.9 ps before
  them, in the step's own timing);
- wide trunk wires were studied and not adopted: the platform's extraction rules hold one width a
  layer, so no figure that rests on them can show a gain;
- release 1.0's open items (flat insertion and skew on C5, C5's flat setup and hold by a few
  picoseconds, C5's `make signoff` stopped by the out-of-memory killer) stand for that release and
  are recorded in runs/closure.rst; D2's top failure is closed by D3.

## Release 1.1

Release 1.1 is commit 720f53b: the RTL of b10f8c3, the bank tree of SLVT buffers, the SLVT trunk
and the ECO step with the register group trim, as run D3 was built and signed off with. Its layout
is run D3's. `signoff run --release` gives SIGNOFF PASS for both levels on D3, every own check
passes, and CI passed on a clean clone of 720f53b. The commits after it up to 6e0bea1 change
records and documents only; 8cb46c7 changes the RTL and constraints (section RTL freeze) and
02a43c5 adds the bank model check to the hand-off build, neither of which release 1.1 holds. It is released with the open items above.

## Release 1.0

Release 1.0 is commit e6c4b50: the RTL of b10f8c3, the flow with both ECO rounds, and the
constraints that run C5 was built and signed off with. Its layout is run C5's. Check out e6c4b50 to
rebuild it. `signoff run --release` on C5 gives SIGNOFF PASS for both levels (runs/closure.rst,
section Second ECO round and run C5). Its flat insertion and skew were over their limits.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage` and `--only mutants` on
both levels, takes the bank through placement (with the scan stitch), runs
`signoff run --early` on the placed bank and on the synthesized top, and holds
the placed bank to its floorplan and scan targets with
`scripts/check_floorplan.py`. It passed on a clean clone of 04d3fdc (the RTL and constraints of
section RTL freeze, with the hand-off build's bank model check) with an empty HOME in 52 minutes,
on 2d1eecd in 46 and on 6f7dbea (the stitch and flow constraints of run E4) in 58, with three
sign-off jobs, each beside a 12- or 13-thread layout run, and earlier on 720f53b in 22.9 minutes
and on 5df66b2 in 24.9. Later commits change the own scan check, records and documents.

    make signoff

builds both levels from RTL to GDS with the ECO stage (at the top, with its second round), writes the bank's views, signs off the bank
and then, side by side, the top, the project's own checks (`own-checks`) and the hand-off build
(`handoff`), and last scales the IR drop (`ir-scaling`). Run it without `-j`. It runs outside CI.
Its runs from an empty folder (C1, C2, C4, D1 and D2, five to six hours on eight cores) and C5,
C6 and D3, which carried such a run on, are recorded in runs/closure.rst with any step that was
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
