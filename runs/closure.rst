Closure pass: runs B10 and A6
=============================

The first full pass (runs B9 and A5) left both levels at SIGNOFF FAIL. This pass worked through the
misses by class and rebuilt both levels once: the bank as run B10 and the top as run A6, on B10's
views. Runs are named by level and number; the commit of each flow is given where it is first used.
B10 was built with the flow of a68f9f2, and A6 with the flow of 00bf39c (the trunk of 6b4e6dc with
130 um stages). Neither run is the clean rebuild from an empty checkout that ``make signoff``
makes. Both were built stage by stage with the same make targets. A6 took the bank views again
after the view fix described under Electrical, and its placement and tree ran before the top's
scan_in bound of 00bf39c, which was added by hand to the tree stage's written SDC before routing.

Bank
----

B10 gives **SIGNOFF PASS** (28 checks pass, none fails; run with ``--record``)::

    SIGNOFF PASS esu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Bank, B9 against B10
   :header-rows: 1

   * - figure
     - B9
     - B10
   * - die (um)
     - 118.098 x 88.020
     - 126.036 x 93.960 (the locked outline)
   * - utilization after routing
     - 60.5%
     - 51.7%
   * - cell area (sign-off)
     - 4,583 um2
     - 4,436 um2
   * - setup at SS, func and mbist
     - -0.5 ps (1 endpoint)
     - +6.6 ps
   * - setup at TT / FF
     - +144 / +188 ps
     - +70 / +95 ps
   * - hold at SS / TT / FF
     - +34.4 / +23.2 / +12.6 ps
     - +41.5 / +28.8 / +15.8 ps
   * - worst slew at SS (limit 320 ps)
     - 365 ps on 20 pins
     - 270 ps
   * - hold buffers (``scripts/hold_buffers.py``)
     - 6,048
     - 3,745
   * - insertion at SS / FF (timing views)
     - 243 ps
     - 235 / 156 ps
   * - scan chains, longest hop
     - 763, 763, 762, 762; 29.6 um
     - 763, 763, 762, 762; 29.6 um
   * - DRC deck, routing markers
     - pass, 0
     - pass, 0

Ring handoffs
-------------

The bank's constraints set ``set_output_delay -max 200`` on ``ring_out``, which gives the
outside 200 ps and the sender 713 ps, while the comment meant the reverse. With the receiver's
input delay of 250 ps the two banks of one hop were allowed 713 + 663 ps of a 943 ps cycle. On B9
the sender took 250 ps from its clock to its pin, through an INVx1 driving 13 fF of wire::

    u_pass_stage/ring_out_pass_set$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   65.7  334.4
    u_pass_stage/_5477_/Y (INVx1_ASAP7_75t_R)                      99.5  434.0   slew 204
    output450/Y (BUFx2_ASAP7_75t_L)                                 70.5  513.4

The plan's ring section now holds the hop budget (sender 170 ps, wire 40, pin and tap skew 20,
OCV 40, receiver 643 with setup, uncertainty 30). The bank's SDC sets ``ring_out`` to an output
delay of 743 ps and ``ring_in`` to an input delay of 270 ps, ``signoff/esu_bank.toml`` has the
same figures, and ``flow/scripts/post_global_place.tcl`` puts each ring-out register and its
buffers at its pin after global placement (87 cells moved in B10). No other output of the bank had
the same mix-up: the digit, BIST and scan_out budgets already gave the outside the figure.

On B10 the sender takes 139 ps from the mean clock arrival to its pin (31 ps under its share),
and every ring_in path meets the 270 ps input delay. The flat check of every hop is under Flat
timing below. Design review row T1 records the finding, and rows K7, K8 and K10 its corrections.

Hold
----

``scripts/hold_buffers.py`` counts hold buffers by the path they sit on: ``scan`` when every load
is a scan input, ``input`` when the path starts at a port, and ``internal`` for the rest.

.. list-table:: Hold buffers of the bank
   :header-rows: 1

   * - class
     - B9
     - B10
   * - input (minimum input delay)
     - 1,610
     - 1,053
   * - scan
     - 4,011
     - 2,334
   * - internal
     - 427
     - 358
   * - total
     - 6,048
     - 3,745

Two causes were fixed. The spine inputs had a minimum input delay of -50 ps, which asked for delay
cells on every one of them. The top's registers are clocked with the banks' registers, and their
clock-to-output and wire take at least 35 ps, so -20 ps keeps 20 ps in hand (plan, clock budget).
The scan order ignored the clock gates: a hop between flops behind different ICGs crosses two
branches of the tree. The stitch now counts such a hop 25 um longer, which cut the gate changes
along the chains from 1,594 to 260 on the same placement, with no hop over 30 um.
``HOLD_SLACK_MARGIN`` stays at 20 ps: sign-off's hold at FF read 7 ps under the flow's estimate
in B9, and flat timing reads a bank's inner hold 4 to 6 ps worse than the bank alone.

Electrical
----------

The bank's slew misses were 20 loads of one 57-load net in the pass stage. ``runs/wire_rc.rst``
fits per-layer R and C to B9's extraction: the platform's values are within 10% of it, so no
layer is wrong enough to explain 107 ps. The detailed route of that net has 148 vias on its
longest path (2.5 kohm) where the estimate has 24, and the estimate's path resistance falls short
as fanout grows. The flow's own SDC mode now sets ``set_max_fanout 24`` (the sign-off modes set no
fanout limit), and repair split 155 nets at placement in B10 (911 buffers). The worst slew is 270
ps.

The top's ``test_mode`` net is held at 0 by case analysis in the flow, and repair leaves a
constant net alone. ``flow/scripts/test_nets.tcl`` lifts the case analysis, repairs, and sets it
again, after placement repair (top) and after the tree (both levels).

