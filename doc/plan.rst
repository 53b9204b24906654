elorn-esu specification
=======================

elorn-esu sums vectors of FP64 numbers with no rounding error. Every element is
converted to a signed fixed-point number and added into a 2,352-bit
accumulator, and the sum is rounded once when the vector ends. The unit belongs
to one vector core and keeps the partial sums of up to 64 vectors (contexts).
It is built in ASAP7 with OpenROAD-flow-scripts as one top level,
``elorn_esu``, and six instances (``u_bank0`` to ``u_bank5``) of one hardened
partition, ``esu_bank``. The clock period is 943 ps at the SS corner
(1.06 GHz).

The top holds the operand input, the lane unpack and pairing, the arbiter, the
transport and aligners, the context control, the normalizer and rounder, the
register port and the TAP. Each bank holds its share of the accumulator for the
active sets, two SRAMs that park the other contexts, and a March BIST engine.
What is seen at the ports and registers is specified in *elorn-esu ports and
registers*. Figures marked as estimates rest on the planning arithmetic below
and are reset by trial synthesis. Where the implementation fixes a figure
later, this document gives the planned value and the README gives the measured
one.


Number format
-------------

An element with sign s, biased exponent e and fraction f has the significand
``M = {e != 0, f}`` (53 bits) and the LSB position ``p = max(e, 1) - 1``, from
0 to 2045. Its value is ``(-1)^s * M * 2^(p - 1074)``. Accumulator bit i weighs
``2^(i - 1074)``, so bit 0 is the LSB of a subnormal.

The accumulator has 42 segments of 56 bits. Segment k lives in bank ``k mod 6``
at local index ``j = k div 6`` (0 to 6). An element goes to segment
``k = p div 56`` (0 to 36) at offset ``o = p mod 56``. The shifted significand
``X = M << o`` has at most 108 bits. Its low chunk ``X[55:0]`` goes to segment
k and its high chunk ``X[107:56]`` (52 bits, zero-extended) goes to segment
k+1, which lives in the next bank. Both chunks are sent even when they are
zero, so each element deposits into two neighbouring banks.

- A negative element sends both chunks as 56-bit one's complements marked
  negative. The bank adds the complement plus one and subtracts one from the
  segment's carry count, because ``-x = ~x + 1 - 2^56``.
- Zeros, infinities and NaNs deposit nothing. The context table records them
  (section Contexts and sets).
- The largest finite element ends below bit 2098. Bits 2098 to 2351 are
  headroom, so the accumulator can't overflow for any vector shorter than
  2^253 elements.
- Because the LSB weighs ``2^-1074``, a subnormal result is always exact and the
  unit has no underflow flag.


Pipeline
--------

Cycles below count from the ``op_`` handshake of a beat (cycle 0) that meets no
stall. The figures are planned, and the README gives the measured ones.

.. list-table::
   :header-rows: 1
   :widths: 8 16 20 56

   * - cycle
     - stage
     - place
     - work
   * - 0
     - input
     - top, west column
     - beat registered at the pins behind a two-entry skid, ``op_ready`` from a
       register
   * - 1
     - unpack
     - top, west column
     - per lane the class, s, M, o and k, and per beat the special-value summary
   * - 2
     - pair
     - top, west column
     - in each group of four lanes the pairing with the fewest colliding pairs,
       lanes permuted so that pairs sit in slots 2p and 2p+1
   * - 3
     - arbitrate
     - top, west column
     - head of the beat queue, context and set control, grant, bank command
   * - 4, 5
     - transport
     - top, spine
     - two registered stages with equal latency to all bank columns
   * - 6
     - align, select
     - top, spine at each bank column
     - ``M << o`` per lane, one chunk per bank port, bank-edge registers
   * - 7
     - bank pins
     - bank
     - command and chunks captured in the bank's port registers
   * - 8
     - deposit
     - bank
     - the segments of the set add their chunks and pending drains

A four-entry beat queue sits between the pair and arbitrate stages. It returns
credits to the input stage so that ``op_ready``, which is a register, can stay
high for one beat a cycle.

Two depositing lanes a and b collide when ``(k_a - k_b) mod 6`` is 0, 1 or 5,
because their two pairs of target banks then overlap. A lane that deposits
nothing (disabled, zero, infinity or NaN) collides with nothing. The pair stage
treats lanes 0 to 3 and lanes 4 to 7 separately and picks among the pairings
(01, 23), (02, 13) and (03, 12) the one with the fewest colliding pairs, with
ties going to the first listed. Element order inside a vector is free because
the sum is exact.

We arbitrate by beats. A beat with no colliding pair takes one deposit cycle
for all its lanes. Any other beat takes two. The first grants all lanes
except the second slot of each colliding pair, and the second grants those. Every
deposit cycle therefore carries chunks of one set only, and no beat takes more
than two cycles. A lane in segment k targets bank ``k mod 6`` with its low chunk
(index ``k div 6``) and bank ``(k+1) mod 6`` with its high chunk (index
``(k+1) div 6``). Port p of bank b takes the chunk of whichever of slots 2p and
2p+1 targets b, and the grant ensures that at most one does. The three bank
columns are banks 0 and 5, banks 1 and 4, and banks 2 and 3.

