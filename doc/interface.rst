elorn-esu ports and registers
=============================

elorn-esu takes FP64 vectors on an operand port, returns one rounded sum per
vector on a result port and is configured through a register port. These three
run on the core clock ``clk``. A TAP on ``tck`` starts and reads the SRAM BIST,
and 24 scan chains serve production test. All clk-side inputs are registered at
the pins and all clk-side outputs come from registers. Timing budgets count
from the mean clock arrival at the block's registers (*elorn-esu
specification*, section Port budgets).


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 22 48

   * - port
     - dir
     - bits
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     - 943 ps period
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous to clk
     - core reset, active low (section Resets at the ports)
   * - ``op_valid``
     - in
     - 1
     - input delay 425 ps
     - a beat is offered
   * - ``op_ready``
     - out
     - 1
     - output delay 380 ps
     - the unit takes a beat at this edge if ``op_valid`` is high
   * - ``op_data``
     - in
     - 512
     - input delay 425 ps
     - eight FP64 lanes, lane i in bits 64i+63 to 64i
   * - ``op_lane_en``
     - in
     - 8
     - input delay 425 ps
     - bit i enables lane i
   * - ``op_ctx``
     - in
     - 6
     - input delay 425 ps
     - context of the beat (0 to 63)
   * - ``op_last``
     - in
     - 1
     - input delay 425 ps
     - last beat of the context's vector
   * - ``res_valid``
     - out
     - 1
     - output delay 380 ps
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - input delay 425 ps
     - the receiver takes the result at this edge if ``res_valid`` is high
   * - ``res_data``
     - out
     - 64
     - output delay 380 ps
     - rounded sum (FP64)
   * - ``res_flags``
     - out
     - 3
     - output delay 380 ps
     - [2] invalid, [1] overflow, [0] inexact
   * - ``res_ctx``
     - out
     - 6
     - output delay 380 ps
     - context of the result
   * - ``reg_req``
     - in
     - 1
     - input delay 470 ps
     - register request, held until acknowledged
   * - ``reg_ack``
     - out
     - 1
     - output delay 470 ps
     - high for one cycle when the request completes
   * - ``reg_write``
     - in
     - 1
     - input delay 470 ps
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - input delay 470 ps
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - input delay 470 ps
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - output delay 470 ps
     - read data, valid in the ack cycle of a read
   * - ``tck``
     - in
     - 1
     - at most 50 MHz
     - TAP clock, asynchronous to clk
   * - ``tap_tms``
     - in
     - 1
     - 40% of the TCK period
     - TAP mode select, sampled on the rising edge of TCK
   * - ``tap_tdi``
     - in
     - 1
     - 40% of the TCK period
     - TAP data in, sampled on the rising edge of TCK
   * - ``tap_tdo``
     - out
     - 1
     - 40% of the TCK period
     - TAP data out, changes on the falling edge of TCK
   * - ``scan_in``
     - in
     - 24
     - scan constraints
     - chain inputs
   * - ``scan_out``
     - out
     - 24
     - scan constraints
     - chain outputs
   * - ``scan_en``
     - in
     - 1
     - scan constraints
     - 1 to shift
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture, 0 otherwise


Operand port
------------

A beat is transferred at each rising edge of clk at which ``op_valid`` and
``op_ready`` are both high, and at no other edge. ``op_ready`` is a register
output and doesn't depend on ``op_valid`` in the same cycle. The sender may
change ``op_valid`` and the beat fields in any cycle in which no transfer
happens.

- A vector of context c is the sequence of beats for c from the first beat
  after c is empty up to and including the beat with ``op_last``. Beats of
  different contexts may interleave in any order.
- A context is empty after reset, once its last beat is accepted, and after a
  BIST run that found it parked.
- Lanes whose ``op_lane_en`` bit is low are ignored, data included. A beat with
  no enabled lane is legal and deposits nothing. With ``op_last`` it ends the
  vector, and a vector with no element gives +0.
- The unit sustains one beat a cycle on spread data and one beat in two cycles
  on beats with colliding lanes (*elorn-esu specification*, section
  Throughput).

``op_ready`` is low from reset until it is enabled (section Resets at the
ports), while BIST is requested or running, and whenever the beat queue is full. The queue fills
when beats take two deposit cycles, during parks and restores, and while a beat
waits for a free set or a last beat waits for a free result slot.


