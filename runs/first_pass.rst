First full pass
===============

We took both levels from the trial netlist to GDS with scan chains, clock trees, routing, fill
and the bank's timing views, and ran the whole sign-off once on each level, so that every miss
is known. The runs below are named by level (B for the bank, A for the top) and by the commit
of the flow they ran.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level
     - Flow
     - What changed
   * - B8
     - ``esu_bank``
     - 48b19b5
     - first routed bank: chains stitched and ordered again after detailed placement, SRAM clock
       pins hung on the register tree after it is built
   * - B9
     - ``esu_bank``
     - ad63ce5
     - B8 from the tree on, with 30 ps of setup and 20% of slew margin in repair after the tree
       and at global route
   * - A5
     - ``elorn_esu``
     - 48b19b5
     - first routed top, bank clock pins driven by buffer strings; built against B8's views,
       merged and signed off with B9's GDS and views
   * - A6
     - ``elorn_esu``
     - 019b703
     - A5's placement taken through the tree and the repair after it, with the bank clock strings
       timed and trimmed; not routed

Both levels routed with no overflow at global route, no detailed-routing marker and no antenna
violation (the kit has no antenna rules). Detailed routing took 29 minutes for the bank on six
threads and 50 minutes for the top on eight.

Bank
----

B8 met setup after the tree by 1.6 ps and slew by the flow's own parasitics, and then missed
sign-off by 22 ps and 14 ps of slew. The worst path runs from ``ring_in_pass_index`` into the
pass stage's partial sum. B9 keeps margin in the repair after the tree and at global route.

.. list-table:: Bank sign-off
   :header-rows: 1

   * - figure
     - B8
     - B9
   * - setup at SS, func and mbist
     - -22.0 ps, 71 endpoints
     - -0.5 ps, 1 endpoint (``deposit[0]`` to a segment count)
   * - setup at FF / TT, func
     - met
     - +188 ps / +144 ps
   * - hold, worst of all modes and corners
     - met
     - +12.6 ps (FF)
   * - slew over 320 ps
     - 20 pins at SS, worst 334 ps
     - 20 pins at SS, worst 365 ps
   * - bank clock insertion at SS / FF, skew
     - 
     - 243 ps / 148 ps, 38 ps
   * - cell area, utilization
     - 
     - 4,583 um2, 60.5%
   * - power, IR drop at the workload
     - 
     - 20.8 mW, 0.34%
   * - DRC, routing markers
     - 0, 0
     - 0, 0
   * - verdict
     - FAIL: electrical, gatesim, structure, record; open: slack
     - FAIL: electrical; open: slack

The gatesim failure of B8 was a bench fault: sign-off flattens ``u_bank0/u_sram1/u_macro`` into
``u_bank0.u_u_sram1.u_macro``, which the fault pattern did not match, so ``test=bistfault`` ran
without a fault. The SRAM model now takes a star, and B9's gatesim passes. The structure failure
was ``test_mode``, which has no load in the bank and is now listed.

The slew misses sit on nets of ``u_pass_stage`` and its clones. The repair at global route meets
them on its own parasitics, and the extracted ones read 45 ps higher. B9's margin moved the setup
miss but not the slew. Hold buffers (about 6,100 BUFx2, 2,400 of them on scan paths) and the tree
took the bank from 54.0% at placement to 60.5%.

An ECO on the routed bank was tried as a hook of the fill step: repair on extracted parasitics,
legalize the new and resized cells only, remove their nets' wires and route again. Detailed
routing stopped with a segmentation fault in its connectivity check of ``scan_en``, whose wires the
ECO had removed, and the hook was taken out again.

Top
---

The tree builder puts the bank pins on a macro tree of its own and then delayed the register tree
by about 4 ns to balance it, in a trial of the top. The flow now takes the bank and SRAM clock
pins off the tree before it is built, and drives each bank pin by a string of buffers from the
register tree. In A5 the strings were chosen from estimated delays only, and bank 3 was clocked
70 ps after bank 4 (placement parasitics after the tree).

.. list-table:: Top sign-off, A5 with B9's views (the second column after the constraint and
   configuration changes of c0b8f23, on the same layout)
   :header-rows: 1

   * - check
     - first run
     - rerun of the failed checks
   * - structure
     - FAIL: 19 tied read bits and 30 unread write bits not listed
     - PASS
   * - crossings
     - FAIL: three tck/clk schemes not listed
     - PASS
   * - grid, power, IR
     - FAIL / ERROR: no feed points, bank report missing while B9 ran
     - grid and power PASS (165 mW); IR FAIL: 17.0% on VSS, 4.2% on VDD
   * - setup at SS, func and mbist
     - -155 ps, ``scan_in[0]`` into the falling-edge TDO flop, 21 endpoints
     - -52 ps, ``u_bank3`` ring to ``u_bank4``, 20 endpoints
   * - output setup at SS, shift and capture
     - -47 ps at ``tap_tdo``
     - met
   * - hold, shift and capture
     - -331 ps (SS), -190 ps (FF), 66 endpoints
     - unchanged
   * - slew over 320 ps
     - 99 pins at SS, worst 1.665 ns on the clock mux select (``test_mode``)
     - unchanged
   * - equiv
     - FAIL: 24 bank scan inputs rewired by the stitch
     - not rerun
   * - rtl
     - FAIL: the same 24 pins, and ``u_tap.state[0]`` and ``u_tap.instruction[0]``
     - not rerun
   * - lvs, macros, routing, placement, corners, parasitics, bench, coverage, gatesim, sdc,
       exceptions, constrained, clocks, goals
     - PASS
     - 
   * - drc
     - PASS on 226 of the die's 1,128 windows
     - 
   * - mutants
     - PASS, 26 of 30 and 17 of 20
     - 
   * - levels
     - ERROR: the bank's report was being rewritten by B9's run
     - FAIL: B9 fails, and its report predates b10f8c3

