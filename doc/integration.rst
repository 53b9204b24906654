elorn-esu integration notes
===========================

elorn-esu is delivered as one hard block, ``elorn_esu``, with the six copies of
the partition ``esu_bank`` merged into its layout. The block measures
488.160 x 244.080 um and each bank 126.036 x 93.960 um. The block routes up to
M7 and keeps M8 and M9 for its supply, and its VDD and VSS ports are its M9
straps. Every clk-side port is registered inside the block, and the port
budgets count from the mean arrival of clk at the block's registers. The ports,
the registers and the TAP are specified in *elorn-esu ports and registers*.
These notes add what the integrator of the vector core needs besides.

The block is signed off, and this is release 1.1. Both levels give SIGNOFF
PASS on run D3 under ``signoff run --release``: 29 checks pass at the bank and
30 at the top, and every one of the project's own checks passes, flat timing
over both levels included. Run D3 is D2's clean rebuild carried on in its build
folder with the top's ECO rounds redone, which now balance the top's register
groups against the banks on the extraction (*Closure pass: runs B10 and A6*,
section Run D3). The sections Model accuracy, Clock and Signed off and open
give D3's figures. The other sections give those of run C4 (release 1.0) where
they name it, and were not read again on D3. D3's dies and chain lengths are
C4's (``scripts/outline.py`` and ``scripts/scan_chains.py`` on D3), and its
hand-off build passes its 47 checks.
Release 1.0 is run C5 at commit e6c4b50.