Result port
-----------

The unit returns one result for each vector whose last beat was accepted,
unless a reset intervenes. A result is transferred at each rising
edge at which ``res_valid`` and ``res_ready`` are both high. Once ``res_valid``
is high it stays high, and ``res_data``, ``res_flags`` and ``res_ctx`` stay
unchanged, until the transfer.

- Results of all contexts leave in the order in which their last beats were
  accepted at the operand port.
- ``res_ready`` may stay low for any time. The unit holds up to two results
  waiting or in progress, and a third last beat then waits inside the unit and
  stops the operand port. No result is lost or changed.
- With ``res_ready`` high, a result leaves at most 96 cycles after its vector's
  last deposit executes in the banks: 93 cycles, or 94 when its pass takes the
  odd offset. The last deposit of a beat that waits for nothing (no earlier
  beat's deposit cycles, park, restore, set or reservation) executes 8 cycles
  after the beat's acceptance (9 when the beat takes two deposit cycles), so
  such a result leaves 101 to 103 cycles after its last beat is accepted.


Results and flags
-----------------

The rounding mode of a vector is CTRL.rmode in the cycle in which its last
beat is accepted. The record of special values covers all enabled lanes of
the vector. A signalling NaN has fraction bit 51 clear. The first row that
applies gives the result.

.. list-table::
   :header-rows: 1
   :widths: 34 26 10 10 10

   * - elements of the vector
     - ``res_data``
     - invalid
     - overflow
     - inexact
   * - any NaN
     - ``64'h7FF8_0000_0000_0000``
     - 1 if any NaN is signalling
     - 0
     - 0
   * - +inf and -inf, no NaN
     - ``64'h7FF8_0000_0000_0000``
     - 1
     - 0
     - 0
   * - +inf, no -inf, no NaN
     - ``64'h7FF0_0000_0000_0000``
     - 0
     - 0
     - 0
   * - -inf, no +inf, no NaN
     - ``64'hFFF0_0000_0000_0000``
     - 0
     - 0
     - 0
   * - finite, sum exactly zero
     - zero, sign below
     - 0
     - 0
     - 0
   * - finite, rounded sum finite
     - exact sum rounded once
     - 0
     - 0
     - 1 if any bit was lost
   * - finite, rounded sum overflows
     - by mode, below
     - 0
     - 1
     - 1

An exact zero is -0 if every element was -0 and there was at least one. It is
+0 if every element was +0 or the vector had no element. Otherwise it is -0
under RDN and +0 in the other modes.

A finite sum overflows when its biased exponent after rounding is 2047 or more.
The largest finite magnitude is ``64'h7FEF_FFFF_FFFF_FFFF``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - CTRL.rmode
     - mode
     - positive overflow
     - negative overflow
   * - 0
     - RNE
     - +inf
     - -inf
   * - 1
     - RTZ
     - +max
     - -max
   * - 2
     - RDN
     - +max
     - -inf
   * - 3
     - RUP
     - +inf
     - -max

A subnormal result is always exact, and the unit has no underflow flag. NaN
payloads are not propagated.


Register port
-------------

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds all of them unchanged until it sees ``reg_ack`` high.
``reg_ack`` is high for exactly one cycle, and the transfer completes at the
edge that ends that cycle. ``reg_req`` sampled in the ack cycle belongs to the
completing transfer, and a request present in the next cycle is a new transfer.
The master must not assume a fixed latency. ``reg_ack`` stays low from reset
until it is enabled (section Resets at the ports), and from a BIST start event
until BIST is done.

- A write takes effect at the end of its ack cycle.
- ``reg_rdata`` is valid in the ack cycle of a read, and its value in any other
  cycle is free.
- Addresses not listed read 0 and ignore writes, and so do the bits of a listed
  register that the tables don't name.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 18 48

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - ``32'h4553_5501``
     - fixed identifier, writes ignored
   * - 0x01
     - CTRL
     - RW
     - 0
     - [1:0] rmode (0 RNE, 1 RTZ, 2 RDN, 3 RUP)
   * - 0x02
     - STATUS
     - RW1C
     - 0
     - [0] contexts_lost

STATUS.contexts_lost is set when a BIST start finds at least one context
parked and marks it empty. It stays set until a write with bit 0 set, or a
reset, clears it. A write with bit 0 clear has no effect.


TAP
---

The TAP follows IEEE 1149.1 and has no TRST. Five rising edges of TCK with TMS
high reach Test-Logic-Reset from any state. TDO is driven from a register that
changes on the falling edge of TCK. It is 0 outside Shift-IR and Shift-DR and
is not tri-stated. The instruction register and each data register shift from
TDI toward TDO with bit 0 leaving first. Update-IR, Update-DR and
Test-Logic-Reset load their registers on the falling edge of TCK in that
state, so TCK may stop low after an update.

The instruction register has 4 bits. Capture-IR loads ``4'b0001``, and
Test-Logic-Reset selects IDCODE.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 58

   * - instruction
     - code
     - DR bits
     - data register
   * - IDCODE
     - ``4'b0001``
     - 32
     - ``32'h1E5A_0001``, captured, read only
   * - BIST_CTRL
     - ``4'b1000``
     - 36
     - start key and macro select
   * - BIST_STATUS
     - ``4'b1001``
     - 48
     - results of the selected macro, read only
   * - BYPASS
     - ``4'b1111`` and every other code
     - 1
     - captures 0

The IDCODE value holds these fields:

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - value
   * - [31:28]
     - version
     - ``4'h1``
   * - [27:12]
     - part number
     - ``16'hE5A0``
   * - [11:1]
     - manufacturer identity
     - ``11'h000``, which is no JEDEC code
   * - [0]
     - fixed
     - 1, as 1149.1 requires

BIST_CTRL:

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - behaviour
   * - [31:0]
     - key
     - Capture-DR loads 0. Update-DR flips the start toggle only if the field
       holds ``32'hB15C_5A3C``.
   * - [35:32]
     - macro select
     - Capture-DR loads the select as last loaded, 12 to 15 included, and each
       Update-DR loads it. Macro 2b+i is SRAM i of bank b, and 12 to 15 select
       macro 0.

Test-Logic-Reset sets the macro select to 0 and never changes the start
toggle. Before the first TMS reset after power-up the select is unknown.

BIST_STATUS, for the selected macro:

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - [31:0]
     - signature
     - MISR of the macro's read data
   * - [39:32]
     - fail address
     - address of the first failing read, 0 if none
   * - [45:40]
     - fail bit
     - lowest failing bit of that read, 0 if none
   * - [46]
     - fail
     - 1 if any read mismatched
   * - [47]
     - done
     - 1 once all twelve macros are tested

Capture-DR loads all zeros while done, as seen through its synchronizer, is 0.
The results clear only at a start. After ``rst_n`` a capture therefore reads
the last run's result until the fall of done has passed the synchronizer, at
the second rising edge of TCK after it, and zeros from then on.
The March sequence, the backgrounds and the MISR are defined in *elorn-esu
specification*, section BIST. A good macro reads fail 0, fail address 0, fail
bit 0 and signature ``32'h7783_020F``.

A BIST session runs as follows:

1. Reset the TAP with five TCK cycles of TMS high.
2. Load BIST_CTRL and shift in the key with any macro select. The falling edge
   of TCK in Update-DR starts the run, and TCK may stop there. ``op_ready``
   falls and ``reg_ack`` is held low from the fourth rising edge of clk after
   that edge, or from the fifth when the toggle changes inside the setup window
   of the synchronizer's first flop.
3. Load BIST_STATUS and capture it until done reads 1. A run takes about
   5,200 clk cycles after the unit is quiet.
4. For each macro, load BIST_CTRL, shift in the macro select with a key of 0,
   then load BIST_STATUS and capture it.

A new select reaches the status mux within a few clk cycles, far inside the
TCK cycles between its Update-DR and the next Capture-DR.


Scan port
---------

In functional use ``test_mode`` and ``scan_en`` are low and ``scan_out`` is
free. In the ``shift`` and ``capture`` modes ``test_mode`` is high, clk runs at
10 ns and the TAP flops are clocked by clk.

- Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 4b to 4b+3 pass
  through bank b.
- With ``scan_en`` high each chain shifts by one flop a clk cycle, and
  ``rst_n`` has no effect.
- With ``scan_en`` low each capture cycle loads the functional next state, and
  ``rst_n`` acts as an ordinary input.
- The chain lengths and orders are given by the chain definitions handed off
  with the netlist. The lengths agree within 2%.


Resets at the ports
-------------------

``rst_n`` must be low for at least 8 clk cycles, and TMS reset takes five TCK
cycles (*elorn-esu specification*, section Resets). ``rst_n`` passes two
registers before it reaches the logic, so the clk-side ports keep working at
the first two rising edges of clk at which ``rst_n`` is low. The logic is then
in reset. ``op_ready`` and ``reg_ack`` first rise at the seventh rising edge of
clk at which ``rst_n`` is high, so the first transfer is at the eighth.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - port
     - reset of its domain during a transfer
   * - ``op_``
     - A beat taken at those first two edges is accepted and
       then lost with the vectors in progress, and no result is returned for
       any of them. A beat offered during reset waits for ``op_ready``, and the
       first beat after reset starts a new vector on an empty context.
   * - ``res_``
     - A result taken at those first two edges is valid. The
       results not yet taken are lost, and ``res_valid`` stays low until the
       first result of a vector accepted after reset.
   * - ``reg_``
     - A transfer acknowledged at those first two edges completes, and a write then gives way to the reset value. A request
       still waiting when the logic enters reset is acknowledged only after
       reset, against the reset state. The master keeps holding it.
   * - ``tap_``
     - ``rst_n`` doesn't touch the TAP, and a shift in progress goes on. A TMS
       reset during a shift moves the TAP to Test-Logic-Reset through the
       exit and update states of the scan in progress. From a DR state it
       passes Update-DR, which loads the macro select of BIST_CTRL and starts
       BIST only if the key field holds the start key.
   * - ``scan_``
     - ``rst_n`` has no effect on shift. Scan has no reset.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - beat for a context whose pass is running
     - The context became empty when its last beat was accepted, so the beat
       starts a new vector. Its result follows the earlier one.
   * - two last beats for one context in consecutive cycles
     - Two vectors and two results, each with its special values and
       rounding mode.
   * - results of different contexts
     - They leave in the order of acceptance of their last beats.
   * - beat for a parked context
     - The context is restored into a free set, or into a set freed by parking
       the accumulating set with the oldest last deposit. Only the delay
       changes (*elorn-esu specification*, section Parks, restores and short
       vectors).
   * - all 64 contexts in use with two sets
     - At most two contexts hold a set and the rest are parked. Each beat for
       a parked context costs a park and a restore, and a beat waits while
       both sets resolve. Sums are unaffected.
   * - CTRL write during traffic
     - A vector takes CTRL.rmode of the cycle in which its last beat is
       accepted. A last beat accepted in the ack cycle of the write gets the
       old mode, and one accepted later gets the new mode.
   * - STATUS write that clears contexts_lost in the cycle a loss is recorded
     - The two can't meet, because contexts are marked lost only while
       ``reg_ack`` is held low for BIST. A clearing write acknowledged after
       done clears the bit.
   * - register access during BIST
     - Held. ``reg_ack`` stays low from the start event until done, and the
       access then completes normally.
   * - BIST started with traffic in flight
     - ``op_ready`` drops. The beats already accepted are deposited, and each
       vector whose last beat was accepted finishes its pass. Results keep
       leaving on the result port. A context that is parked when the unit
       is quiet becomes empty and loses its partial sum, and STATUS.contexts_lost
       is set if there was one. Which contexts those are depends on the beats
       in flight and is free. Contexts that hold a set keep their sums. After
       done, ``op_ready`` and ``reg_ack`` resume.
   * - BIST start during a park or restore
     - The quiesce waits for it to finish. A parked context is then lost as
       above.
   * - BIST start while a run is in progress
     - The start toggle is compared only between runs. An odd number of starts
       during a run gives one more run after it, and an even number gives none.
       The tester waits for done before the next start.
   * - BIST start while ``rst_n`` is low
     - Ignored. Near the rising edge of ``rst_n`` the start is ignored or taken,
       and which one is free. A start after the ports are enabled is taken.
   * - ``rst_n`` during BIST
     - The run stops and done clears, so BIST_STATUS reads zeros. All contexts
       are empty and the SRAM contents are undefined. The tester starts a new
       run.
   * - TMS reset during BIST
     - The TAP goes to Test-Logic-Reset with IDCODE and macro 0 selected. The
       run goes on and done rises as usual.
