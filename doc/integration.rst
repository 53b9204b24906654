elorn-esu integration notes
===========================

elorn-esu is delivered as one hard block, ``elorn_esu``, with the six copies of
the partition ``esu_bank`` merged into its layout. In the last full pass (runs
B9 for the bank and A5 for the top) the block measures 464.40 x 232.20 um and
routes up to M7, with its supply on M8 and M9. Every clk-side port is
registered inside the block, and the port budgets count from the mean arrival
of clk at the block's registers. The ports, the registers and the TAP are
specified in *elorn-esu ports and registers*. These notes add what the
integrator of the vector core needs besides.

The design is not signed off, and every figure below comes from B9, A5 or the
first hand-off run on them (H1). The top's layout predates the last RTL change
and will be rebuilt, so the views of H1 show the form of the hand-off and not
its final content.

The closure pass (runs B10 and A6, recorded in the closure record under runs/)
changed several things that these notes do not yet follow. The block is now
488.160 x 244.080 um and each bank 126.036 x 93.960 um. The top's clock is a
hand-drawn trunk, with 570 to 730 ps of flat insertion at SS, 455 to 589 ps at
TT and 386 to 509 ps at FF in A6. Each scan chain now starts at its bank's
chain, and chain 0 carries the TAP's registers after bank 0's chain. The top
has VDD and VSS ports on its M9 straps, and its bump grid covers the die at
50 um (25 bumps of each net). Until these notes are brought up to date, the
closure record and the README's targets table give the current figures.


Views
-----

``make handoff`` builds the views of both levels from the routed results of the
flow into ``build/handoff/elorn_esu`` and ``build/handoff/esu_bank``. The
integrator needs the top's. The bank's are the ones the top was built and
timed with, and they serve a hierarchical check of the top.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - view
     - files
     - made from
   * - layout
     - ``elorn_esu.gds``
     - The flow's final GDS, with the banks merged. The kit's SRAM
       (``fakeram_256x64``) is an abstract with LEF and Liberty only, so its
       cell is empty and the chip's layout must supply the macro.
   * - abstract
     - ``elorn_esu.lef``
     - ``write_abstract_lef -bloat_occupied_layers``. It holds the signal pins,
       VDD and VSS, and obstructs every layer from M1 to M9 over the whole
       outline.
   * - timing models
     - ``elorn_esu_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model``, one corner a session, from the routed database
       with that corner's parasitics and the SDC's view mode, which sets no
       driving cell. The top reads the bank through the bank's own model of the
       same corner.
   * - netlists
     - ``elorn_esu.v``, ``elorn_esu_pg.v``
     - ``write_verilog``. The first leaves out fill, decap and tap cells. The
       second keeps them and connects every cell to VDD and VSS.
   * - parasitics
     - ``elorn_esu_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Sign-off's extraction of each corner when it is newer than the layout,
       otherwise one extraction with the kit's rules. ASAP7 has one set of
       rules, so the three files are the same.
   * - constraints
     - ``elorn_esu_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - ``write_sdc`` after the mode's SDC is read on the routed layout with the
       parasitics of all three corners. Each exception is preceded by the
       reason given in the source constraints.
   * - scan chains
     - ``elorn_esu_scan_chains.json``, ``.csv``, ``elorn_esu_scan_summary.csv``
     - The chains traced on the routed layout and flattened through the banks,
       element by element (section Test access).

The written SDC files depend on no file of this machine. The port budgets in
them keep the form that sign-off reads, a delay from a named register clock
pin (``-reference_pin``), so they need the netlist. We take the pin nearest
the mean arrival at all three corners at once, where sign-off, which runs one
session for each corner, may take another pin at each corner. In A5 that pin
is ``u_front_end/u_beat_queue/data_entry[2][99]$_DFFE_PP_/CLK`` for clk in func
and mbist, ``u_front_end/u_beat_queue/data_entry[3][88]$_DFFE_PP_/CLK`` in shift
and capture, and ``u_tap.data_shift[43]$_DFFE_PP_/CLK`` for tck.

