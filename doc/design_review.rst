elorn-esu design review
=======================

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases from
both documents through the design step by step, recomputed its budgets and
reported only faults that they could show with a failing case. Rows R1 to R13
come from the first review and rows S1 and S2 from a second review of the
fixed plan. Row C1 is the review of a later change to the arbitration. Row T1 is a fault
found in the constraints after the first full pass, row K11 one found on a routed
rebuild, and rows K1 to K10 come
from an independent review of the new clock plan, made from the requirements
and the plan alone, with stage delays timed against the kit's libraries. The
reviewers also recomputed and found sound the number format ranges, the SRAM
addressing, the ring adjacency with the north row rotated, the IR split and the
cycle budgets of the deposit, pass and arbiter paths. Bench runs are named by
their ``test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 33 22

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Two one-beat vectors back to back on two sets. The second waits for the
       ring until cycle 86, and its result leaves 174 cycles after its last
       deposit, against the limit of 96.
     - Two passes run at once, the second an odd number of cycles behind, each
       with its own normalizer state. A last beat waits before its first
       deposit until a result slot is free, so a pass always starts 3 or 4 cycles
       after the last deposit.
     - ``test=backtoback``, back-to-back vectors of 1, 8 and 40 beats on several
       contexts, each result asserted within 96 cycles
   * - R2
     - high
     - A's result waits 100 cycles with ``res_ready`` low while B's pass
       completes, and the single result register is overwritten or B is
       dropped.
     - A result queue with one entry per pass in flight, reserved before the
       pass starts. The 96 cycles count with ``res_ready`` high.
     - ``test=backtoback`` and ``test=random``, random ``res_ready``, no result lost, duplicated
       or changed
   * - R3
     - high
     - BIST started while context 5 is parked overwrites its SRAM words, and its
       next restore returns the March background. A start in cycle 3 of a park
       loses a write or fails a good macro.
     - On a start the unit drops ``op_ready``, waits until no park, restore or
       pass is in flight, marks every parked context empty, sets
       STATUS.contexts_lost, and only then starts the engines.
     - ``test=tap``, start with parked contexts and traffic in
       flight, status bit, lost contexts, BIST pass on good memories
   * - R4
     - high
     - Ascending segments (k = 0 to 7 in one beat) make each lane pair share a
       bank, and the unit runs at 4.0 a cycle.
     - A pairing stage picks in each group of four lanes the pairing with the
       fewest shared banks. Spread data is defined as beats that admit a
       pairing with no collision.
     - ``test=workload``, spread and one-segment figures against 800 and 400
       per 100 cycles, random segments as information
   * - R5
     - high
     - Port delays taken from the ideal clock edge at the pin. With a 500 ps
       tree ``reg_rdata`` arrives at 617 ps against 443 ps required and fails
       by 174 ps.
     - Port budgets count from the mean clock arrival at the block's
       registers.
     - ``signoff`` constraint and slack checks at the top, flat timing over
       both levels
   * - R6
     - medium
     - Contexts A and B alternate beat by beat. A two-cycle wait for drains at
       each set change gives 2.67 a cycle on spread data and 2.0 in one
       segment.
     - A drain carries its set and waits in the receiving segment's pending
       count until the set deposits, parks or resolves, so a set change costs
       no cycle.
     - ``test=contexts``, spread and one-segment data, results checked and
       rate printed
   * - R7
     - medium
     - A drain lifts segment 1's count to 32 while set 0 is parked, its drain
       lands in segment 2 after bank 2 has written it, and 2^-957 moves into
       the wrong sum. Four segments crossing 32 on the last beat delay the pass
       to 97 cycles. A drain and a pass carry want one ring link in one cycle.
     - Drains launch only in deposit cycles of their set, later counts stay in
       K for the pass or park, each ring link has separate drain and pass
       fields, and the budget gives drains three cycles to land.
     - ``test=directed``, one segment filled with maximal chunks of both signs
       until its count crosses 32 on the last beat and at a park, exact
       against the model, latency asserted
   * - R8
     - medium
     - {1.0, 2^-100} gives 1 + 2^-44, because the two highest nonzero digits
       (19 and 17) are not adjacent. {-2^-10} rounds to 0, because digit 19 is
       all ones above a zero digit.
     - The normalizer keeps a positive and a negative-magnitude hypothesis,
       each with its highest nonzero digit, the digit directly below and a
       sticky bit, and the final sign selects one.
     - ``test=directed``, both vectors, random vectors with wide exponent
       gaps and negative powers of two
   * - R9
     - medium
     - Context 7 sends {+inf, 1.0} with ``op_last`` and {2.0} with ``op_last``
       a cycle later. Its flags are cleared or reused before the first result
       is rounded, so one result is wrong.
     - At ``op_last`` the special-value record moves into the pass slot and
       travels with the pass to the rounder.
     - ``test=directed``, back-to-back vectors on one context with infinities,
       NaNs and all -0 inputs
   * - R10
     - medium
     - TCK is held low in mission mode and the TAP has no reset pin. A random
       BIST_CTRL value after power-up starts BIST after ``rst_n``, holds
       ``op_ready`` low and erases parked contexts.
     - The start is a toggle event. ``rst_n`` clears the clk-side BIST state,
       and the clk-side reference follows the synchronizer during reset.
     - ``test=resets``, random start states with TCK idle, ``op_ready`` up
       after the specified reset and no BIST run, gate-level runs from random
       states
   * - R11
     - medium
     - Aligned chunks sent from the west column need about 1,600 horizontal
       wires, and a 44 um spine offers about 1,200 tracks on M4 and M6 after
       derating.
     - The lanes are broadcast unpacked and aligned at each bank column, about
       700 wires in a spine near 32 um, sized from the trial's congestion map.
     - trial global route of the top, congestion map and layout picture
   * - R12
     - low
     - At FF a ring hop has about 5 ps of hold margin before skew. A branch
       balanced at SS with buffers on one side and wire on the other arrives
       18 ps late at FF, for -13 ps on each ring bit.
     - Delay cells inside the receiving bank, between pin and register, forced
       by a minimum input delay on the partition's ports. No cell sits between
       two banks.
     - ``signoff`` hold at FF at both levels, flat timing over both levels
   * - R13
     - low
     - The plan asked for maximum and minimum RC corners, but ASAP7 has one
       set of extraction rules.
     - Setup at SS and hold at FF with the kit's one set of rules.
     - ``signoff`` corners check
   * - S1
     - high
     - Two sets, set 1 resolving, set 0 accumulating A. Segment 24 with K = 32
       drains at A's beat in cycle t to segment 25. The next beat is for B, so
       set 0 is parked at once, and segment 25 is saved near t+1 while the
       drain lands at t+3. A loses the count and B gains it.
     - A park reads no segment until three cycles after the set's last
       deposit, and the parked word includes the pending drains.
     - ``test=directed``, a park directly after a drain launch, exact
       against the model
   * - S2
     - high
     - The TAP powers up in Shift-DR with BIST_CTRL selected and start data in
       its shift register. The five TMS-high TCK cycles of a TMS reset pass
       Exit1-DR and Update-DR and start BIST, which destroys the parked
       contexts.
     - BIST_CTRL flips the start toggle only when its key field holds
       ``32'hB15C_5A3C``, and Test-Logic-Reset never changes the toggle.
     - ``test=tapreset`` from random TAP states with parked contexts, TAP
       unit testbench
   * - C1
     - change
     - With per-lane queues, lanes of a beat for context A and of the next beat
       for context B can be granted in one cycle, so one bank cycle would
       carry chunks of two sets.
     - The arbiter grants by beats, one or two deposit cycles a beat, and each
       bank cycle stays on one set. Spread data keeps 8 a cycle and one
       segment 4. Random segments drop from the plan's estimate of about 7 to
       about 4.5, which is information only.
     - ``test=workload``, ``test=contexts``
   * - T1
     - high
     - The bank's output delay of 200 ps on ``ring_out`` gave the outside 200
       ps, so a sender could take 713 ps from its clock to its pin while the
       receiver was promised 663 ps after its pin. A hop from bank 3 to bank 4
       missed setup by 52 ps at the top and by 70 ps flat (runs B9, A5), with
       250 ps from the sender's register to its pin.
     - A ring budget in the plan's ring section. The output delay is 743 ps
       (170 ps for the sender), the input delay 270 ps, the ring-out registers
       are placed at their pins, and signoff's port entries match.
     - flat setup at SS and hold at FF on every hop, ``scripts/flat_timing.py``
   * - K1
     - high
     - A trunk of BUFx24 every 60 um takes 38 to 42 ps a stage at SS with its wire, not 30, so nine stages take 351 ps and the farthest register 619 to 631 ps, over 600.
     - Stages of 130 to 150 um on M6 and M7, four to the far tap, about 250 ps; the budget is taken from the library at each corner.
     - flat insertion at SS, TT and FF, ``scripts/flat_timing.py``
   * - K2
     - high
     - The skew budget left out OCV on unshared clock paths: 65 ps of nominal terms and 41 ps of OCV on a hop between columns give 106 ps.
     - An OCV row in the skew budget, and the bank's inner skew and the tap balance tightened to fit 100 ps with it.
     - flat skew at SS, TT and FF
   * - K3
     - high
     - Pad stages without a trunk stage's wire are faster, so an early tap padded by stage count lands 43 to 67 ps early at SS; padded by arrival at SS it drifts 14 to 22 ps at FF.
     - Every pad stage carries the wire of a trunk stage on the same layer, and the top's delay stages copy the bank string's cell and wire.
     - tap and register-group arrivals at SS, TT and FF
   * - K4
     - medium
     - A top register ahead of a bank's scan_in would need a latch on the top's branch; the plan named none, and top chains crossing tap regions had no rule.
     - Each bank chain starts at the top's scan_in port with no top register ahead of it; hops between tap regions get hold buffers.
     - shift-mode hold at FF at both levels, the gate-level flush of all chains
   * - K5
     - medium
     - Hold cuts between tck and clk would hide real same-clock paths in shift and capture, where the TAP runs on clk.
     - The plan states that the cuts apply in func and mbist only, as the constraints already do.
     - capture-mode hold at FF with no hold exception
   * - K6
     - low
     - The plan gave the bank's insertion in its slow view only, so a top balanced on it at FF would read 125 ps of skew.
     - Each corner's view is written in its own session and carries that corner's insertion.
     - bank insertion from each view against flat timing
   * - K7
     - low
     - The ring hold paragraph allowed 20 ps of OCV at FF where about 27 ps applies, so 20 + 27 + 8 exceeds the 50 ps covered.
     - The sender keeps 20 ps of its clock-to-output (output delay -min -20), so the two banks cover 70 ps.
     - flat hold at FF on every hop
   * - K8
     - low
     - A repeater on the wrap contradicts the rule that the top puts no cell on a ring net, and is not needed (21 ps unrepeated).
     - No repeater; the wrap's wire is about 21 ps.
     - no top cell on a ring net; flat setup on the wrap
   * - K9
     - low
     - The core balances its neighbours against the unit's insertion, which the plan gave only as a ceiling.
     - The integration notes publish the measured insertion at each corner.
     - the hand-off's integration notes
   * - K10
     - low
     - The ring budget's 20 ps of pin skew did not match the clock budget's terms between columns, and the wrap is not the worst OCV case.
     - The ring budget names the hop between columns as the worst case, with its own OCV, and the wrap's margin.
     - flat setup at SS on every hop
   * - K11
     - medium
     - The trunk's strings are balanced on the placement estimate, which prices every clock wire as M5 and has no coupling. Routed, the west group's string arrived 72 ps before the bank registers at SS and column 0's tap came late by coupling to the trunk's own wire (run D2: flat skew 147.1 ps, one port register 64 ps from the mean).
     - The ECO step compares the bank taps with each other and the top's register groups with the bank registers on the extraction, and adds stages where they are early.
     - flat skew at SS, TT and FF and the top's port_skew on the routed top (run D3: 85.9 ps at SS, 19.4 ps)