In a deposit cycle each segment j of the depositing set adds S, C, the chunks
of the ports whose index is j, its pending drain P (sign-extended) and one
increment for each negative chunk, each in a free carry LSB. The adder is a
hand-written carry-save tree with 59-bit sum and carry outputs, which become
the new S and C. Their top three bits are not folded into K in the same cycle,
to keep the K adder off the end of the tree. They are added into K, less the
number of negative chunks and one more if P was negative, at the segment's next
deposit, pass or park, so the value of the segment is unchanged.


Carry counts and drains
-----------------------

A segment holds a sum vector S and a carry vector C of 59 bits, a signed carry
count K of 8 bits and a signed pending drain P of 10 bits. P counts in units of
the segment's LSB, and the segment's value is ``S + C + P + K * 2^56``, where
the bits of S and C above 55 are still to be folded into K.
A segment is zero after reset, after its pass and after a park.

Drains keep K in range during a long vector. In a deposit cycle of set s, a
bank picks one segment of s whose registered ``|K|`` is 32 or more, using a
round-robin pointer, and sends that K on the ring as a drain. The segment's K
restarts from zero in the same cycle. One unit of K in segment k weighs one LSB
of segment k+1, so the next bank adds the drain into P of segment k+1,
which is local index j there, or j+1 across the wrap from bank 5 to bank 0.
Segment 41 never drains. A drain launched by a deposit command on the bank pins
in cycle n is on the ring in cycle n+2 and is in the receiver's P at the end of
cycle n+3. Each deposit of the set absorbs P, which then holds only a drain
landing in that cycle.

Drains follow five rules:

1. A bank launches a drain only in a cycle in which that set deposits, and at
   most one a cycle. Counts still at 32 or more when the set stops depositing
   stay in K and are absorbed by the pass or the park, so no chain of drains
   outlasts a set change or the last deposit.
2. A drain carries its set. One that lands after its set has stopped depositing
   waits in P and is absorbed by the set's next deposit, its park or its pass,
   so a change of set costs no cycle.
3. Each ring link has separate fields for a drain and for a pass carry, so the
   two never compete.
4. The drains launched by the last deposit have landed three cycles later. The
   pass start is issued no earlier, so the pass never reads a segment before
   its drain has landed.
5. A park reads no segment until three cycles after the set's last deposit, and
   the parked word includes P. A park therefore includes and clears the set's
   pending drains, and a restore sets P to zero.

Rule 5 closes a hazard of parking at once. If the next beat after a deposit
that launched a drain belongs to another context, a park without the wait would
save the receiving segment before the drain lands, and the drain would then
land in the set's next context.


Contexts and sets
-----------------

The context table in the top holds the state of each of the 64 contexts (empty,
active on set s, or parked) and its special-value record. The record has six
bits: nan, snan, pos_inf, neg_inf, not_all_neg_zero and not_all_pos_zero. It is
cleared when a vector starts, and a disabled lane adds nothing to it. The set
table holds for each set its state (free, accumulating a context, or
resolving), the cycle of its last deposit and the order of last deposits among
the accumulating sets. The top sends one command stream to all six banks in
lockstep with the chunks.

Each bank holds ``ACTIVE_SETS`` sets of seven segments. Two are planned and
three are allowed after trial synthesis. The block is built with two. A beat at the head of the beat queue
for context c is handled in this order:

1. If c is active on set s, the beat deposits into s.
2. Otherwise, if a set is free, c takes the free set with the lowest index. An
   empty context deposits at once, because a free set is all zero. A parked
   context is restored first in four steps and deposits three cycles after the
   last step.
3. Otherwise, if a set is accumulating, the one with the oldest last deposit is
   parked and its context becomes parked. Then the beat proceeds as in 2.
4. Otherwise all sets are resolving and the beat waits.

SRAM 0 holds local segments 0 to 3 at address ``4c + j`` and SRAM 1 holds
segments 4 to 6 at ``4c + j - 4``, so address ``4c + 3`` of SRAM 1 is unused.
A word holds a digit in bits [55:0] and a carry count in bits [63:56].

- Park step i (0 to 3) resolves segment i, and segment 4+i when i is below 3,
  into the digit ``(S + C + P) mod 2^56`` and the count
  ``K + floor((S + C + P) / 2^56)``, writes both SRAMs in parallel and clears
  the segments. A step on the bank pins in cycle n executes in n+1, and the
  SRAM writes at the end of n+2.
- Restore step i reads the same words. The step on the pins in cycle n reads at
  the end of n+2 and loads the segments at the end of n+3 with S as the digit,
  C and P zero and K from the word.
- Park step 0 comes no earlier than three cycles after the set's last deposit
  command (drain rule 5). Restore steps may follow park steps directly, and a
  deposit into a restored set may be presented three cycles after its restore
  step 3.