The RTL and constraints after release 1.1 change the TAP's update edge, the
BIST results across ``rst_n``, the timing of ``scan_en`` in the capture mode
and the bank's ``scan_in`` budget. Run E2 laid them out; its bank gives SIGNOFF
PASS and its top SIGNOFF FAIL (the done synchronizer on a chain's end, and
``scan_en`` into the TAP's falling-edge flops in capture). The mended stitch
and constraints have no finished top layout yet: runs E5 and E6 laid both
levels out again from an empty folder, and their banks, byte-identical, give
SIGNOFF PASS under the release bars; both stopped with their working sessions
before the top's finish. Figures in these notes that do not name E2 are release 1.1's or older
and were not read on the current RTL.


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
     - ``write_abstract_lef -bloat_occupied_layers``. It holds the signal pins
       and the VDD and VSS ports, whose pins are the M9 straps, and obstructs
       every layer over the whole outline.
   * - timing models
     - ``elorn_esu_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model``, one corner a session, from the routed database
       with that corner's parasitics and the SDC's view mode, which sets no
       driving cell. The top reads the bank through the bank's own model of the
       same corner.
   * - netlists
     - ``elorn_esu.v``, ``elorn_esu_pg.v``
     - ``write_verilog``. The first leaves out fill, decap and tap cells. The
       second keeps them, connects every cell to VDD and VSS and has both as
       ports.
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
       element by element (section Scan chains).

The written SDC files depend on no file of this machine. The port budgets in
them keep the form that sign-off reads, a delay from a named register clock
pin (``-reference_pin``), so they need the netlist (section Pins and budgets).

``scripts/check_handoff.py`` holds the views to the netlist. Every view must
exist and read back, the LEF and Liberty pins must be exactly the netlist's
ports, with the same directions, and each SDC must have a reason above each
exception. ``sta`` then reads the Liberty files, and the netlist with each
mode's SDC and the slow SPEF, and any message fails the check. The top's GDS
must carry the very bank that is handed off beside it, which catches a top
built against a bank of another run. ``make check-handoff-selftest`` deletes
the pin ``bist_done`` from a copy of the bank's LEF and requires the check to
fail on it.

The hand-off build on C4 took the bank's parasitics from sign-off's
extractions and the top's from one extraction with the kit's rules, and it
passed all 47 items of the check. Its top views have these sizes:

.. list-table:: Top views of the hand-off build on C4
   :header-rows: 1
   :widths: 40 20

   * - view
     - size (KB)
   * - GDS, with the six banks merged
     - 189,825
   * - LEF
     - 115
   * - netlists, without and with supplies
     - 17,909 and 30,859
   * - Liberty, each corner
     - 443
   * - SPEF, each corner
     - 133,596
   * - SDC, each mode
     - 355 to 360
   * - scan chains, JSON and CSV
     - 4,884 and 3,023

Model accuracy
~~~~~~~~~~~~~~

``make handoff`` checks the top's models against flat timing of both netlists
with their parasitics, each bank instance with the bank's SPEF
(``scripts/handoff_compare.py``). Both sides leave out derates and
uncertainty, as the models do, and the clock-to-output arcs are taken at the
4 fF load of the constraints. In the hand-off build on D3, every input except
``scan_in`` agrees with flat timing to within 0.1 ps at every corner, because
each of them goes to a register of the top. The clock-to-output arcs are
optimistic:

.. list-table:: Model against flat timing in the hand-off build on D3
   :header-rows: 1
   :widths: 14 18 28 40

   * - corner
     - output arcs
     - model less flat
     - largest difference
   * - SS
     - 114
     - -74.0 to -0.7 ps, mean -10.2
     - ``scan_out[18]``
   * - TT
     - 114
     - -51.0 to -0.5 ps, mean -7.0
     - ``scan_out[18]``
   * - FF
     - 114
     - -39.4 to -0.4 ps, mean -5.2
     - ``scan_out[18]``

The largest differences are on the 24 ``scan_out`` arcs (on C4 the other 90
outputs reached -25.2 ps at SS, ``res_data[56]``, -16.0 ps at TT and -11.0 ps
at FF, ``op_ready``; this split was not read again on D3). ``write_timing_model`` evaluates the
driver of each output at the external load alone and drops the delay of the
wire after it inside the block. Until that is fixed, add these differences to
the model's output arcs, or time the core from the netlist and SPEF.

Each ``scan_in`` port runs through its input buffer straight into its bank's
chain, and the top's model times that path with the bank's own arcs. The
bank's models are checked the same way against the bank's netlist alone with
its SPEF (``make handoff``, files ``esu_bank_model_vs_flat_*``). On run E2's
bank, whose ``scan_in`` budget counts from the rising edge, all 298 setup and
298 hold arcs agree within 0.05 ps at every corner, the four ``scan_in`` arcs
included, and the clock-to-output arcs are optimistic by up to 20.4 ps at SS
(``digit[33]``), 13.6 at TT and 10.1 at FF. On D3, whose bank counted
``scan_in`` from the falling edge, the top model's ``scan_in`` arcs differed
from flat timing by up to -157.9 ps of setup and +121.3 ps of hold at SS on
``scan_in[11]``. On run E2's routed top, with the bank counting ``scan_in``
from the rising edge, they differ by up to -349.8 ps of setup and +338.7 ps of
hold at SS, again on ``scan_in[11]``, so the difference is not the bank's
budget. Time the scan inputs from the netlist in the shift mode. The models' clock
tree paths (``min_clock_tree_path`` and ``max_clock_tree_path``) were not
checked, and the flat insertion in section Clock should be used instead.


Clock
-----

clk enters on the south edge 2.0 um from the southwest corner, on M5, where
the core's spine delivers its clock. The period is 943 ps in the func and
mbist modes (1.06 GHz at SS) and 10 ns in the test modes. tck runs at 20 ns
(at most 50 MHz), asynchronous to clk, and in the test modes the TAP takes clk
through its clock mux instead.

Most of clk's loads sit in the banks, far from the pin, so the top's clock is a
trunk built by the flow's own script (``flow/scripts/clock_trunk.tcl``) and not
by the tree builder:

- A string of SLVT BUFx24 buffers runs from the pin up the west column to the
  spine's centre line and east along it, one buffer about every 130 um.
- Taps leave the trunk at the west column and at the middle of each bank
  column. An early tap is padded with stages of the same wire, so that every
  tap is as many stages from the pin as the last one.
- Each bank's clock pin hangs on its column's tap through a string of its own.
- The top's registers of each region (the west column and the bank columns)
  hang on their tap through a delay string, and the tree builder grows a tree
  only below that string.
- In test mode the TAP's registers take clk through the clock mux, from a
  branch balanced like a register group, so they are clocked with the
  registers around them.

After the tree the flow brings the six bank pins to the latest of them, and
then every register group to the common arrival of the banks' registers. The
estimate that these balances use prices every clock wire as M5, so the ECO
step on the routed top repeats both on the extraction: in D3 it added stages
at the taps of columns 1 and 2 and at the west and column 0 register groups
(*Closure pass*, section Run D3).

The insertion from the clk pin to every register of the top and of the six
banks, timed flat over both levels with derates (``scripts/flat_timing.py``
on D3), is given below. The specification allows at most 600 ps of insertion
and 100 ps of skew (*elorn-esu specification*, section Clocks), and D3 meets
both at every corner. The latest sinks at every corner are the banks' 24
lockup latches, whose clock pins are timed on the falling edge of clk. At SS
banks 2 and 3 (column 2) and bank 4 arrive latest, and banks 0, 1 and 5
earliest.

.. list-table:: Flat clk arrival in run D3 (ps)
   :header-rows: 1

   * - corner
     - earliest register
     - latest register
     - skew
     - top registers, mean
     - bank registers, mean
   * - SS
     - 492.5
     - 578.4
     - 85.9
     - 523.7
     - 506.2 to 523.5
   * - TT
     - 402.4
     - 472.1
     - 69.7
     - 428.0
     - 413.5 to 431.3
   * - FF
     - 356.0
     - 418.7
     - 62.7
     - 376.8
     - 366.1 to 384.1

In the same run tck reaches its 69 sinks in 313.7 to 346.5 ps at SS, 240.8 to
270.9 ps at TT and 198.9 to 226.5 ps at FF, and the worst slew at a clk
register pin is 45.7 ps at TT against a limit of 60 ps. The constraints give
both clocks 30 ps of setup and 8 ps of hold uncertainty and derate cells and
nets by 5% either way. Release 1.0 (run C4's layout) had 626.9 to 754.0 ps and
127.1 ps of skew at SS.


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
     - place in C4
   * - ``clk``
     - south
     - M5
     - 2.0 um from the southwest corner
   * - ``op_*`` (529 pins)
     - west
     - M4
     - y = 95.7 to 147.3 um
   * - ``res_*``, ``reg_*``, ``rst_n``, ``tap_*``, ``tck``, ``scan_*``,
       ``test_mode`` (203 pins)
     - south
     - M5
     - x = 3.1 to 39.9 um

In the func and mbist modes the budgets are those of the Ports table in
*elorn-esu ports and registers*. The scan pins, ``scan_en`` and
``test_mode``, which are idle then, get 40% of the clk period (377.2 ps). In
the shift and capture modes the scan pins, ``scan_en``, ``test_mode`` and the
TAP inputs get 40% of the 10 ns period (4,000 ps) and ``tap_tdo`` 20%
(2,000 ps), because it leaves a falling-edge register. The other ports keep
their budgets in picoseconds. Every minimum delay is 0, so an input must hold
until the mean arrival, and the receiver of an output must accept a change
right after it. The constraints drive each input with ``BUFx4_ASAP7_75t_R``
and load each output with 4 fF.

The budgets count from the mean clock arrival at the top's registers. The
written SDC names the register clock pin nearest that mean at all three
corners at once, where sign-off, which runs one session for each corner, may
take another pin at each corner. The pin can differ between modes, because
clk also clocks the TAP in the test modes. In the C4 hand-off these pins are:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - modes
     - clock
     - reference pin
   * - func, mbist
     - clk
     - ``u_front_end/u_context_control/context_record[60][3]$_DFFE_PP_/CLK``
   * - func, mbist
     - tck
     - ``u_tap.data_shift[42]$_DFFE_PP_/CLK``
   * - shift, capture
     - clk
     - ``u_front_end/u_context_control/context_parked[63]$_SDFF_PP0_/CLK``


Supply
------

The block has one supply, VDD and VSS at 0.7 V nominal (0.63 V at SS). Its
grid ends in M8 and M9 straps 1.6 um wide, with a strap of each net every
10 um in each direction. The M9 straps are vertical and form the block's VDD
and VSS ports. The banks bring their supply up on M6, where the top's M7
connects them.

We assume bumps on the package's 50 um grid, centred on the die
(``scripts/bump_sources.py``). The die holds ten columns and five rows of
bumps at x = 19.08 + 50i and y = 22.04 + 50j um from the southwest corner.
A bump carries VDD where i + j is even and VSS where it is odd, 25 bumps of
each net. A bump's 16 um pad lands on every M9 strap of its own net that runs
under it, and sign-off feeds each such strap at three points across the pad.

In A6 the M9 straps of VSS were centred at x = 3.58 + 10k um and those of VDD
at x = 8.58 + 10k um. A VDD strap then ran almost through each bump's centre,
so a VDD pad covered one strap and a VSS pad two, and VDD dropped further
than VSS. Since commit acc2ded the flow shifts the M9 straps 3 um east, and
C4's LEF has them at x = 6.58 + 10k um for VSS and 11.58 + 10k um for VDD.
They lie 2.5 and 7.5 um either side of the bump centres, so every pad covers
two straps of its own net and sign-off feeds each net at 150 points. With this
grid the two nets drop almost equally.

Sign-off puts the power at the workload at 164.6 mW at TT, 123.7 mW of it in
the six banks (C4). The IR drop is an estimate, because it rests on the
abstract SRAM model, taken at 4 mW a macro, and on the activity of the bench's
workload run. The specification limits the drop from the bumps to the bank
cells to 3% at 1.25 times the workload, which is shared as 1.8% for the top and
0.6% for the bank at the workload itself (*elorn-esu specification*, section
IR drop). Static drop is linear in the current, so ``scripts/ir_scaling.py``
scales the simulated drop by 1.25.

.. list-table:: Static IR drop in run C4, estimates
   :header-rows: 1
   :widths: 50 25 25

   * - drop
     - measured
     - limit
   * - top VDD at the workload
     - 1.59% (11.1 mV)
     - 1.8%
   * - top VSS at the workload
     - 1.55% (10.9 mV)
     - 1.8%
   * - bank at the workload
     - 0.24%
     - 0.6%
   * - top VDD and VSS at 1.25 times the workload
     - 1.99% and 1.94%
     - 2.25%
   * - bumps to bank cells at 1.25 times the workload, VDD and VSS
     - 2.29% and 2.24%
     - 3%

The drop of C4 peaks over bank 0 for VDD and over bank 5 for VSS, both
banks of column 0.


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
       bank. *elorn-esu ports and registers*, section Resets at the ports,
       gives the edge from which the clk-side ports take transfers.
   * - TMS reset
     - 5 TCK cycles with TMS high
     - The TAP has no TRST. Five cycles reach Test-Logic-Reset from any state
       and select IDCODE.

The two resets are independent and may come in either order or together.
``rst_n`` never touches the TAP. A TMS reset never touches the clk side, and
it starts BIST only when it passes Update-DR of BIST_CTRL with the start key in
the key field. After power-up the TAP's state is unknown until its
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
     - 0 at the capture edge
     - 10 ns
     - one functional cycle into the chains

In the capture mode ``scan_en`` falls after the last shift edge and rises after
the capture edge, within its 4,000 ps budget. Sign-off at both levels and flat
timing time its setup and hold to every scan flop and clock gate in that mode.
``test_mode`` is static. The flow repairs its net like any other, although its
timing holds it constant, and the tester must let it settle before the first
clock of a test. Each ``scan_in`` port reaches, through its input buffer, only
the scan input of its bank chain's first flop, which ignores it while
``scan_en`` is low. The constraints bound that path by one shift period in
func and mbist, so the tester must hold the scan pins outside shift. The same
bound holds, in func and mbist only, for the hop out of each bank's closing
lockup latch (``u_bank*/scan_out*``) to the next top flop's scan input, a half
cycle in those modes that carries data only in shift. ``scripts/scan_chains.py``
proves both on the routed netlist: every load of a ``scan_in`` port or a bank
``scan_out`` pin is a scan input whose flop has ``scan_en`` uninverted on SE
and, by its Liberty function, ignores SI while SE is low.

Scan chains
~~~~~~~~~~~

The 24 chains run from ``scan_in[n]`` to ``scan_out[n]``, and chain 4b + i
passes through chain i of bank b. A chain holds, in order:

1. the ``scan_in`` port and its input buffer,
2. the bank's chain, which ends on the bank's closing lockup latch,
3. the top's flops, grown from the bank's ``scan_out`` pin,
4. the ``scan_out`` port.

The closing latch is a DLLx1, open while clk is low, so the top's flop after
it gets half a cycle of hold. A latch adds no shift cycle, so a chain's length
is its number of flops. Every flop shifts through its inverting output and no
inverter sits between two elements, so a chain inverts when its length is odd.
The flow's port buffering skips a port that reaches only a macro, so the stitch
adds the ``scan_in`` buffer itself where none is there. In C4 each of the 24
``scan_in`` ports drives its bank's ``scan_in`` pin through one buffer, 21 of
them the stitch's (``input_scan_<n>``).

Chain 0's top part begins with the TAP's 68 flops, right behind bank 0's
closing latch, and a lockup latch on the TAP's clock branch
(``scan_lockup_tck``) follows them, and then the top's other flops. The TAP's
flops run group by group, where placement leaves them more than 28 um apart:
each group's falling-edge flops (TDO, the instruction, the macro select and the
start toggle) come first, and a further lockup latch on the TAP's clock branch
(``scan_lockup_tck_<n>``) closes every group but the last. A falling-edge flop
after a latch is a full stage although the latch opens on the same edge,
because the latch holds its value through the high phase. That rests on the
hold check at the falling edge, which sign-off times in shift mode.

A chain whose top flops include a group more than 28 um from every other flop
enters that group at the end of the chain across a lockup latch on clk
(``scan_lockup_gap_<chain>_<n>``). On run E3's placement the TAP's flops form
two groups, and chain 14 has one such group, so chain 0 holds three lockup
latches, chain 14 two and every other chain one (the bank's). The table below
is from run C4, which had neither the second TAP latch nor the gap latch.

The hand-off files give each chain's elements in order from ``scan_in``, by
instance and cell, with the inversion at each element's scan input. The table
below comes from ``scripts/handoff_scan.py`` in the hand-off build on C4.

.. list-table:: Scan chains in run C4
   :header-rows: 1
   :widths: 34 12 12 12 12 18

   * - chains
     - bank flops
     - top flops
     - length
     - lockup latches
     - inverting
   * - 0
     - 763
     - 355 (68 of the TAP)
     - 1,118
     - 2
     - no
   * - 1, 4, 5, 8, 9, 12, 13, 16, 17, 20, 21
     - 763
     - 355
     - 1,118
     - 1
     - no
   * - 2, 3, 6, 7, 10, 11, 14, 15, 18, 19, 22
     - 762
     - 356
     - 1,118
     - 1
     - no
   * - 23
     - 762
     - 355
     - 1,117
     - 1
     - yes

The gate-level flush (``scripts/gate_sim.py``) shifts a random stream through
every chain and compares the shift count and polarity of each ``scan_out`` with
the hand-off file. Its latch models carry a 1 ps output delay, because at zero
delay bank 0's closing latch raced the TDO flop and chain 0 read one cycle
short. With that delay all 24 chains of C4's top netlist pass at the lengths
above, and so do the four chains of its bank netlist. No ATPG has been run, so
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

In the gate-level runs of C4's netlists every macro read fail 0 and the good
signature with good memories. With bit 46 of address 0xA7 of SRAM 1 in bank 0
held stuck at 1, BIST_STATUS of macro 1 read fail 1, address 0xA7 and bit 46,
and the other eleven macros still read good.


Signed off and open
-------------------

Both levels sign off. ``esu_bank`` gives SIGNOFF PASS in D3 with 29 checks
passing, and its routed layout is the same as D2's. ``elorn_esu`` gives
SIGNOFF PASS in D3 with 30 checks passing, levels included. Both verdicts are
those of ``signoff run --release``. The project's own checks pass on D3, flat
timing over both levels included.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - state
   * - function, bench, coverage, mutants
     - Passed in D3 at both levels.
   * - equivalence, RTL, structure and crossings at the top
     - Passed in D3.
   * - routing, DRC deck, LVS
     - Passed in D3 at both levels, with no overflow and no violation.
   * - scan flush and BIST on the final netlists
     - Passed on D3's netlists, with all 24 chains at full length.
   * - hand-off views
     - Built on D3, and the check passed all 47 items.
   * - setup
     - Passed in sign-off, +13.1 ps at SS in func and mbist, and flat over both
       levels +13.1 ps at SS (D3).
   * - hold
     - Passed in sign-off, +4.0 ps at FF in every mode, and flat +4.0 ps at FF
       in every mode (D3).
   * - flat clock insertion and skew
     - Passed in D3: 492.5 to 578.4 ps and 85.9 ps at SS, as in section Clock.
   * - IR drop
     - Passed in D3, an estimate. VDD drops 1.57% and VSS 1.53% against 1.8%
       at the workload, and stacked on the bank at 1.25 times the workload
       2.26% against 3%.
   * - scan hops
     - Open. The top's chains have one hop over 30 um, 33.0 um on chain 10
       (D3).
   * - ECO stage
     - Ran on D3's routed top in two rounds and its repairs were kept; on the
       bank it found nothing to repair. The top's setup passes only with these
       repairs. Both rounds route every net again from its guides, since
       routing in place stops at DRT-1231.
   * - stuck-at coverage
     - Not measured, because no ATPG has been run.
   * - timing models
     - The outputs are optimistic by up to 74.0 ps at SS on ``scan_out[18]``
       (D3). The bank's input arcs, ``scan_in`` included, match the bank's
       own timing on E2; the top's ``scan_in`` arcs differ from flat timing
       by up to -349.8 ps of setup at SS on E2 (section Model accuracy).
   * - clean rebuild and release
     - D2 is the clean rebuild from an empty folder, and D3 carries it on in
       the same build folder with the top's ECO rounds redone. Release 1.1 is
       D3's layout at commit 720f53b; release 1.0 is C5's at e6c4b50.