``scripts/check_handoff.py`` holds the views to the netlist. Every view must
exist and read back, the LEF and Liberty pins must be exactly the netlist's
ports, with the same directions, and each SDC must have a reason above each
exception. ``sta`` then reads the Liberty files, and the netlist with each
mode's SDC and the slow SPEF, and any message fails the check. The top's GDS
must carry the very bank that is handed off beside it, which catches a top
built against a bank of another run. ``make check-handoff-selftest`` deletes
the pin ``bist_done`` from a copy of the bank's LEF and requires the check to
fail on it.

H1 took 11 minutes with three sessions at a time. By then the bank's results
had been rebuilt (B10), so H1 read B9 from sign-off's copy of its database and
took its GDS from the copy merged into A5. The check passed 46 of its 47 items
in H1. The one that failed is the top's supply ports (section Supply).

The sizes of the top's views in H1:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - view
     - size
   * - GDS
     - 194.6 MB
   * - LEF
     - 13.7 MB
   * - Liberty, each corner
     - 0.45 MB
   * - netlists, without and with supplies
     - 17.9 MB, 30.7 MB
   * - SPEF, each corner
     - 139.9 MB
   * - SDC, each mode
     - 0.35 MB
   * - scan chains, JSON and CSV
     - 5.0 MB, 3.1 MB

Model accuracy
~~~~~~~~~~~~~~

We checked the top's models against flat timing of both netlists with their
parasitics, each bank instance with the bank's SPEF (``scripts/handoff_compare.py``,
run by ``make handoff``). Both sides leave out derates and uncertainty, as the
models do, and the clock-to-output arcs are taken at the 4 fF load of the
constraints. In H1 the setup and hold arcs of all inputs agree with flat timing
to within 0.1 ps at every corner, because every input goes to a register of the
top.
The clock-to-output arcs are optimistic:

.. list-table::
   :header-rows: 1
   :widths: 14 18 28 40

   * - corner
     - output arcs
     - model less flat
     - largest difference
   * - SS
     - 114
     - -28.9 to -0.6 ps, mean -7.9
     - ``scan_out[2]``, then ``reg_ack`` (-26.2) and ``op_ready`` (-21.6)
   * - TT
     - 114
     - -18.5 to -0.5 ps, mean -5.2
     - ``scan_out[2]``
   * - FF
     - 114
     - -13.5 to -0.4 ps, mean -3.8
     - ``scan_out[2]``

``write_timing_model`` evaluates the driver of each output at the external
load alone and drops the delay that the wire inside the block adds, which is
largest on the long scan and control outputs. Until that is fixed, add these
differences to the model's output arcs, or time the core from its netlist and
SPEF. The model also has one arc that flat timing does not, a hold check of
``scan_in[0]`` against the falling edge of tck. In context the constraints cut
hold from clk to tck, which the model cannot know, so the arc only adds
pessimism. The models' clock tree paths (``min_clock_tree_path`` and
``max_clock_tree_path``) were not checked, and the insertion below should be
used instead.


Clock
-----

clk enters on the south edge 2.0 um from the southwest corner, on M5, where
the core's spine delivers its clock. The period is 943 ps in the func and
mbist modes (1.06 GHz at SS) and 10 ns in the test modes. tck runs at 20 ns
(at most 50 MHz), asynchronous to clk, and in the test modes the TAP takes clk
through its clock mux instead.

In A5 the block's tree starts at the pin and balances the top's registers, and
each bank clock pin is driven by a string of buffers chosen, from estimated
delays, to bring the bank's registers to the top's mean arrival.
The port budgets count from the mean arrival at the registers of the top,
which sign-off measured in A5:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - clock
     - SS
     - TT
     - FF
   * - clk, func and mbist
     - 455 ps
     - 360 ps
     - 307 ps
   * - clk, shift and capture
     - 458 ps
     - 362 ps
     - 309 ps
   * - tck
     - 297 ps
     - 234 ps
     - 197 ps

The insertion from the clk pin to every register of the top and of the six
banks, flat over both levels (``scripts/flat_timing.py`` on A5 and B9, with
derates), is in the table below, which ``scripts/handoff_clock_table.py``
writes from the flat timing record. The specification allows at most 600 ps
and 100 ps of skew (*elorn-esu specification*, section Clocks), so the latest
registers at SS and the skew at every corner miss. Both misses are open. The
latest sinks are the top's lockup latches, and banks 2 and 3 arrive latest
among the banks.

