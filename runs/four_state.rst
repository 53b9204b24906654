Four-state run after reset
==========================

``scripts/four_state.sh`` builds the top RTL (``rtl/*.sv`` with ``tb/fakeram_256x64_model.sv``) and
``tb/four_state_tb.sv`` with Icarus 13 (``iverilog -g2012``) and runs it with ``vvp``. The clock
gate and clock mux cells come from the kit's own Verilog models, which the script reads as
libraries from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``. No register in the design has an
initial value and the SRAM model starts unknown, so every flop is X at time zero. The TAP's start
toggle is the one exception. It has no reset by design, because Test-Logic-Reset must leave it
alone, so the testbench deposits 0 or 1 on it at time zero (from ``+seed``), as a tester would find
it. Nothing else is deposited.

The testbench holds ``rst_n`` low for the specified 8 cycles and releases it. It then runs 300 idle
cycles while the TAP is reset through TMS and IDCODE is read, accesses the register port, sends six
vectors on six contexts (one of them is parked and restored), and idles 300 more cycles. Each result
and register value is compared with its expected value. Outputs are sampled at the falling edge of
``clk``.

.. list-table::
   :header-rows: 1

   * - output
     - checked for X and Z
   * - ``op_ready``, ``res_valid``, ``reg_ack``, ``scan_out``
     - every cycle from the first rising edge after ``rst_n`` rises
   * - ``tap_tdo``
     - every cycle after the first TMS reset (before it the TAP state is unknown by design)
   * - ``res_data``, ``res_flags``, ``res_ctx``
     - every cycle with ``res_valid`` high
   * - ``reg_rdata``
     - every cycle with ``reg_ack`` high

The script exits non-zero on a compile error, on any unknown output, on a wrong result, on the
testbench's watchdog (20,000 cycles) and when ``vvp`` gives no verdict within its time limit (600 s,
or ``--timeout``). ``--rtl`` takes another RTL directory and ``--out`` another output directory
(default ``build/four_state``). Plusargs go to the simulation.

Compile error and the RTL change
--------------------------------

The first run stopped in elaboration (OUT is an output directory outside the checkout)::

   $ scripts/four_state.sh --out OUT
   rtl/esu_bank.sv:249: error: A reference to a net or variable (`j') is not allowed in a constant expression.
   rtl/esu_bank.sv:249: error: Bit select expressions must be a constant integral value.
   rtl/esu_bank.sv:249: error: Variable 'segment_sum' cannot have multiple drivers.
   rtl/esu_bank.sv:249: error: Output port expression must support a continuous assignment.
   ...
   FOUR-STATE FAIL: iverilog exited with 84 (log in OUT/compile.log)

The ``esu_segment`` instance in ``g_set``/``g_segment`` of ``rtl/esu_bank.sv`` connected
``.restore_word ((j < 4) ? sram0_read_data : sram1_read_data)``, with the genvar ``j`` in a
conditional expression. Once a port of an instance has such a connection, Icarus 13 no longer takes
``j`` as a constant in that instance's output connections, and it rejected ``.sum
(segment_sum[7*s+j])`` and the four connections after it in all 84 instances. A module of ten lines
with one such instance gives the same errors, so this is a limit of the simulator. Verilator,
Yosys and sign-off read the file as it was.

The RTL now declares ``restore_word`` in the generate block, assigns it the same conditional and
connects the port to it. The logic is unchanged, and Icarus accepts that form.

Runs
----

Every run had ``--out OUT``. The first row is the run on the RTL before the change.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``scripts/four_state.sh``, RTL before the change
     - FAIL, compile error at ``esu_bank.sv`` lines 249 to 253 (exit 1)
   * - ``scripts/four_state.sh``
     - PASS, start toggle 1, 6 results, 1220 cycles, 0 unknown outputs
   * - ``scripts/four_state.sh +seed=2``
     - PASS, start toggle 0, 6 results, 1220 cycles, 0 unknown outputs
   * - ``scripts/four_state.sh +reset_cycles=0``
     - FAIL, reset skipped (exit 1)
   * - ``scripts/four_state.sh --timeout 0.2``
     - FAIL, no verdict within 0.2 s (exit 1)
   * - ``scripts/four_state.sh +reset_cycles=2``
     - PASS, shorter than the specified reset
   * - ``scripts/four_state.sh +reset_cycles=1``
     - FAIL, ``op_ready`` unknown once a beat is offered

The runs other than the first two were made on a copy of ``rtl/`` with the same change before it
was committed.

The run that skips the reset shows the check working::

   start toggle deposited as 1, rst_n low for 0 cycles
   UNKNOWN at cycle 1: op_ready = X
   UNKNOWN at cycle 1: res_valid = X
   UNKNOWN at cycle 1: reg_ack = X
   UNKNOWN at cycle 2: op_ready = X
   ...
   FOUR-STATE FAIL watchdog after 20000 cycles, 59697 unknown outputs, 0 errors
   FOUR-STATE FAIL: see OUT/run.log

A reset of one cycle is outside the specification. We note it because it is the shortest reset
that leaves an output unknown, and two cycles already clear every control output.

We also ran the testbench once without the deposit on the start toggle. The toggle and the
reference register that follows it through reset are then both unknown, the BIST control leaves
its idle state, and the unit holds ``op_ready`` and ``reg_ack`` low until the watchdog. In silicon
the toggle is 0 or 1 and the reference takes its value during reset, so this is an artefact of
simulation, and the deposit is what a four-state run of this design needs.

Icarus in the testbench
-----------------------

Two limits of Icarus 13 showed in the testbench itself, and it works around both:

- ``$isunknown`` on a concatenation of known values can return 1, which reported ``res_ctx`` and
  ``res_flags`` as unknown on results that were correct. Each output is now tested on its own with
  a reduction XOR.
- A task output written into a variable bit-select of an automatic variable lands in the wrong bit,
  which read IDCODE as ``xxxxxxxX``. Each TDO bit now goes through a plain variable.

The kit's sequential models print ``sorry: ifnone with an edge-sensitive path is not supported``
for three specify paths. Icarus ignores specify blocks in this run, so the message has no effect.

Not run
-------

- Only the RTL was run. The synthesized and final netlists were not run in Icarus.
- Scan shift, ``test_mode`` and the TAP on ``clk`` were not exercised. ``tap_tdo`` is not checked
  before the first TMS reset.
- Resets in mid-traffic and BIST are left to the main testbench, which runs two-state.