The bank's timing views were written after a ``report_checks``, which left the SDC's output load
counted into the output arcs (``bist_done`` read 404 ps at SS, 377 written first). The views of
B10 were written again with the model first, ahead of A6's routing.

Placement by data flow
----------------------

In A5 the third column's aligners sat over the second column and the spine over the third column
held 21 um2 of cells. Two ways of binding each column's aligners to its own stretch of spine were
tried on A6's placement:

- Inclusive regions (``odb::dbRegion_create``, one group for each column's aligners) made global
  placement diverge, both when set at the floorplan and when set after the first placement::

      [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

- Moving each aligner cell that lands outside its column into it after global placement
  (``flow/scripts/column_shift.tcl``, 8,881 of 25,686 cells moved) gave the intended spread, but
  setup at the tree read -933 ps. The aligner's logic follows the spine broadcast in the same
  cycle, and the broadcast then crosses the die first::

      u_front_end/u_transport/second_lanes[90]$_DFF_P_/QN                  73.0   73.0
      u_front_end/wire18860/Y (BUFx16f_ASAP7_75t_R)                        42.3  145.6
      u_front_end/place14982/Y (BUFx3_ASAP7_75t_R)                         94.9  240.5
      u_front_end/wire18761/Y (BUFx12f_ASAP7_75t_R)                        47.3  287.8
      u_front_end/wire18760/Y (BUFx12f_ASAP7_75t_R)                        74.6  362.4
      u_front_end/g_column[2].u_align_column/wire18759/Y (BUFx12f_ASAP7_75t_R) 75.4 437.8
      u_front_end/g_column[2].u_align_column/place14977/Y (BUFx3_ASAP7_75t_R) 116.1 553.9
      ...

.. list-table:: Cell area over the spine by column (um2, ``scripts/spine_area.py``)
   :header-rows: 1

   * - region
     - A5, placer's own
     - A6 trial, aligners moved
   * - west column
     - 3,490
     - 3,871
   * - spine over column 0
     - 2,662 (column 2's aligners 208)
     - 2,081 (11)
   * - spine over column 1
     - 1,912 (column 2's aligners 858)
     - 1,426 (167)
   * - spine over column 2
     - 21
     - 1,240 (column 2's aligners 1,171)

Binding the aligners to their columns needs a register between the broadcast and the aligner
logic, which is an RTL change past the freeze, and this report is its reason. It was not made in
this pass. A6 therefore leaves the aligners to the placer, as A5 did, and keeps the blockages over
the banks that now replace the 100 um legalization allowance (``-max_displacement`` is gone). The
blockages are created after the macro placer, which counted them twice otherwise::

    [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

ECO stage
---------

``flow/scripts/eco.tcl`` is the stage between routing and the finish (``make bank-eco``,
``make top-eco``, and ``make layout`` runs both). It extracts, repairs setup, hold and slew on the
extracted parasitics within 5 and 3 ps, legalizes only new and resized cells with every other
cell locked, and routes again.

The first attempt (on B9) and a second one on B10 both crashed the detailed router::

    Error: checkConnectivity break, net scan_en
    Command terminated by signal 11

The cause is not the scan enable. The database keeps the guides of every net (33,691 of 33,696
on B10's ``5_3_fillcell.odb``), and detailed routing takes all of them: with only the changed
nets' wires removed, it routed every net again over its own old wires (507,347 markers after the
first pass at 50%, 807,201 at 60%) and broke on nets that had not changed. In B9 legalization had
also moved neighbours of the new cells, which the locking now prevents. The stage now removes the
wires of every signal net and routes them all from their guides, the changed nets' guides coming
from incremental global routing. That run on B10 (forced with a 10 ps margin, 2 cells resized) is
recorded below.

The forced run on a copy of B10 resized 2 cells, removed the wires of 33,689 nets and routed
them from their guides. It had no connectivity error and converged: 68 markers after the third
iteration, 9 after the fifth and sixth, and 3 at 80% of the seventh, when the 50-minute time limit
of the trial (4 threads) stopped it. So the stage has not yet completed a repair on a routed
level, and it costs a full detailed route (B10's own took 29 minutes on 8 threads). Neither B10
needed it: on B10 the stage's own check reads setup +9.0 ps and hold +16.7 ps on the flow's
constraints, above its margins, and writes the database unchanged. A6 was finished without it,
because a repair there would have cost a full detailed route of the top (about 50 minutes) in
this session.

Top
---

A6 gives SIGNOFF FAIL with 23 checks passing, among them equiv, rtl (on its own items), structure,
gatesim, lvs, drc, parasitics, power, routing, clocks, sdc, exceptions, mutants and goals::

    SIGNOFF FAIL elorn_esu (not signed off): 23 passed; failed: rtl, crossings, levels; open: ir, slack, electrical

rtl and levels failed only on pending rows that nothing failed under any more, and those rows are
gone. crossings found the 24 scan_in ports, which now reach bank SI pins directly; a static
``[[crossing]]`` entry lists them, and ``--only crossings`` then passes (10 of 10). The first
sign-off of A6 stopped in Yosys on the written netlist, because the trunk had named each net after
its buffer (``Cannot add cell `\clkbuf_bank_u_bank0_1' because a signal with the same name was
already created``); the finish now renames such nets, and A6's finish was run again with it.

.. list-table:: Top timing (ps), A5 against A6
   :header-rows: 1

   * - check
     - A5
     - A6
   * - setup at SS, func and mbist
     - -52.3, 20 ring endpoints
     - -38.8, 45 endpoints (transport to column 2's aligners)
   * - hold at FF, func and mbist
     - +7.3
     - -7.6, 4 scan paths between column 2's port registers
   * - hold at FF, shift and capture
     - -190 (-331 at SS), 66 paths into the TAP
     - -11.5, the TAP's start toggle into its synchronizer
   * - slew at SS
     - 1.665 ns on ``test_mode``
     - 466 ps on 48 pins of column 2's aligners
   * - IR drop at the workload (estimate)
     - 17.0% VSS, 4.2% VDD
     - 1.58% VSS, 2.09% VDD (limit 1.8%)

The TAP's branch now arrives with the registers around it in test mode, and the 66 hold misses
into it are gone. The remaining test-mode miss is the start toggle, which the hold cuts skip only
outside the test modes (design review K5). The VSS drop fell from 17% once the rows started 1.0 um
from the banks and the bumps covered the die; VDD is 0.29 points over, at bank 0. Stacked at 1.25
times the workload the drop is 2.92% on VDD and 2.27% on VSS, within 3%, while the top's own share
scales to 2.62% against 2.25% (``scripts/ir_scaling.py``). All IR figures are estimates, because
they rest on the abstract SRAM model.

Both levels were then run with ``signoff run --release`` on the same databases, with the pending
list and the crossing entry as committed (the bank at 4b00edf's configuration, the top at
5983db8's)::

    SIGNOFF PASS esu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL elorn_esu (not signed off): 27 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Under the release bars the top's open rows count as failures; crossings, rtl and levels pass.

Flat timing
-----------

``scripts/flat_timing.py`` on A6 with B10, both netlists and extracted parasitics:

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func, mbist
     - -38.8 (45)
     - +33.7
     - +239
     - -7.6 (5)
   * - shift, capture
     - +2,417
     - +13.8
     - +2,675
     - -11.5 (7)

No ring path is among the misses at either corner. The clock is worse than planned:

.. list-table:: Flat clock (ps)
   :header-rows: 1

   * - corner
     - insertion A5
     - insertion A6
     - skew A5
     - skew A6
   * - SS
     - 460 to 619
     - 570 to 730
     - 158
     - 160
   * - TT
     - 359 to 498
     - 455 to 589
     - 139
     - 134
   * - FF
     - 295 to 432
     - 386 to 509
     - 137
     - 124

After the tree, with placement parasitics and the clock wire estimate on M5, the trunk's groups
were within 8 ps of their banks (``clock_trunk: ... balanced``), and on A5's placement a trial of
the same script read 30 ps of skew at SS. Routed and extracted, the spread is 160 ps and the
latest register 730 ps. The trunk's 135 um stages are where the estimate and the route can differ
most (an estimate on M5, a route on whatever layers the router chose), but the routed trunk's
layers and its per-stage delays have not been read yet, so the cause is not established. The
trunk with 57 um stages (a trial on A5) had 715 ps of insertion on the estimate already.

Scan
----

Each bank chain now starts at its top scan_in port (equiv passes), and the top's flops are grown
from the bank's scan_out pin. ``scripts/scan_chains.py``: 24 chains of 1,117 to 1,118 flops flat,
53 hops over 30 um, longest 82.2 um (A5: 113 and 142.5 um). The gate-level flush passes on 23
chains and measures chain 0 one cycle short (1,117 for 1,118): the TAP's falling-edge TDO flop
follows bank 0's closing latch, which opens on the same edge, so it is no full stage there. BIST on
the final netlists passes, with the stuck cell of bank 0's second SRAM reported at address 0xa7,
bit 46.

Hold buffers at the top: 10,431 in A6 (input 2,699, scan 6,226, internal 1,506) against 10,391 in
A5 (2,391, 7,054, 946); the top's count did not fall.

Not done in this pass
---------------------

- The clean rebuild: ``make signoff`` has not run from an empty checkout.
- The bank's insertion was not lowered below 235 ps at SS. Larger sink clusters for the tree
  builder (40 sinks and 100 um, 30 and 60 um) gave the same tree, because each ICG's 125 flops
  spread over about 50 um and the builder stops its H-tree at 15 sinks a region.
- The four-state run was not repeated, since the RTL did not change.
- The top's hold buffers were not reduced, and the top's IR, slew and setup misses need another
  top run with the fixes committed after A6 (scan input buffers, net names) and the causes above.

Clock balance between columns (trial A7 and the clean rebuild)
--------------------------------------------------------------

A6's setup miss was read again path by path. The worst path launches in column 0's register group
and is captured in column 2's, and the capture clock arrives 116 ps before the launch clock
(signoff ``timing/func/SS/setup.rpt``)::

    0.6305 ^ clkbuf_leaf_84_clk_group_column0/Y (BUFx24_ASAP7_75t_L)     launch, column 0
    1.4578 ^ clkbuf_4_10__f_clk_group_column2/Y (BUFx24_ASAP7_75t_L)     capture, column 2 (+943)
             -0.0388   slack (VIOLATED)

The trunk itself was not at fault. Read with A6's extracted parasitics and with the flow's
placement estimate on the same database, the trunk's nodes agree within 10 to 20 ps
(``clkbuf_trunk_4/A`` 286.6 ps against 298.7 ps at SS). The arrivals at the sinks were then
grouped by the net that drives them:

.. list-table:: Clock arrival at SS on A6, extracted parasitics (ps)
   :header-rows: 1

   * - sinks
     - arrival
   * - bank pins, columns 0 / 1 / 2
     - 411 / 346 / 362
   * - column 0 registers (2,428)
     - 623 to 666
   * - column 1 registers (894)
     - 586 to 614
   * - column 2 registers (141)
     - 584 to 589
   * - west registers (5,000)
     - 577 to 618

The balance after the tree had brought each register group to its own column's banks only, while
the bank pins themselves spread by 65 ps: column 0's banks hang at the far end of a padding stage
that drives a full pitch of wire to four loads. So the registers followed their banks, and column 0
clocked 60 to 80 ps after column 2. The transport registers sit in column 0's group and the
aligners' port registers in column 2's, which is the whole of the miss. The earlier reading of
this miss, that the aligner logic needs a pipeline register, is withdrawn: with both groups clocked
together, less the reconvergence credit, the path would have about +54 ps at SS, and no RTL change
was made.

The fix (``flow/scripts/clock_trunk.tcl``) first brings the six bank pins to the latest of them,
by stages on each bank's string and the size of its last buffer, and then every register group to
the common arrival of the banks' registers, each stage change sized by the delay that the previous
one gave. Trial A7 (the committed flow of acc2ded, placed and built to the tree in a build folder
of its own) read at the tree, with the flow's estimate at SS:

.. list-table:: After the tree, flow estimate at SS (ps)
   :header-rows: 1

   * - sinks
     - A6
     - A7
   * - bank pins
     - 349.6 to 429.0
     - 428.8 to 441.4
   * - column 0 / 1 / 2 registers, mean against the bank registers
     - -8.3 / +7.3 / -5.2 against their own column's banks
     - -8.2 / -6.0 / -21.5 against all six
   * - all top registers
     - 581 to 668
     - 626 to 674

Column 2's group stops 21.5 ps early because one more stage of its string gives +2.8 ps and the
rule stops only between one stage early and on time; that is left as it is. The price is
insertion: the banks' pins now wait for the latest, about 430 ps at SS, so the registers sit near
665 ps against the limit of 600 ps. The trunk from the SW corner pin to the far column takes about
290 ps over five stages of 135 um, and the bank's own tree 235 ps, so the limit cannot be met with
this trunk's wire; wider trunk wires are the next step and were not tried.

Clean rebuild C1
----------------

``make signoff`` ran on a clone of the repository with ``build/`` linked to an empty folder, with
eight flow threads and ``SIGNOFF_CORES=6``. How it ran, step by step:

- The bank's layout steps (``make bank-eco bank-finish bank-views``) ran first at a21bcd2. Detailed
  routing was killed once by the kernel when a gate-level build beside it took 33 GB, and was
  started again from its global route.
- The clone then moved to acc2ded and later to 4f321dc. Between those commits only the top's
  files, the ECO script, the scan rule and the Makefile changed. ``make signoff`` rebuilt the
  bank's ECO step, its finish and its views, and the top from synthesis. The first attempt under
  ``make -j3`` stopped in the flow's own makefile ("No rule to make target ...
  2_1_floorplan.sdc"); plain ``make signoff`` then ran.
- The top's ECO step stopped at its first repair (below). The top's finish and the four steps
  after the layout (``signoff-bank signoff-top own-checks handoff`` under ``-j3``) were then run
  by hand with the same targets.

The bank's routed database is byte-identical to B10's (``5_2_route.odb`` sha1 9949d2fc,
``5_3_fillcell.odb`` 9b50d848), so the flow repeats exactly at eight threads. The top's global
route is identical to trial A7's (1,142,853 of demand, no overflow).

Bank: a fault of the ECO step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    eco: before setup 9.0 ps, hold 16.7 ps, 0 slew and 0 capacitance misses
    eco: nothing to repair, the database is written unchanged
    SIGNOFF FAIL esu_bank (not signed off): 26 passed; failed: routing, drc, lvs

    routing rules/Min_Area/M2 | 15190 in .../routing/violations.txt
    routing rules/Corner_Spacing/M3 | 3040 ...
    drc rule/V1.M2.EN.2 | 11894 of 'enclosure of V1 by M2 on one side : 5nm' ...

The ECO step had nothing to repair, but it wrote the database after ``extract_parasitics``, which
re-encodes every signal wire. A DEF of the database before and after the step shows the router's
patch shapes (``NEW M2 ( ... ) RECT ( ... )``) gone: 902,012 lines against 317,620. B10 had been
signed off before the ECO step existed, so this path had never reached sign-off. The step now
copies its input when there is nothing to repair, and after a repair it writes the database before
its closing extraction (de48db6). Run on the clean rebuild's bank database, the step now gives a
file with the same sha1 as its input, which is B10's signed-off routed database. The bank's
sign-off of C1 itself stays failed; B10 stands for it only through that identity.

Top: the ECO step stops in repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    eco: before setup -53.5 ps, hold 2.1 ps, 3 slew and 0 capacitance misses
    eco: before test-mode hold 2.1 ps
    [ERROR RSZ-0074] Failed to build tree from global routes for pin
        'u_front_end/g_column\[2\].u_align_column/_09090_/Y' ...

After ``global_route -start_incremental`` the resizer estimates a changed net from its global
route, and the routed database keeps none. A trial on a copy, with the flow's guides read first
(``read_guides``), stopped the same way on another net, so that change was not kept. The ECO step
has still not completed a repair on any level. Running the repairs before the incremental global
route, or routing globally again first, are the next things to try.

Top and flat figures
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Top and flat timing, A6 against C1 (ps)
   :header-rows: 1

   * - check
     - A6
     - C1
   * - top setup at SS, func and mbist
     - -38.8 (45 endpoints)
     - -53.5 (column 2's aligner port registers)
   * - top hold at FF, func and mbist
     - -7.6
     - -0.1
   * - top hold at FF, shift and capture
     - -11.5 (TAP start toggle)
     - -0.1
   * - top slew at SS
     - 466 on 48 pins
     - 340 on 3 pins of column 2's aligners
   * - flat setup at SS / hold at FF
     - -38.8 / -11.5
     - -53.5 (155 endpoints) / -3.3 (one path in func, -2.6 in capture)
   * - flat insertion SS / TT / FF
     - 570-730 / 455-589 / 386-509
     - 603-744 / 483-599 / 414-520
   * - flat skew SS / TT / FF
     - 160 / 134 / 124
     - 141 / 116 / 106
   * - top hold buffers
     - 10,431
     - 10,130

The setup miss has the same pair of groups as A6. Read with the extraction of the ECO step, the
bank pins spread 392.5 to 421.7 ps (columns 2 against 0 and 1) and the register groups 603 to 667
ps, column 2's lowest (603 to 622). At the tree the estimate had all six bank pins within 6 ps and
column 2's group 21.5 ps early, so routing moved column 2's branch by about 30 ps more than the
estimate did, on top of the group left early. The 5% derate on about 450 ps of clock path that
the two groups do not share costs another 45 ps. So the balance needs the routed branch delays:
the next step is to balance on a global route's parasitics, or to move the aligners' port
registers onto column 0's branch, and not to add stages by estimate.

At FF bank 1's registers arrive 26 ps before bank 0's (427.8 against 454.0 ps at the earliest),
where at SS they are within 1.2 ps. Bank 1's pin reaches the latest bank through four stages beside
its tap, which scale with the corner, while bank 0's path is mostly wire, which does not.

Verdicts
~~~~~~~~

::

    SIGNOFF FAIL esu_bank (not signed off): 26 passed; failed: routing, drc, lvs
    SIGNOFF FAIL elorn_esu (not signed off): 23 passed; failed: power, drc, levels, record; open: ir, slack, electrical

The top's power and levels checks stopped on the bank's report (``macro.report: there is no file
build/signoff/esu_bank/report.json``), and record then found ``power_mw`` unmeasured; the Makefile
now signs off the bank first. The top's DRC markers lie inside the banks' outlines (for example
(95.22, 90.02) um in bank 0 and (159.18, 154.11) um in bank 5), the same rules as the bank's own
run (V1.M2.EN.2, M2.S.6, M3.S.6), so they come from the bank GDS that the ECO step's write-back
broke. The top's own routing (6 of 6), LVS, equivalence, RTL, crossings, gate-level and mutant
checks pass. The own checks of C1: ``scan_chains.py`` passes both levels apart from the listed
hops; ``gate_sim.py`` passes the flush of all 28 chains and both BIST runs; ``flat_timing.py``
fails on slack and clock as listed; ``check_physical.py``, ``outline.py`` and
``hold_buffers.py`` pass; ``ir_scaling.py`` failed for want of the top's report and passes on the
run below. ``outline.py`` crashed (``module 'floorplan' has no attribute 'BANK_ASPECT'``): the
fixed outline had removed the constant it read. It now takes the aspect ratio of the fixed bank
core, and on C1's databases it gives a bank die of 124.524 x 92.880 um at 53%, within the fixed
126.036 x 93.960 um. ``make handoff`` passed its 47 checks.

IR drop
~~~~~~~

The top's power and IR checks of C1 stopped on the bank's report, which did not yet exist while
both ran side by side. They were run again on C1's top once it did (``signoff run
signoff/elorn_esu.toml --only power,ir --out build/signoff/elorn_esu_ir``)::

    PASS  power        3 of 3 items passed, 284 s
    FAIL  ir           2 of 3 items passed, 679 s
            fail pending/*: nothing fails under the pending row elorn_esu:ir: remove the row
            note: static, with ideal supplies: VDD at the 150 points of power.sources; VSS at the 150 points

The drop is 1.59% on VDD (11.1 mV) and 1.55% on VSS against 1.8%, and the row is gone. With the M9
straps 3 um off the bump centres each pad covers two straps of either net, and VDD's feed points
rose from 75 to 150. ``scripts/ir_scaling.py`` on that report and the bank's gives 1.99% and 1.94%
for the top at 1.25 times the workload (limit 2.25%) and 2.29% and 2.24% stacked with the bank
(limit 3%). All are estimates on the abstract SRAM model.

Not done in this session
~~~~~~~~~~~~~~~~~~~~~~~~

- The ECO step has completed no repair: it stops at RSZ-0074 on the top, and its fix for the bank's
  write-back (de48db6) has not yet been through a sign-off run of its own.
- Clock: balance on routed or globally routed parasitics, wider trunk wires for insertion, and
  the FF spread of the bank pins balanced with buffer stages.
- The top's scan hops rose to 65 over 30 um (longest 290.3 um) and were not traced.
- The bank's ``scan_in`` budget in its constraints still assumes a lockup latch at the top, where
  the top now drives the pin from its port through a buffer. The top model's ``scan_in`` arcs
  differ from flat timing by up to -212 ps in C1's hand-off build, which may follow from it; not
  traced.
- No release: both levels must first pass on one clean rebuild.

Clean rebuild C2
----------------

C2 is ``make signoff`` in this checkout with ``build/`` linked to an empty folder, at 90ea0a6, with
eight flow threads and ``SIGNOFF_CORES=8``. The bank's layout steps to its ECO step were started
first as ``make bank-eco`` in the same folder at 76f244e; between the two commits only the top's
trunk script, the ECO script and its make rule changed, and the ECO rule was read at 90ea0a6. The
commits after 90ea0a6 (the top's scan planner in f1670ca, documents and records) came after the
top's placement and are not in C2.

Fixes in C2
~~~~~~~~~~~

- Clock trunk: after whole stages each register group tries one more stage and keeps it where it
  leaves the group nearer its target. C1 had left column 2's group at -21.5 ps where one more
  stage gave +2.8 ps.
- ECO step: the design is routed globally again before the repair, because the resizer estimates
  each net it changes from its global route and a routed database keeps only guides (C1 stopped at
  RSZ-0074 on its first change). A global route or repair that fails now copies the routed
  database, exits with status 3 and makes ``make signoff`` fail at its end without stopping the
  layout. The top's ECO repairs hold within 6 ps.

Bank
~~~~

The bank's routed database is again byte-identical to B10's (``5_2_route.odb`` sha1 9949d2fc). The
ECO step found nothing to repair and copied it::

    eco: before setup 9.0 ps, hold 16.7 ps, 0 slew and 0 capacitance misses
    eco: nothing to repair, the database is copied unchanged

Sign-off of the bank was run beside the top's layout, on the bank's final files
(``--out build/signoff_early/esu_bank``), and once more with ``--release``. Since ``make signoff``
was stopped before its own bank sign-off (below), this report is C2's bank sign-off::

    SIGNOFF PASS esu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +6.6 ps at SS and hold +15.8 ps at FF in all four modes, routing 6 of 6, DRC 3 of 3 (20,182
markers in the 14 rules that stock blocks break too, on 36 of 130 windows), IR 0.24%. So the
write-back fault of C1 is gone.

The ECO step on a routed level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The step's repair path was run once on a copy of C2's routed bank, forced with a setup margin of
25 ps (``ECO_SETUP_MARGIN=25``, four threads). It is the first completed repair of the step::

    eco: before setup 9.0 ps, hold 16.7 ps, 0 slew and 0 capacitance misses
    [INFO RSZ-0094] Found 4 endpoints with setup violations.
    [INFO RSZ-0051] Resized 16 instances: 3 up, 0 up match, 0 down, 13 VT
    [INFO RSZ-0049] Cloned 1 instances.
    eco: 17 cells new or resized, 33635 nets routed again from their guides
        Completing 100% with 0 violations.
    eco: after setup 8.3 ps, hold 17.2 ps, 0 slew and 0 capacitance misses

No RSZ-0074, and detailed routing from the new guides converged to no violation. It took 94
minutes, nearly all of it the detailed route of every net, and setup came out 0.7 ps lower than
before, since all nets were routed again. The trial's database was not signed off.

Scan hops at the top: cause and a new planner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C2's top placement repeats C1's long hop (289.5 um against 290.3, the planner's own count at
detailed placement)::

    scan_stitch: slack 0.2: 70 hops over 30 um, 17084 um in all
    scan_stitch: 24 chains planned, longest hop 289.5 um (Manhattan, cell origins)

The cause is where the chains grew from. Each top chain started at its bank's ``scan_out`` pin,
but the banks stand in three columns (pins near x = 142 to 171, 274 to 304 and 406 to 436 um) and
most top flops lie in the west half (7,338 of 8,463 at x < 280 um). The eight chains of column 2's
banks need about 2,840 top flops and find about 250 nearby, so they take their local flops first
and then jump across the spine. The hop out of a bank is exempt in ``scripts/scan_chains.py``,
because the bank's chain ends on its lockup latch, so a chain's top flops need not lie beside its
bank.

``flow/scripts/scan_stitch.py`` (f1670ca) now halves the top's flops along the longer side of their
spread, and the chains by their bank pins along the same side, until each chain has a compact
region of exactly its length, and orders each region by growth followed by reversing and moving
short runs, with a hop over 30 um priced far above any length saved. The bank's plan is unchanged
byte for byte. Planned offline on the flop files that C2 wrote at both stitch passes, and counted
as ``scripts/scan_chains.py`` counts (cell origins, the hop out of a bank and into or out of a
latch exempt):

.. list-table:: Top scan plan on C2's placement (offline, not a flow run)
   :header-rows: 1

   * - placement
     - planner
     - hops over 30 um
     - longest checked hop
     - checked length
     - exempt hops out of banks
     - last hops to the scan_out ports
   * - global
     - C2
     - 58
     - 120.9 um
     - 20,986 um
     - 261 um, longest 141
     - 4,976 um, longest 220
   * - global
     - f1670ca
     - 0
     - 23.3 um
     - 10,392 um
     - 3,224 um, longest 205
     - 5,482 um, longest 408
   * - detailed
     - C2
     - 64
     - 289.5 um
     - 16,224 um
     - 1,082 um, longest 288
     - 869 um, longest 47
   * - detailed
     - f1670ca
     - 1
     - 30.4 um
     - 9,588 um
     - 4,338 um, longest 297
     - 3,911 um, longest 396

Chain lengths stay 1,117 to 1,118 flops flat. The one remaining hop is between the TAP's TDO flop,
which must lead chain 0's TCK part, and the nearest other TCK flop, 30.4 um away after detailed
placement. The longer unchecked wires into and out of the regions will need buffers in repair.

Trial C3 then ran the top's flow at f1670ca to placement in a folder of its own, on C2's bank
views and with four threads. The stitch passes printed::

    scan_stitch: 0 hops over 30 um, 10305 um in all                  (global placement)
    scan_stitch: 1 hops over 30 um, 9306 um in all                   (detailed placement)
    scan_stitch: 24 chains planned, longest hop 34.5 um (Manhattan, cell origins)

and ``scripts/scan_chains.py`` on C3's placed top, pin to pin, with C2's bank chains::

    PASS balance: 1117 to 1118 flops flattened, 0.09% of the longest, limit 2%
    OPEN scan_in[10] hops: 1 over 30 um, first u_digit_bus.digit_bus_digit\[14\]$_DFF_P_ ->
         u_normalizer/negative_top\[1\]\[37\]$_DFFE_PP_ 34.9 um

Every other chain's longest hop is 28.9 um or less. The remaining hop crosses a gap between two
groups of flops that no region can avoid with these chain lengths. C3 was not taken past
placement, so the routed hop figures are still to come.

Top: the clock trunk routed against its estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the tree the balance put the six bank pins within 4 ps of each other (latest 429.7 ps at SS on
the flow's estimate) and every register group within 12 ps of the bank registers, column 2's at
+0.2 ps with the new stage rule (C1: -21.5). Routed, the ECO step read::

    eco: before setup -49.6 ps, hold -8.4 ps, 8 slew and 0 capacitance misses

The trunk was then timed at SS on the routed database twice, once with the ECO step's extraction
and once with the flow's placement estimate (``set_wire_rc -clock -layer M5``), and the wires of
the trunk nets were measured by layer:

.. list-table:: Trunk on C2's routed top at SS (ps)
   :header-rows: 1

   * - node
     - estimate
     - extracted
     - routed wire of the stage before it
   * - ``clkbuf_trunk_1``, west tap
     - 112.0
     - 93.8
     - 121 um on M5
   * - ``clkbuf_trunk_2``, column 0's tap
     - 191.3
     - 176.4
     - 104 um on M6, 30 on M4
   * - ``clkbuf_trunk_3``, column 1's tap
     - 269.0
     - 257.8
     - 133 um on M6
   * - ``clkbuf_trunk_4``, column 2's tap
     - 343.7
     - 313.7
     - 125 um on M6
   * - bank pins, columns 0 / 1 / 2
     - 429.0 / 441.4 / 428.9
     - 421.2 / 428.5 / 396.3
     -

The bank strings beside the taps agree within 1 ps a stage (26.5 ps either way), so the whole
difference lies on the trunk. Two of its stages run 16 and 19 ps faster than estimated, the first
(pin to west tap) and the last (column 1's tap to column 2's), where the driven buffer has a light
load, while the two middle stages, which also drive their columns' strings, agree within 4 ps.
Column 2's branch therefore arrives 30 ps early against 8 to 13 ps for the others, which is most
of the setup miss between column 0's transport registers and column 2's aligner port registers.
The estimate prices every clock wire as M5, and the router put three of the four long stages on
M6. The next step is to balance the trunk after global routing on layer-aware parasitics, or to
hold the trunk nets to one layer and estimate them on it.

Top: the ECO step made setup worse
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the global route first, the top's repair ran to its end for the first time::

    eco: before setup -49.6 ps, hold -8.4 ps, 8 slew and 0 capacitance misses
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 5 nets.
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0094] Found 151 endpoints with setup violations.
        final | ... |    5.189 | ...
    [INFO RSZ-0032] Inserted 9 hold buffers.
    eco: 143 cells new or resized, 74182 nets routed again from their guides
        Completing 100% with 0 violations.
    eco: after setup -179.8 ps, hold 2.7 ps, 6 slew and 0 capacitance misses

The trunk was timed again on the step's result and is within 0.6 ps of its input, so the routing
of the clock did not cause it. The worst path after the step runs through two buffers that repair
put on a long wire from the transport to column 2's aligners::

     1   15.3  354.0  186.1  956.9 ^ u_front_end/wire27918/Y (HB1xp67_ASAP7_75t_R)
     3   15.9  302.2  180.8 1137.7 ^ u_front_end/wire27917/Y (HB1xp67_ASAP7_75t_L)

HB1xp67 is a hold cell, which the flow leaves out (``*xp*`` in its list of cells), but the ECO
session read the libraries without that list. Its repair judged the new nets on wire load models
(EST-0027), so it did not see their delay. The result was set aside by hand: make was stopped,
the routed database from before the step was put back as ``5_route.odb``, the top was finished from
it (``make top-finish``), and the steps after the layout were run as ``make signoff`` runs them
(``make -k -j3 signoff-top own-checks handoff``, then ``make ir-scaling``), with the bank's
sign-off from the run above copied to ``build/signoff/esu_bank``. So C2's top is the routed
database before the ECO step. Two changes follow (e0f2d69, f034a2d): the ECO session applies the
flow's list of cells left out, and a result worse than its input is not kept (status 3, as for a
failed repair). Neither has been through a run yet. The step also took 65 minutes at the top,
nearly all of it the detailed route of every net.

Top and flat figures of C2
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Top and flat, C1 against C2 (ps)
   :header-rows: 1

   * - check
     - C1
     - C2
   * - top setup at SS, func and mbist
     - -53.5 (155 endpoints flat)
     - -49.6 (112 endpoints), ``second_lanes[83]`` to column 2's ``port_chunk[124]``
   * - top hold at FF, every mode
     - -0.1
     - -8.4, column 2's ``pass_start[0]`` to ``port_index[5]/SI``
   * - top slew at SS
     - 340 on 3 pins
     - 375, column 2's aligners
   * - flat setup SS / hold FF
     - -53.5 / -3.3
     - -49.6 / -8.4 (12 endpoints)
   * - flat insertion SS / TT / FF
     - 603-744 / 483-599 / 414-520
     - 621.7-751.5 / 495.8-601.3 / 419.2-521.5
   * - flat skew SS / TT / FF
     - 141 / 116 / 106
     - 129.8 / 105.5 / 102.3
   * - top hold buffers (input, scan, internal)
     - 10,130
     - 10,319 (2,755, 6,108, 1,456)
   * - top IR drop VDD / VSS (estimate)
     - 1.59% / 1.55%
     - 1.59% / 1.55%
   * - top scan hops over 30 um, longest
     - 65, 290.3 um
     - 65, 290.3 um

The new stage rule narrowed the skew by 11 ps at SS, but column 2's branch still arrives early for
the reason found above, and the setup miss moved by 4 ps only. At FF bank 0 and bank 5 clock 23
to 25 ps after banks 1 and 4 (mean 466 against 443 ps), the same spread as in C1: their pins hang
on one wire-dominated stage while the others have four or five buffer stages, and buffers speed up
more than wire from SS to FF.

The own checks of C2: ``scan_chains.py`` passes both levels apart from the listed hops;
``gate_sim.py`` passes the flush of all 28 chains and both BIST runs (the stuck cell reported at
address 0xa7, bit 46); ``flat_timing.py`` misses on slack and clock as listed;
``check_physical.py`` and the four-state run pass; ``outline.py``, ``hold_buffers.py`` and
``spine_area.py`` ran and wrote their figures, so ``own-checks`` ended with status 1 on the flat
timing alone. ``spine_area.py`` shows column 2's aligners still placed over column 1's spine
(1,022 of 1,086 um2), where their port registers' long wires start. ``make handoff`` passed its 47
checks.

Verdicts of C2
~~~~~~~~~~~~~~

::

    SIGNOFF PASS esu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS esu_bank: 29 passed; ...                                       (--release)
    SIGNOFF OPEN elorn_esu (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

The top's DRC, LVS, routing, levels, power, IR, equivalence, RTL, crossings, gate-level and mutant
checks all pass; only slack and electrical stay open, on their pending rows. ``scripts/ir_scaling.py``
gives the top 1.99% and 1.94% at 1.25 times the workload (limit 2.25%) and 2.29% and 2.24%
stacked (limit 3%), all estimates on the abstract SRAM model. The hand-off model's clock-to-output
is up to 30.9 ps optimistic at SS against flat timing, and its ``scan_in`` arcs differ by up to
-210.5 ps, as in C1. ``signoff run --release`` was not run on the top, whose open rows fail it.

Not done in this session
~~~~~~~~~~~~~~~~~~~~~~~~

- A run of the ECO step with the flow's cell list and the rule that keeps no worse result.
- A trunk balance after global routing, on layer-aware parasitics, for column 2's branch; and the
  FF spread of the banks whose pins hang on wire against those on buffer stages.
- A routed run of the new scan planner (trial C3 stopped at placement).
- The bank's ``scan_in`` budget, which still assumes a lockup latch at the top, and the model's
  ``scan_in`` arcs that differ from flat timing.
- Column 2's aligners are still placed over column 1's spine.
- No release: the top is not signed off.

ECO step: trunk trim and parasitics (dry runs on C2)
----------------------------------------------------

The balance after global routing that the last section proposed was measured first. C2's routed
top (5_1_grt.odb, whose cells are those of the routed database) was routed globally again and timed
at SS with ``estimate_parasitics -global_routing``: the bank pins read 394.5, 437.2, 405.8, 405.1,
435.5 and 395.4 ps against 421.2, 428.5, 396.3, 397.9, 426.1 and 422.5 ps extracted, and the first
trunk stage, routed on M5, 114.4 against 93.8 ps. The global route's layer-aware estimate misses by
as much as the placement estimate does, in other places (banks 0 and 5 by -27 ps), so a balance on
it would not have closed column 2's gap. The trim therefore moved to the ECO step, which has the
extraction of the routed run itself.

On C2's extraction, resizing ``clkbuf_trunk_4``, which drives column 2's tap, moved column 2's bank
pins by -9.8 to +1.1 ps over BUFx4f to BUFx16f, never later, since the smaller cell's lighter
input speeds the stage before it. A stage is added instead. ``flow/scripts/eco.tcl`` now, at the
top:

- finds each bank's tap (the clock net above its string) and the mean arrival of the bank pins on
  each tap, at SS on the extracted parasitics;
- gives a tap whose banks arrive before the latest tap by more than half a stage whole stages of
  its driver's type right after the driver, each counted at the driver's own delay;
- estimates the nets that it and the repair change by placement (clock wires as M5, as the flow
  does), and reads the extraction over that estimate for every other net, from a copy of each
  corner's SPEF without the changed tap nets. In C2's step the repair had no estimate and timed
  its new nets by wire-load models (EST-0027); the global route's estimate in its place stopped
  the first dry run at RSZ-0074 on an untouched net (``u_rounder/_1167_``);
- repairs slew and load with the flow's 20% margin, and repairs them once more after the hold
  repair. Without the margin the dry run left four driver pins of column 2's aligners at 321.6 to
  337.4 ps, which the placement estimate had put under the limit;
- lists the slew and load misses in its log, and stops after the repair with ``ECO_DRY_RUN=1``.

Dry run on C2's routed top (``ECO_DRY_RUN=1``, the step's input 5_3_fillcell.odb of 90ea0a6, 6
threads), before detailed routing::

    eco: before setup -49.6 ps, hold -8.4 ps, 8 slew and 0 capacitance misses
    eco: tap clkbuf_pad_column0_2_net, bank pins at 421.9 ps at SS, 5.4 ps before the latest tap; 0 stages of 47.9 ps
    eco: tap clkbuf_pad_column1_1_net, bank pins at 427.3 ps at SS, 0.0 ps before the latest tap; 0 stages of 32.9 ps
    eco: tap clkbuf_trunk_4_net, bank pins at 397.1 ps at SS, 30.2 ps before the latest tap; 1 stages of 38.5 ps
    eco: trimmed setup -27.7 ps, hold 2.2 ps, 8 slew and 0 capacitance misses
    [INFO RSZ-0034] Found 61 slew violations.
    [INFO RSZ-0039] Resized 20 instances.
    [INFO RSZ-0038] Inserted 8 buffers in 42 nets.
    [INFO RSZ-0094] Found 102 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    eco: repaired setup 5.2 ps, hold 6.4 ps, 0 slew and 0 capacitance misses
    eco: repaired test-mode hold 6.4 ps

These figures are the step's own timing before its detailed route, on the extraction for
unchanged nets and the placement estimate for changed ones; the routed and extracted result is
what counts, and it comes from a full run (trial C3 below). The one stage at column 2's tap moved
setup by 21.9 ps and hold at FF by 10.6 ps.