.. list-table::
   :header-rows: 1

   * - corner
     - earliest register
     - latest register
     - skew
     - top registers, mean
     - bank registers, mean
   * - SS
     - 460 ps
     - 619 ps
     - 158 ps
     - 488 ps
     - 482 to 563 ps
   * - TT
     - 359 ps
     - 498 ps
     - 139 ps
     - 387 ps
     - 368 to 437 ps
   * - FF
     - 295 ps
     - 432 ps
     - 137 ps
     - 330 ps
     - 305 to 368 ps

tck reaches its 81 registers in 317 to 359 ps at SS and 206 to 242 ps at FF.
The constraints give both clocks 30 ps of setup and 8 ps of hold uncertainty
and derate cells and nets by 5% either way.


Pins and budgets
----------------

Operands enter on the west edge and everything else on the south edge near the
clock pin. The floorplan allows the operand pins anywhere on the west edge,
and the pin placer put them opposite the spine.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 36

   * - pins
     - edge
     - layer
     - place in A5
   * - ``clk``
     - south
     - M5
     - 2.0 um from the southwest corner
   * - ``op_*`` (529 pins)
     - west
     - M4
     - y = 85.3 to 141.2 um
   * - ``res_*``, ``reg_*``, ``rst_n``, ``tap_*``, ``tck``, ``scan_*``,
       ``test_mode`` (203 pins)
     - south
     - M5
     - x = 3.1 to 40.0 um

In the func and mbist modes the budgets are those of the Ports table in
*elorn-esu ports and registers*. The scan pins, ``scan_en`` and
``test_mode``, which are idle then, get 40% of the clk period (377.2 ps). In
the shift and capture modes the scan pins, ``scan_en``, ``test_mode`` and the
TAP inputs get 40% of the 10 ns period (4,000 ps) and ``tap_tdo`` 20%
(2,000 ps), because it leaves a falling-edge register. The other ports keep
their budgets in picoseconds. Every minimum delay is 0, so an input must hold
until the mean arrival, and the receiver of an output must accept a change
right after it. The constraints
drive each input with ``BUFx4_ASAP7_75t_R`` and load each output with 4 fF.


Supply
------

The block has one supply, VDD and VSS at 0.7 V nominal (0.63 V at SS). Its
grid ends in M8 and M9 straps 1.6 um wide, with a strap of each net every
10 um in each direction. In A5 the M9 straps of VSS are centred at
x = 3.58 + 10k um and those of VDD at x = 8.58 + 10k um. The banks bring their
supply up on M6, where the top's M7 connects them.

We assume bumps on the package's 50 um grid (``scripts/bump_sources.py``). A
bump stands at (25 + 50i, 25 + 50j) um from the southwest corner and carries
VDD where i + j is even and VSS where it is odd. Each bump feeds the nearest M9
strap of its own net. A5's die holds 9 x 4 bumps, 18 for each net.