A vector ends with the beat that has ``op_last``. That beat is held before its
first deposit cycle until fewer than two results are reserved. A reservation is
taken when the last beat's deposit starts and is released when its result
leaves at ``res_``. If the last deposit cycle is arbitration cycle t, the pass
start is issued at t+3, or at t+4 when another pass is in flight and t+3 has
the same parity as that pass's start. The set then resolves and the context
becomes empty at once, so a later beat for it starts a new vector. The record
and the rounding mode move into the pass slot, which alternates between 0 and
1, and travel with the pass to the rounder. The set is free again 84 cycles
after its pass start. The beat queue is in order, so a held last beat also
holds the beats behind it.


Final pass and ring
-------------------

The pass starts at segment 0 in bank 0 and carries upward through all 42
segments. With the pass start on the pins of bank 0 in cycle m, segment k
executes in cycle ``m + 1 + 2k`` in bank ``k mod 6``:

- The bank forms ``V = S + C + P + carry_in``, with a carry-in of zero for
  segment 0.
- The digit ``V mod 2^56`` goes to the top on the bank's digit outputs.
- ``K + floor(V / 2^56)`` goes on the ring as a 10-bit signed pass carry.
- The segment is cleared.

Each hop leaves a register in one bank and enters a register in the next with
only wire between, the wrap from bank 5 to bank 0 included. The receiving bank
decodes set and index, selects the segment and compresses S, C, P and the
carry-in between its ring pins and its ring-in register, so the receiver takes
most of the cycle (see the ring budget below). A segment therefore costs two
cycles and a pass 84. Bank 5 sends index j+1 across the wrap and
sends nothing after segment 41, whose digit is on its pins in cycle m+84. The
carry out of segment 41 is dropped, because the sum fits in 2,352 bits, and
bit 55 of digit 41 is the sign of the sum.

A pass uses each bank's adder and each ring link once in twelve cycles and the
digit bus once in two. A second pass that starts an odd number of cycles after
the first therefore never meets it, and the top allows two passes in flight.
The digit bus is the OR of the six banks' digit outputs, which are zero when
not valid, in three registered stages with equal latency from all banks. It
carries the pass slot with each digit.

Every hop of the ring, the wrap from bank 5 to bank 0 included, has one clk
cycle at SS. The terms below count from the mean clock arrival at each bank's
registers, as the bank's port budgets do. The sender's ring-out register and
its output buffer stand at its ring-out pins, and the top puts no cell on a
ring net. The wrap is the longest wire, 54 um across the spine and up to 12 um
along the pin spans, about 21 ps at SS unrepeated. OCV is 5% either way on the
clock paths that the two banks do not share. Between bank columns that is
about 400 ps from the earlier column's tap (40 ps), and on the wrap, whose
banks share their column's tap, about 270 ps (27 ps). The rows below give the
worse hop, between columns, and the wrap keeps 13 ps more.

.. list-table:: Ring hop budget at SS (ps)
   :header-rows: 1
   :widths: 50 15 35

   * - term
     - budget
     - bank constraint
   * - sender clock to ring-out pin
     - 170
     - output delay 743 (= 943 - 30 - 170)
   * - wire between the pins (the wrap about 21)
     - 40
     -
   * - tap balance and bank pin skew between columns
     - 20
     -
   * - OCV on the unshared clock paths
     - 40
     -
   * - arrival at the receiver's pin
     - 270
     - input delay 270
   * - receiver pin to ring-in register, setup included
     - 643
     -
   * - setup uncertainty
     - 30
     -
   * - total
     - 943
     -

Hold is covered inside the banks. A sender changes ring-out no earlier than
20 ps after its own mean arrival (output delay -min -20, against at least 41
ps of clock-to-output at FF), and a receiver has delay cells for data that
arrives up to 50 ps before its mean arrival (input delay -min -50). Together
they cover 70 ps at FF: 15 ps of pin and tap skew, 27 ps of OCV on the
unshared clock paths, 8 ps of hold uncertainty and 20 ps in hand.


Normalizer and rounder
----------------------

The sign of the sum is bit 55 of digit 41, which arrives last. The normalizer
therefore keeps two hypotheses for each pass slot while the digits stream in,
one for a positive sum and one for a negative sum:

- The positive hypothesis takes the digits ``d_i`` as they are.
- The negative hypothesis takes the magnitude digits
  ``m_i = (~d_i + c_i) mod 2^56``, with ``c_0 = 1`` and
  ``c_(i+1) = c_i & (d_i == 0)``.

Each hypothesis keeps the index h of its highest nonzero digit, that digit, the
digit directly below it (zero when h is 0) and a sticky bit, the OR of all
digits below h-1. The sign then selects one. The two kept digits are always
adjacent, which matters when the sum has zero digits inside it (for example
the vector {1.0, 2^-100}, whose nonzero digits are 19 and 17).