The VSS drop peaks along the spine's first row above bank 0 (119 mV at x = 170 um). That row's
VSS rail at y = 89.64 um has no via to the M5 straps between x = 100 and 200 um, where each row
above it has 37, because it lies on the edge of the bank grid's halo, so it is fed only from far
away. With the rows 1.0 um from the banks (``MACRO_ROWS_HALO_Y``, was 0.5) a floorplan of the
top gives every first-row rail over bank 0 its 111 vias; the top has not been rebuilt with it.

The hold misses in the test modes are all paths from the clk branch into the TAP's flops, which
take clk through the clock mux in test mode. The tree builder balanced the TAP branch only for
tck, so in test mode the branch runs late. The slew misses are on ``test_mode`` and other nets
that the flow holds constant by case analysis, which repair then leaves unbuffered. The rtl
check's register miss is real: Yosys recoded the TAP controller, which has no reset, to one-hot,
and a one-hot machine can power up in a code from which five TMS cycles do not reach
Test-Logic-Reset. Commit b10f8c3 keeps the controller binary, and the top's layout predates it.

The equiv and rtl checks take a [[inserted]] entry for ports only, and the stitch rewires the
banks' ``scan_in`` pins from the top's pins to lockup latches. Those connections are checked
instead by ``scripts/scan_chains.py`` and by the gate-level flush.

A6 took the trimmed bank clock strings through the tree on A5's placement. Every bank came within
9 ps of its target (bank 3 -1.3 ps, bank 4 -0.7 ps) and the ring miss after the tree went from
-65 ps to -38 ps. The rest of the ring miss is inside the banks: the clock-to-output of
``ring_out_pass_set`` and the setup of ``ring_in_pass_set`` together fill the period, so the
bank's ring budgets need tightening.

Flat timing
-----------

``scripts/flat_timing.py`` read both final netlists with each copy's SPEF (A5 and B9).

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS / FF
     - hold WNS at SS / FF
   * - func, mbist
     - -169 ps, 228 endpoints / +64 ps
     - +36 ps / +7 ps
   * - shift
     - -39 ps / +483 ps
     - -331 ps / -190 ps, 66 endpoints
   * - capture
     - -36 ps / +479 ps
     - -331 ps / -190 ps, 66 endpoints

The func figure predates c0b8f23 in its worst path (``scan_in[0]`` into TDO); the ring paths from
bank 3 to bank 4 follow at -70 ps.

.. list-table:: Clock, flat over both levels, func
   :header-rows: 1

   * - corner
     - insertion, min to max
     - skew
     - worst clock-pin slew
   * - SS
     - 460 to 619 ps
     - 158 ps
     - 53 ps
   * - TT
     - 359 to 498 ps
     - 139 ps
     - 49 ps
   * - FF
     - 295 to 432 ps
     - 137 ps
     - 47 ps

Insertion misses 600 ps at SS by 19 ps, and skew misses 100 ps at every corner. The banks'
registers arrive at 482 to 563 ps on average at SS (banks 2 and 3 latest) and the top's at 488 ps,
and the latest sinks are the top's lockup latches.

Scan and own checks
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bank chains
     - 763, 763, 762, 762 flops, one lockup latch each, longest hop 29.6 um
   * - top chains
     - 1,118 to 1,119 flops flat (0.09%), lockup latches at every crossing, 113 hops over 30 um,
       longest 142.5 um
   * - gate-level flush and BIST
     - pass on both final netlists, the stuck cell reported at its address and bit
   * - four-state run
     - pass, no unknown control output after reset
   * - SLVT share
     - bank 17.3%, top 0%, flat 12.9% of cells
   * - channels
     - 5.98 to 6.03 um
   * - IR drop at 1.25 times the workload
     - bank 0.43% (0.34% at the workload); top 21.3% on VSS and 5.3% on VDD (17.0% and 4.2% at
       the workload); bumps to bank cells 21.7% against 3%

Not run or not judged
---------------------

- The top was not rebuilt after b10f8c3 (TAP encoding) or 019b703 (trimmed strings).
- equiv and rtl were not rerun on the top after the constraint changes, since they do not read
  the SDC.