Sign-off puts the power at the workload at 165.2 mW at TT, 124.8 mW of it in
the six banks (A5 with B9's views). The IR drop is an estimate, because it rests on
the abstract SRAM model, taken at 4 mW a macro, and on the activity of the
bench's workload run. Static drop is linear in the current, so the drop at
1.25 times the workload, which the specification limits to 3% from the bumps
to the bank cells, is 1.25 times the simulated one (``scripts/ir_scaling.py``).

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - drop
     - at the workload
     - at 1.25 times the workload
     - limit at 1.25 times
   * - top, VSS
     - 17.0% (119 mV)
     - 21.3%
     - 2.25%
   * - top, VDD
     - 4.2% (29.4 mV)
     - 5.3%
     - 2.25%
   * - bank
     - 0.34%
     - 0.43%
     - 0.75%
   * - bumps to bank cells, VSS and VDD
     - 
     - 21.7% and 5.7%
     - 3%

The VSS drop peaks along the spine's first row above bank 0, whose VSS rail
had no via to the straps because it lay on the edge of the bank grid's halo.
The flow now starts the rows 1.0 um from the banks, which gives that rail its
vias in a floorplan of the top, but the drop has not been measured again.

The top has no supply terminals in its database, because its grid promotes no
layer to pins. The LEF's VDD and VSS pins therefore list every shape of the
grid on every layer, and the netlist with supplies has VDD and VSS as inner
nets, not ports, so ``scripts/check_handoff.py`` fails on it.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - reset
     - minimum
     - behaviour
   * - ``rst_n``
     - low for 8 clk cycles with clk running
     - Active low and synchronous to clk, with the 470 ps budget of the
       register port. It passes two registers in the top and one more in each
       bank, and no clk-side port takes a transfer until about six cycles after
       it rises.
   * - TMS reset
     - 5 TCK cycles with TMS high
     - The TAP has no TRST. Five cycles reach Test-Logic-Reset from any state
       and select IDCODE.

The two resets are independent and may come in either order or together.
``rst_n`` never touches the TAP, and a TMS reset never touches the clk side
and never starts BIST. After power-up the TAP's state is unknown until its
first TMS reset, but frozen while TCK is idle. The TAP's registers are on scan
chain 0, so a scan test leaves them in any state, and the tester must reset the
TAP by TMS before it uses it again. The outcome of a transfer near a reset is
given in *elorn-esu ports and registers*, section Resets at the ports.


Test access
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 18 36

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clk
     - use
   * - func
     - 0
     - 0
     - 943 ps
     - mission mode, TAP on tck
   * - mbist
     - 0
     - 0
     - 943 ps
     - SRAM self-test running, TAP on tck
   * - shift
     - 1
     - 1
     - 10 ns
     - chains shift one flop a cycle
   * - capture
     - 1
     - 0
     - 10 ns
     - one functional cycle into the chains

``test_mode`` is static. The flow holds it constant and left its net
unbuffered, with a slew of 1.665 ns at SS in A5, so the tester must let it
settle before the first clock of a test.

Scan chains
~~~~~~~~~~~

The 24 chains run from ``scan_in[n]`` to ``scan_out[n]``, and chains 4b to 4b+3
pass through bank b. A lockup latch sits where a chain enters a bank, where it
leaves it, and where chain 0 leaves the TAP's tck branch, so each receiving
flop gets half a cycle of hold. A latch adds no shift cycle, so a chain's
length is its number of flops. Every flop shifts through its inverting output
and in A5 no inverter sits between two elements, so a chain inverts when its
length is odd. The hand-off files give each
chain's elements in order from ``scan_in``, by instance and cell, with the
inversion at each element's scan input. The table below comes from
``scripts/handoff_scan.py`` on the chains of A5 with B9 in H1.

.. list-table::
   :header-rows: 1

   * - chain
     - scan_in
     - scan_out
     - length
     - lockup latches
     - inverting
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,119
     - 3
     - yes
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,119
     - 2
     - yes
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,119
     - 2
     - yes
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,119
     - 2
     - yes
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,119
     - 2
     - yes
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,119
     - 2
     - yes
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,119
     - 2
     - yes
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,119
     - 2
     - yes
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 1,119
     - 2
     - yes
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 1,119
     - 2
     - yes
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 1,119
     - 2
     - yes
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 1,118
     - 2
     - no
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 1,118
     - 2
     - no
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 1,118
     - 2
     - no
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 1,118
     - 2
     - no
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 1,118
     - 2
     - no
   * - 16
     - ``scan_in[16]``
     - ``scan_out[16]``
     - 1,118
     - 2
     - no
   * - 17
     - ``scan_in[17]``
     - ``scan_out[17]``
     - 1,118
     - 2
     - no
   * - 18
     - ``scan_in[18]``
     - ``scan_out[18]``
     - 1,118
     - 2
     - no
   * - 19
     - ``scan_in[19]``
     - ``scan_out[19]``
     - 1,118
     - 2
     - no
   * - 20
     - ``scan_in[20]``
     - ``scan_out[20]``
     - 1,118
     - 2
     - no
   * - 21
     - ``scan_in[21]``
     - ``scan_out[21]``
     - 1,118
     - 2
     - no
   * - 22
     - ``scan_in[22]``
     - ``scan_out[22]``
     - 1,118
     - 2
     - no
   * - 23
     - ``scan_in[23]``
     - ``scan_out[23]``
     - 1,118
     - 2
     - no

In A5 chain 0 begins with the TAP's registers, the falling-edge TDO register
first.
The gate-level flush of both final netlists shifted a random stream through
every chain and out again (``scripts/gate_sim.py``). No ATPG has been run, so
the stuck-at coverage of the chains is not measured.

TAP in the chip's chain
~~~~~~~~~~~~~~~~~~~~~~~

The TAP joins the chip's daisy chain between ``tap_tdi`` and ``tap_tdo``. Its
instruction register length, IDCODE, instruction codes and data registers are
in *elorn-esu ports and registers*, section TAP, and are not repeated here.
The chip must take care of three points:

- TDO is driven at all times and is 0 outside Shift-IR and Shift-DR, so it
  must not share a wire with another TDO.
- There is no TRST. The chip's TRST does not reach this TAP, so the chain must
  be reset by TMS.
- TMS and TDI have 40% of the TCK period outside the block, and so does TDO,
  counted from the mean tck arrival at the TAP's registers. TDO leaves on the
  falling edge of TCK.

BIST procedure
~~~~~~~~~~~~~~

The registers, the start key and the field positions named below are defined
in *elorn-esu ports and registers*, section TAP.

1. Reset the TAP by TMS and leave ``rst_n`` high with clk running.
2. Select BIST_CTRL and shift in the start key in the key field, with any macro
   select. Update-DR starts the run. The unit stops taking operands, finishes
   the beats it has accepted and then tests all twelve SRAMs. Parked contexts
   are lost, and STATUS.contexts_lost records it.
3. Select BIST_STATUS and capture it until done reads 1. A run takes about
   5,200 clk cycles once the unit is quiet, and ``op_ready`` and ``reg_ack``
   resume after done.
4. For each macro m from 0 to 11 (SRAM m mod 2 of bank m div 2), select
   BIST_CTRL and shift in m as the macro select with a key of 0, then select
   BIST_STATUS and capture it.
5. A macro with fail 1 has a faulty cell. The fail address field gives the
   address of the first read that mismatched, and the fail bit field the
   lowest bit that mismatched in it. A good macro reads fail 0 and the good
   signature.

In the gate-level run of both final netlists the bench held bit 46 of address
0xA7 of SRAM 1 in bank 0 stuck at 1, and BIST_STATUS of macro 1 read fail 1,
address 0xA7 and bit 46.


Signed off and open
-------------------

Nothing is signed off. The figures above come from the first full pass, runs
B9 (bank) and A5 (top, with B9's views), and from the rerun of the top's failed
checks on the same layout, as recorded in the project's run records. The views
come from H1, the first ``make handoff`` on those results.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - state
   * - function, bench, coverage, mutants
     - passed in B9 and A5
   * - scan flush and BIST on the final netlists
     - passed
   * - routing, DRC deck, LVS
     - passed in B9 and A5 (the DRC deck on a share of the windows)
   * - setup and hold
     - open: the top misses setup by 52 ps at SS on the ring from bank 3 to
       bank 4 and hold by 331 ps in shift and capture into the TAP's
       registers, and the bank misses setup by 0.5 ps on one endpoint
   * - flat clock insertion and skew
     - open, as in section Clock
   * - IR drop
     - open, an estimate (section Supply)
   * - slew
     - open: bank pass stage at 365 ps, and ``test_mode`` at 1.665 ns
   * - equiv and rtl at the top
     - open: the stitch rewires the 24 bank scan inputs, which the check takes
       as changed macro inputs, and A5's TAP controller was recoded to one-hot
   * - top layout against the frozen RTL
     - open: A5 predates the binary TAP controller and the trimmed bank clock
       strings, and must be rebuilt
   * - supply terminals of the top
     - open (section Supply)
   * - stuck-at coverage
     - not measured, no ATPG run
   * - timing models
     - inputs exact, outputs optimistic by up to 28.9 ps at SS (section Model
       accuracy)