The rounder is shared by both slots and pipelined. The leading bit is
``L = 56h + msb(hi)``. If L is 52 or more, the biased exponent is ``L - 51``,
the fraction is bits L-1 to L-52, the round bit is bit L-53 and the sticky bit
covers all lower bits. Otherwise the result is subnormal and exact, with
exponent 0 and the value as fraction. The magnitude is incremented as follows,
with the mode from the pass slot:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - rmode
     - mode
     - the magnitude is rounded up when
   * - 0
     - RNE
     - the round bit is set and the sticky bit or the fraction LSB is set
   * - 1
     - RTZ
     - never
   * - 2
     - RDN
     - the sum is negative and the round or sticky bit is set
   * - 3
     - RUP
     - the sum is positive and the round or sticky bit is set

A carry out of the fraction increments the exponent, and an exponent of 2047 or
more after rounding is an overflow, which gives infinity or the largest
finite number by mode. The special-value record overrides the sum, with a NaN
first, then infinities of both signs, then one infinity, and it also decides
the sign of an exact zero. The flags are invalid, overflow and inexact, and
inexact means that a round or sticky bit was lost. *elorn-esu ports and
registers*, section Results and flags, gives the results and flags. The result
queue behind the rounder has one entry for each reservation.


Test
----

Scan
~~~~

We use ASAP7's SDFH scan flops, swapped in and stitched by our own scripts,
because the stock DFT flow inserts no lockup latch. There are 24 chains, four
in each bank. A bank declares its chains as ``scan_in[3:0]`` and
``scan_out[3:0]``, which the RTL leaves unconnected (``scan_out`` tied to
zero), and the chains exist from stitching on. Chain 4b+i runs as follows:

1. From ``scan_in[4b+i]`` through an input buffer into chain i of bank b, so
   that the bank's ``scan_in`` keeps its driver from the RTL.
2. Through that chain, which ends on a lockup latch inside the bank.
3. Through top flops drawn from the bank's region to ``scan_out[4b+i]``. In
   chain 0 the TAP's flops come first, followed by a lockup latch on the TCK
   branch. Where a chain's top flops lie in groups that no hop of 30 um joins,
   a lockup latch sits ahead of each further group.

A lockup latch sits wherever a chain crosses between partitions, into the top,
or between clock branches. The four chains of a bank have equal lengths, and
the top segments are sized so that all 24 chains lie within 2% of each other.
No hop is longer than 30 um except across a lockup latch. In test mode the
TCK-domain flops take clk through ``esu_clock_mux``, and a lockup latch sits
where a chain crosses between the two branches. Every clock gate is an ICG cell
whose SE input is ``scan_en``, so all flops are clocked during shift. The
chain definitions are handed off with the netlist.

The chains are stitched after global placement and ordered again after
detailed placement, by ``flow/scripts/scan_stitch.tcl`` with the order from
``scan_stitch.py``. In the bank each segment grows from its pin by taking the
free flop nearest its tail, and the segments grow in turn so that their lengths
stay equal. At the top the hop out of a bank is exempt, because the bank's chain
ends on its lockup latch, so a chain's top flops need not lie beside its bank.
The top's flops are halved along the longer side of their spread, and the
chains by their bank pins along the same side, until each chain has a compact
region of exactly its length. Flops whose origins lie within 28 um of one
another, directly or through other flops, form a linked group. The halving can
leave a few flops of a region beyond a gap, in a group of their own; such a
group joins the region that holds the flop nearest to it, if that flop is
within 28 um and the chains' lengths then stay within 1% of each other. A
region's path is grown from its largest group and improved by reversing and
moving short runs, with a hop over 30 um priced far above any length saved.
Any group that the region still holds, which placement has left more than
28 um from every other flop, follows at the end of the path, entered across a
lockup latch on clk that the stitch places on the last flop before it.
Since the latches that a plan needs depend on placement, each pass keeps only
the latches that its own plan names and removes any other ``scan_lockup_*``
latch, and ``scripts/scan_chains.py`` fails a placed or routed level that holds
a lockup latch on no chain.

Chain 0's top part begins with the TAP's flops, right after bank 0's closing
latch, and a lockup latch on the TCK branch follows them. Placement pulls some
TAP flops (TDO, the start toggle and the done synchronizer) toward the ports and
the BIST control, away from the rest, so the TAP's flops are also taken group
by group: each group's falling-edge flops first, then its rising-edge flops,
and a lockup latch on the TCK branch between groups. No part of a chain ends on
a synchronizer's first stage ahead of a latch or a ``scan_out`` port, since
that stage may feed only its second stage and the next flop's scan input.

Lockup latches are DLLx1, open while their clock is low. A latch after a
rising-edge flop holds that flop's value through the high phase, so a
falling-edge flop after it is a full stage, provided its hold check at the
falling edge is met, which sign-off times in shift mode. Every flop is an SDFH
or SDFL with QN only, so a chain inverts once per flop.

BIST
~~~~

Each bank has one March C- engine at clk that tests both SRAMs in lockstep at
speed, one operation a cycle. For each of two backgrounds it runs
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0) and up(r0), ten
operations an address.

- In the solid background a 0 is all zeros.
- In the checkerboard background a 0 is ``64'h5555_5555_5555_5555`` at even
  addresses and ``64'hAAAA_AAAA_AAAA_AAAA`` at odd addresses.
- A 1 is the complement of the 0 at its address.

A run has 2 x 10 x 256 = 5,120 operations plus a few cycles of pipeline, about
5 us. Each read is compared with the expected word in the cycle it returns.
For each macro the engine keeps:

- fail, set by any mismatch
- the address of the first mismatching read
- the lowest bit set in the difference of that read
- a 32-bit MISR over all reads in read order, seeded with ``32'hFFFF_FFFF`` at
  the start and stepped twice for each read word, first with ``rd[31:0]`` and
  then with ``rd[63:32]``, where one step is
  ``m' = {m[30:0], 1'b0} ^ (m[31] ? 32'h0040_0007 : 0) ^ x``
  (polynomial x^32 + x^22 + x^2 + x + 1).

The two steps keep the halves apart. Every March word has equal halves, so a
fold of ``rd[63:32] ^ rd[31:0]`` would give zero for every good read and the
signature would count reads only. A good macro gives ``32'h7783_020F`` after its
2,560 reads. The results
are cleared at the start only and hold from done until the next start, through
``rst_n``. A reset clears done, so the TCK side never sees done with results
that no run produced.
While an engine runs it owns both SRAMs of its bank.

TAP and BIST control
~~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with no TRST. It resets through TMS, drives TDO
from a register on the falling edge of TCK and implements BYPASS, IDCODE,
BIST_CTRL and BIST_STATUS. Its instruction codes and data registers are in
*elorn-esu ports and registers*, section TAP.

A BIST start is an event. An Update-DR of BIST_CTRL whose key field holds the
start key flips a toggle in the TCK domain, and nothing else changes the
toggle. As 1149.1 has it for every update, the toggle flips on the falling edge
of TCK in Update-DR, so a start needs no further TCK edge. The toggle passes an ``esu_sync`` into the clk domain, where a reference
register follows the synchronizer output during reset. No power-up value of the
unreset TAP can therefore look like a start. Outside reset, a difference
between the synchronized toggle and the reference is a start:

1. The BIST control updates the reference and requests a quiesce. The register
   port holds ``reg_ack`` low from here until done.
2. The context control drops ``op_ready``, finishes the beats already
   accepted, and waits until no park, restore or pass is in flight and the
   transport is empty.
3. It marks every parked context empty and sets STATUS.contexts_lost if at least
   one context was parked.
4. The BIST control pulses ``bist_start`` to all six banks and waits for all six
   to report done.
5. It drops the request, and ``op_ready`` and ``reg_ack`` resume.

Contexts that hold a set keep their partial sums through the run, because BIST
touches only the SRAMs. The done level is synchronized back to TCK with
``esu_sync``. The macro select in BIST_CTRL drives the select of all banks and
the top's mux over the banks, and BIST_STATUS captures the selected results
once done is seen.


Clocks
------

The unit has two clocks:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - mode
     - clk
     - tck
   * - ``func``, ``mbist``
     - 943 ps
     - 20 ns (at most 50 MHz), asynchronous to clk
   * - ``shift``, ``capture``
     - 10 ns
     - replaced by clk through the clock mux while ``test_mode`` is high

The clk pin sits at the SW corner, where the core's spine delivers the clock,
balanced with the register file and writeback beside it. Insertion delay is at
most 600 ps from the pin and skew at most 100 ps, measured flat over both
levels at every corner. Most loads are in the banks, far from the pin, so the
top's distribution is drawn by hand rather than left to the tree builder:

- A trunk of SLVT BUFx24 buffers runs from the pin up the west column and
  east along the spine's centre line, one buffer every 130 to 150 um. The
  router takes it on M5 and M6 (run A6). The trunk was LVT up to run D1; SLVT
  takes about 7 ps a stage off at SS, and the top uses SLVT nowhere else.
  Stage delays were read from the library with their wire: a BUFx24 with 60 um
  of M5 takes 42 ps at SS, and with 150 um of M6 about 69 ps, so long stages
  reach the far bank in four stages.
- Taps leave the trunk at four points: the west column and the middle of each
  bank column. An early tap is padded with stages that carry the same wire on
  the same layer as a trunk stage, so that every tap sees the same stages and
  the taps track each other across corners. A stage without its wire is faster
  and would leave a tap 40 to 70 ps early at SS. The last padding stage stands
  at the tap, where the strings start.
- A bank's clock pin is driven from its column's tap by a buffer beside the
  pin, and the balance after the tree adds stages at the tap where a bank is
  early. Each bank's own tree was planned at 210 ps of insertion at SS and
  measured 235 ps routed (run B10). It is now built of SLVT BUFx16f, with the
  clock gates as ICGx4 SLVT and the gates' leaf buffers and the register tree
  on one buffer at the middle of those loads, which reads 162 ps at SS at the
  tree stage (estimate, not yet routed).
  Its timing view of every corner carries its insertion as
  ``max_clock_tree_path``, since each view is written in a session of its own
  corner.
- After the tree the six bank pins are brought to the latest of them, by
  stages added to their strings and the size of each string's last buffer,
  and then every register group's mean arrival to the common arrival of the
  banks' registers. Run A6 balanced each group only to its own column's banks
  while the bank pins spread from 346 to 412 ps at SS, so column 0's registers
  were clocked 60 to 80 ps after column 2's and the paths between them missed
  setup (runs/closure.rst, clock).
- The estimate prices every clock wire as M5 and has no coupling, so routing
  moves the taps and groups by tens of picoseconds (run D2: the west group 72
  ps early at SS). The ECO step on the routed database repeats both balances
  on the extraction: early bank taps and early register groups get stages of
  their own buffer type (``flow/scripts/eco.tcl``, run D3).
- The top's registers in a region hang on their tap through delay stages of
  the bank string's cell and wire, plus the bank's insertion less the depth of
  the tree that the tree builder grows below them, so both levels' registers
  are clocked together. The tree builder builds only below these nets.
- SRAMs sit only in the banks, where each joins the leaf net nearest its
  clock pin.
- The TAP's registers hang on the clock mux. Its clk input is a tap branch
  balanced like a register group, so in test mode the TAP is clocked with the
  registers around it. In func and mbist tck is asynchronous to clk, and the
  mux's tck input has a tree of its own.

The budget below is planned (estimate). Skew is the spread of arrivals over
register pairs that share a timing path, with 5% OCV on their unshared clock
paths, as sign-off reads it. The terms add, since within one corner they keep
their sign. The worst pair is a ring hop between bank columns, whose clocks
split at the earlier column's tap, about 400 ps from its registers at SS. The
insertion is measured flat by ``scripts/flat_timing.py`` in every mode and
published for the core's integrator at each corner.

.. list-table:: Clock budget (ps)
   :header-rows: 1
   :widths: 46 18 18 18

   * - term
     - SS
     - TT
     - FF
   * - pin to the farthest tap, 4 trunk stages
     - 250
     - 190
     - 160
   * - tap to bank pin, 2 stages
     - 60
     - 46
     - 38
   * - bank pin to its registers
     - 210
     - 160
     - 125
   * - insertion, farthest register
     - 520
     - 396
     - 323
   * - insertion with 5% late derate
     - 546
     - 416
     - 339
   * - tap balance
     - 10
     - 8
     - 7
   * - bank pin against its target
     - 5
     - 4
     - 3
   * - skew inside a bank
     - 38
     - 30
     - 25
   * - OCV on 400 ps of unshared clock path
     - 40
     - 30
     - 25
   * - skew, sum of the four terms
     - 93
     - 72
     - 60

Hold in shift rests on lockup latches where a chain changes clock branch.
Each bank chain starts at the top's ``scan_in`` port, with no top register
ahead of it, and ends on a latch in the bank, open while clk is low, so the
top's registers after it get half a period of hold margin. The top's TAP
registers follow a latch on clk at the end of chain 0. A top chain's registers
are drawn from its bank's region, and the few hops between tap regions get
hold buffers. The hold cuts between tck and clk apply in func and mbist only,
so in shift and capture, where the TAP runs on clk, those paths are timed.
In capture the TAP's falling-edge flops take ``scan_en`` at clk's falling
edge, half a test period after its launch, so the enable has 1,000 ps less its
input delay to reach their SE pins; the flow's constraints bound that path
tighter than the rest of the enable's tree.

Timing is closed for setup at SS (0.63 V, 100 C) and for hold at both SS and FF,
with ASAP7's one set of extraction rules, 5% OCV, 30 ps of setup uncertainty
and 8 ps of hold uncertainty, in all four modes. SLVT cells are at most 28% of
the cells, counted at each level and flat. The crossings between tck and clk
are the start toggle, done, the macro select and the BIST results. The toggle
and done pass synchronizers, and the select and results are static while they
are read. Each crossing is bounded by one clk period with ``set_max_delay``
and has its hold check cut.


Resets
------

``rst_n`` is active low and synchronous to clk, and it must be held low for at
least 8 clk cycles with clk running. It is registered twice in the top, and the
banks register it once more, so the banks leave reset one cycle after the top.
The longest state that reset must settle is the BIST start synchronizer and its
reference, three flops in series, and 8 cycles covers them with margin from any
power-up state. A reset of ``rst_n`` alone does the following:

- It clears the clk-side control state, the segment registers and the
  clk-side BIST state, and sets CTRL and STATUS to their reset values. A BIST
  run in progress stops.
- It leaves all contexts empty, so the SRAM contents and the parked contexts
  are lost, and no result is produced for a vector in progress.
- It loads the start reference from the synchronizer, so a start toggled during
  reset is ignored.
- No port accepts a transfer until it is over, because ``op_ready``,
  ``res_valid`` and ``reg_ack`` stay low while the top is in reset and for four
  more cycles after it. *elorn-esu ports and registers*, section Resets at the
  ports, gives the edge at which the ports are enabled.
- It doesn't touch the TCK domain.

Because of the two pin registers, the clk-side ports keep working at the first
two rising edges of clk at which ``rst_n`` is low. *elorn-esu ports and registers*, section Resets at
the ports, gives the outcome of a transfer in those cycles.

The TAP has no reset pin. Five TCK cycles with TMS high bring it to
Test-Logic-Reset from any state, which is its minimum reset. A TMS reset alone
puts the TAP in Test-Logic-Reset and loads IDCODE into the instruction
register. It has no effect on the clk side and never changes the start toggle,
so it never starts BIST by itself. The path to Test-Logic-Reset from a DR state
passes Update-DR, which flips the toggle only when the BIST_CTRL key field holds
the start key. Capture-DR clears that field, so only a key that was shifted in
on purpose can start BIST this way.

After power-up, TCK may stay idle and the TAP state is then unknown but frozen,
so it can't start BIST. The two resets are independent and may come in either
order or together.


Floorplan
---------

The outline is a rectangle twice as wide as tall, fixed at RTL freeze. Operands
enter on the west edge. The result, register, TAP and scan ports sit on the
south edge near the SW clock corner.

::

     N  +--------+-------------+-------------+-------------+
        |        | u_bank5     | u_bank4     | u_bank3     |  R180
        |  west  |   <- ring   |   <- ring   |   <- ring   |
     op | column +-------------+-------------+-------------+
    pins|        | spine: lanes, aligners, digit bus, scan  |
        |        +-------------+-------------+-------------+
        |        | u_bank0     | u_bank1     | u_bank2     |  R0
        |  SW    |   ring ->   |   ring ->   |   ring ->   |
        +--------+-------------+-------------+-------------+
       clk  res, reg, tap, scan pins

- The ring runs east along the south row, up across the spine at the east end,
  west along the north row and down across the spine at the west end. Each
  hop, the wrap included, joins neighbouring banks.
- In its own frame a bank has its ports, clock pin and digit outputs on the
  north edge, ring-in at the north end of the west edge and ring-out at the
  north end of the east edge. The north row is rotated by 180 degrees so that
  both rows face the spine and the ring keeps its direction.
- The two SRAMs sit in the bank's far corners against the outer edge,
  unrotated because their M4 rails must cross the bank's M5 straps. SRAM 0 is
  mirrored so that both pin edges face the bank's interior.
- The channels between bank columns carry only the ring and are at most 12 um
  wide.
- Partitions route up to M6 and the top up to M7. M7 is vertical, so all
  horizontal top wires run in the spine or the west column, and that is why the
  lanes are broadcast unpacked and aligned at each bank column.

The bank grid uses M1 and M2 rails and M5 and M6 straps, with the power pins on
M6 and M5 straps across the SRAMs' M4 rails. The top adds M7 for vias and M8
and M9 straps over the whole die, fed from bumps on a 50 um grid with VDD and
VSS alternating in both directions.


Sizes and margins
-----------------

Latency
~~~~~~~

The latency of a result counts from the cycle in which its vector's last
deposit executes in the banks to the cycle in which ``res_valid`` shows it,
with ``res_ready`` high. The specification's limit is 96 cycles. The planned
budget is:

.. list-table::
   :header-rows: 1
   :widths: 60 15

   * - step
     - cycles
   * - drains of the last deposit landed (drain rule 4)
     - 3
   * - pass over 42 segments at two cycles each
     - 84
   * - digit bus
     - 3
   * - normalize and round
     - 3
   * - result register
     - 1
   * - total
     - 94

A pass that must take the odd offset behind another adds one cycle, for 95.
No stage has room to grow. The wait for a reservation comes before the last
beat's first deposit and is not part of the latency. Seen from the ports, an
unstalled last beat deposits in cycle 8 after its handshake (cycle 9 when it
takes two deposit cycles), so its result leaves about 102 to 104 cycles after
it is accepted. The README gives the measured figures.

Throughput
~~~~~~~~~~

We define spread data as beats in which each group of four lanes admits a
pairing with no colliding pair. Such a beat takes one deposit cycle, so spread
data runs at 8 elements a cycle. Ascending runs of segments are spread data (in
the group k, k+1, k+2, k+3 the pairing (02, 13) has distances of 2). When all
elements fall in one segment, each pair collides, each beat takes two cycles
and the rate is exactly 4 a cycle. No beat takes more than two cycles, so the
rate in a long vector of full beats is never below 4 a cycle for any data.
Uniformly random segments give about 4.5 a cycle by our count over segment
residues (estimate, information only).

These rates hold once the pipeline is full and while no set, reservation or
park stalls the arbiter. Two contexts that alternate beat by beat on two sets
keep them, because a set change costs no cycle.

Parks, restores and short vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The costs below are in arbitration cycles lost by the waiting beat (planned).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - case
     - cycles lost
   * - restore into a free set
     - 6
   * - park of a set whose last deposit is 3 or more cycles old
     - 4
   * - park of the set that deposited in the previous cycle
     - 6
   * - park and restore
     - 10 to 12

A set is busy for 87 cycles after its last deposit (3 before the pass start and
84 of pass), or 88 with the odd offset (planned). With two sets, a vector that follows
another must therefore last at least 86 deposit cycles (87 with the odd offset)
for the vector after it to find its set free. A stream of shorter vectors runs
at two vectors in ``L + 86`` cycles for vectors of L deposit cycles.

A reservation lasts from the last beat's deposit until the result leaves,
about 99 cycles with ``res_ready`` high. Two reservations therefore allow two
vectors in about 100 cycles, and a stream of one-beat vectors runs at that rate.
With three sets the reservations are the limit, and vectors of about 50 deposit
cycles or more run without stalls. With all 64 contexts in use and two sets,
each change to a parked context costs a park and a restore, and a beat for a
new vector waits when both sets are resolving (at most 87 cycles).

Carry count and pending drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In one bank and one set, let W be the sum of ``|value| / 2^56`` over the seven
segments. A deposit cycle adds at most four chunks, each below ``2^56``, so it
raises W by at most 4. Because S + C lies below ``2^57``, a segment's ``|K|``
differs from its ``|value| / 2^56`` by at most 2. A drain removes at least 28
from W, and while any segment is eligible the bank drains one every deposit
cycle, so W then falls by at least 24 a cycle. W therefore can't exceed about
235, seven segments just below the threshold plus one deposit. A segment
becomes eligible at a count of at most 37 and gains at most 4 a cycle, while W
falls by at least 24 and can't drop below that segment's share. The segment
has therefore drained within eight deposit cycles, at a count of at most about
65. ``|K|`` stays below about 70 in the registers, in the park word and at the
end of a vector, well inside the 8-bit field (-128 to 127). The pass carry
differs from K by at most 2 and fits its 10-bit field with room.

After a drain, a segment's count restarts near zero and gains at most about 4 a
deposit cycle, so it can't drain again within six deposit cycles. Each deposit
of the set absorbs P, so P holds at most one drain, below about 70. The 10-bit
field covers three full-range drains (3 x 127 = 381) even without that
argument.

IR drop
~~~~~~~

Static IR drop is linear in the load current. The specification's limit of 3%
at 1.25 times the sustained all-lane sum workload is therefore 2.4% at the
workload's power, which is what sign-off simulates with the activity of the
testbench's workload run. We share it between the levels, since their drops
add:

- 1.8% for the top, from the bumps to the bank power pins
- 0.6% for the bank, from its M6 pins to the cells

Each SRAM is taken at 4 mW. The IR figures rest on the abstract SRAM model and
are estimates.

Port budgets
~~~~~~~~~~~~

Each bank port is registered on both sides. Between two banks (the ring) the
top has no cell at all, and elsewhere it has only repeaters. We derive the
partition port budgets from this floorplan, route by route from the wire and
repeater delay, and the constraints give the figures. The hold margin of each handoff
comes from delay cells inside the receiving bank, between its pin and its
register, forced by a minimum input delay on the partition's ports. The top
port budgets count from the mean clock arrival at the block's registers, which
is how the core balances this clock with its neighbours.

Spine and die
~~~~~~~~~~~~~

The spine carries the unpacked lanes (about 70 bits each, 560 in all), the
digit bus (56 bits with its valid and slot), scan and control, about 700 wires
in all (estimate). On M4 and M6 (48 and 64 nm pitch) a 32 um spine offers about
1,160 tracks, about 810 at 70% use with M2 left to the cells. Sending aligned chunks for each bank port from the west
column would need about 1,600 wires and a spine near 60 um. The spine is top
logic and is sized from the trial's congestion map.

The trial placement counted about 1,290 nets across the busiest cut of the
spine, not 700. The estimate left out the column digits on their way west
(114), the BIST results of four banks (192) and the north bank's chunks (224),
whose pins lie at the other end of the column because the north row is
rotated. At 70% use of M4 and M6 that needs a spine of 54 um, which with the
2:1 outline gives a die of 464.40 x 232.20 um and a west column of 92.95 um.
The bank's die is 118.10 x 88.02 um. The record of that run gives the figures.
At RTL freeze the outline was fixed from the first full pass's areas at
488.160 x 244.080 um for the top and 126.036 x 93.960 um for the bank.

The following sizes are planned estimates, to be reset by trial synthesis:

- A bank has about 22,000 cells at about 0.1 um2 each, 2,200 um2, and two SRAMs
  of 16.72 x 42 um, 1,400 um2.
- Partition utilization is 53%, counting cells, taps and macros over the core,
  which gives about 6,800 um2 a bank, near 96 x 71 um.
- The top has about 20,000 cells, and the block about 150,000.
- Three bank columns with two channels and a west column of about 40 um, and
  two bank rows with the spine between them, give a die near 350 x 175 um,
  twice as wide as tall.

Utilization is a target and doesn't change with the estimates. The outline is
fixed at RTL freeze, and the README gives the measured cell counts and areas.
