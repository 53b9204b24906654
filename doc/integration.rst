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

The design is not signed off. The sections below give the figures of run B10
of the bank, run A6 of the top on B10's views and the hand-off build on both, as
recorded in *Closure pass: runs B10 and A6* and *Hand-off build on runs B10 and
A6*, where later figures have not been read into them. The latest figures come
from the clean rebuild C2 (``make signoff`` from an empty folder), recorded in
*Closure pass*, section Clean rebuild C2. The bank of C2 is byte-identical to
B10 and signs off. At the top and flat, C2 gives clock insertion from the clk
pin of 621.7 to 751.5 ps at SS, 495.8 to 601.3 ps at TT and 419.2 to 521.5 ps
at FF, skew of 129.8, 105.5 and 102.3 ps, setup -49.6 ps at SS and hold -8.4 ps
at FF. The hand-off build on C2 passed its 47 checks. The README's targets
table gives C2's figures.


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

The hand-off build on B10 and A6 took its parasitics from sign-off's
extractions and passed all 47 items of the check. Its top views have these
sizes:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - view
     - size (KB)
   * - GDS, with the six banks merged
     - 191,790
   * - LEF
     - 116
   * - netlists, without and with supplies
     - 18,013 and 30,932
   * - Liberty, each corner
     - 443
   * - SPEF, each corner
     - 136,944
   * - SDC, each mode
     - 346 to 349
   * - scan chains, JSON and CSV
     - 4,884 and 3,024

Model accuracy
~~~~~~~~~~~~~~

``make handoff`` checks the top's models against flat timing of both netlists
with their parasitics, each bank instance with the bank's SPEF
(``scripts/handoff_compare.py``). Both sides leave out derates and
uncertainty, as the models do, and the clock-to-output arcs are taken at the
4 fF load of the constraints. In the hand-off build on B10 and A6, every input
except ``scan_in`` agrees with flat timing to within 0.1 ps at every corner,
because each of them goes to a register of the top. The clock-to-output arcs
are optimistic:

.. list-table::
   :header-rows: 1
   :widths: 14 18 28 40

   * - corner
     - output arcs
     - model less flat
     - largest difference
   * - SS
     - 114
     - -33.5 to -0.5 ps, mean -4.4
     - ``reg_ack``
   * - TT
     - 114
     - -21.6 to -0.4 ps, mean -3.0
     - ``reg_ack``
   * - FF
     - 114
     - -15.7 to -0.3 ps, mean -2.2
     - ``reg_ack``

``write_timing_model`` evaluates the driver of each output at the external
load alone and drops the delay of the wire after it inside the block. Until
that is fixed, add these differences to the model's output arcs, or time the
core from the netlist and SPEF.

Each ``scan_in`` port now runs straight into its bank's chain, and the model
times that path with the bank's own arcs and the SDC's bound of one shift
period, so its setup and hold arcs do not match flat timing. The difference
reaches -233.2 ps of setup and +156.6 ps of hold at SS on ``scan_in[13]``, and
it has not been traced further. The scan inputs should therefore be timed from
the netlist in the shift mode. The models' clock tree paths
(``min_clock_tree_path`` and ``max_clock_tree_path``) were not checked, and the
flat insertion in section Clock should be used instead.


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

- A string of LVT BUFx24 buffers runs from the pin up the west column to the
  spine's centre line and east along it, one buffer about every 130 um. In A6
  it had five buffers 135 um apart.
- Taps leave the trunk at the west column and at the middle of each bank
  column. An early tap is padded with stages of the same wire, so that every
  tap is as many stages from the pin as the last one.
- Each bank's clock pin hangs on its column's tap through a string of its own.
- The top's registers of each region (the west column and the three bank
  columns) hang on their tap through a delay string, and the tree builder
  grows a tree only below that string.
- In test mode the TAP's registers take clk through the clock mux, from a
  branch balanced like a register group, so they are clocked with the
  registers around them.

After the tree the flow brings the six bank pins to the latest of them, and
then every register group to the common arrival of the banks' registers. A6
balanced each group only to its own column's banks, while its bank pins spread
from 346 to 411 ps at SS. Column 0's registers were then clocked 60 to 80 ps
after column 2's, which caused A6's setup miss (section Signed off and open).
The common target costs insertion, because every bank now waits for the
latest. Trial A7, built to the tree with the current flow, brought the bank
pins to 428.8 to 441.4 ps at SS and put the top's registers at 626 to 674 ps,
both on the flow's estimate. With this trunk the insertion will therefore stay
over the specification's 600 ps.

The insertion from the clk pin to every register of the top and of the six
banks, timed flat over both levels with derates (``scripts/flat_timing.py``
on A6 with B10), is given below. The specification allows at most 600 ps of
insertion and 100 ps of skew (*elorn-esu specification*, section Clocks), so
A6 misses insertion at SS and skew at every corner. Banks 0 and 5, which hang
on column 0's tap, arrive latest. These are A6's figures, and those of the
rebuilt layout will replace them.

.. list-table:: Flat clk arrival in run A6 (ps)
   :header-rows: 1

   * - corner
     - earliest register
     - latest register
     - skew
     - top registers, mean
     - bank registers, mean
   * - SS
     - 570
     - 730
     - 160
     - 607.6
     - 583.6 to 651.3
   * - TT
     - 455
     - 589
     - 134
     - 497.2
     - 464.7 to 528.5
   * - FF
     - 386
     - 509
     - 124
     - 431.7
     - 395.9 to 457.0

In the same run tck reaches its 69 sinks in 307 to 337 ps at SS, 235 to 263 ps
at TT and 194 to 219 ps at FF, and the worst slew at a clk register pin is
36 ps at TT against a limit of 60 ps. The constraints give both clocks 30 ps
of setup and 8 ps of hold uncertainty and derate cells and nets by 5% either
way.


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
     - place in A6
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
take another pin at each corner. In the A6 hand-off that pin is
``u_front_end/u_beat_queue/data_entry[3][361]$_DFFE_PP_/CLK`` for clk in all
four modes and ``u_tap.select_register[2]$_SDFFE_PP0P_/CLK`` for tck.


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
than VSS. Since commit acc2ded the flow shifts the M9 straps 3 um east, to
x = 6.58 + 10k um for VSS and 11.58 + 10k um for VDD. They then lie 2.5 and
7.5 um either side of the bump centres, and every pad covers two straps of
its own net. No layout has this grid yet, so its drop is not measured.

Sign-off puts the power at the workload at 165.0 mW at TT, 123.7 mW of it in
the six banks (A6 with B10's views). The IR drop is an estimate, because it
rests on the abstract SRAM model, taken at 4 mW a macro, and on the activity
of the bench's workload run. The specification limits the drop from the bumps
to the bank cells to 3% at 1.25 times the workload, which is shared as 1.8%
for the top and 0.6% for the bank at the workload itself (*elorn-esu
specification*, section IR drop). Static drop is linear in the current, so
``scripts/ir_scaling.py`` scales the simulated drop by 1.25.

.. list-table:: Static IR drop, estimates
   :header-rows: 1
   :widths: 50 25 25

   * - drop
     - measured
     - limit
   * - top VDD at the workload (A6)
     - 2.09% (14.7 mV)
     - 1.8%
   * - top VSS at the workload (A6)
     - 1.58%
     - 1.8%
   * - bank at the workload (B10)
     - 0.24%
     - 0.6%
   * - top VDD at 1.25 times the workload (A6)
     - 2.62%
     - 2.25%
   * - bumps to bank cells at 1.25 times the workload, VDD and VSS (A6 with
       B10)
     - 2.92% and 2.27%
     - 3%

The VDD drop of A6 peaks over bank 0.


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

``test_mode`` is static. The flow repairs its net like any other, although its
timing holds it constant, and the tester must let it settle before the first
clock of a test. Each ``scan_in`` port reaches only the scan input of its bank
chain's first flop, which ignores it while ``scan_en`` is low. The constraints
bound that path by one shift period in func and mbist, so the tester must hold
the scan pins outside shift.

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
In A6, 19 of the 24 ``scan_in`` ports had no input buffer, because the flow's
port buffering skips a port that reaches only a macro. The stitch now adds the
buffer itself, which no layout has yet.

Chain 0's top part begins with the TAP's flops (68 in A6), the falling-edge
TDO flop first, right behind bank 0's closing latch. A lockup latch on the
TAP's clock branch (``scan_lockup_tck``) follows them, and then the top's other
flops. The TDO flop is a full stage although the latch ahead of it opens on the
same edge, because the latch holds its value through the high phase. That
rests on the hold check at the falling edge, which sign-off times in shift mode
(+64.6 ps at FF in A6).

The hand-off files give each chain's elements in order from ``scan_in``, by
instance and cell, with the inversion at each element's scan input. The table
below comes from ``scripts/handoff_scan.py`` in the hand-off build on B10 and
A6. The rebuild's top flops may differ in number.

.. list-table:: Scan chains in run A6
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
short. With that delay all 24 chains of A6's and B10's netlists pass at the
lengths above. No ATPG has been run, so the stuck-at coverage of the chains is
not measured.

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

In the gate-level run of A6's and B10's netlists the bench held bit 46 of
address 0xA7 of SRAM 1 in bank 0 stuck at 1, and BIST_STATUS of macro 1 read
fail 1, address 0xA7 and bit 46.


Signed off and open
-------------------

The bank passes sign-off. ``esu_bank`` gives SIGNOFF PASS in run B10, with 28
checks passing, and again under ``signoff run --release`` with 29. The top
does not. Run A6 on B10's views gives SIGNOFF FAIL, and under ``--release`` 27
checks pass while ir, slack and electrical fail. The flat checks over both
levels miss the clock insertion, the skew and a few paths. Neither level comes
from a clean rebuild. The clean rebuild now running will replace the figures
below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - state
   * - function, bench, coverage, mutants
     - Passed in B10 and A6.
   * - equivalence, RTL, structure and crossings at the top
     - Passed in A6.
   * - routing, DRC deck, LVS
     - Passed in B10 and A6, with no overflow and no marker. The DRC deck ran
       on 36 of 130 windows of the bank and 245 of 1,225 of the top.
   * - scan flush and BIST on the final netlists
     - Passed on A6 and B10, with all 24 chains at full length.
   * - hand-off views
     - Built on B10 and A6, and the check passed all 47 items.
   * - setup
     - Open. The top misses by 38.8 ps at SS on 45 endpoints from the
       transport to column 2's aligner port registers (A6). The cause is the
       clock balance between the columns (section Clock), which the flow now
       corrects, checked only at the tree in trial A7.
   * - hold
     - Open. The top misses by 7.6 ps at FF on 4 scan paths between column 2's
       port registers (func, mbist) and by 11.5 ps at FF in shift and capture
       on the TAP's start toggle into its synchronizer (A6). The flow now
       repairs hold with ``test_mode`` at 1 as well, which no layout has yet.
   * - flat clock insertion and skew
     - Open, as in section Clock.
   * - slew
     - Open. Slew reaches 466 ps against 320 ps on 48 pins of column 2's
       aligners at SS (A6). Repair at the top now keeps the bank's slew
       margin.
   * - scan input buffers
     - Open. In A6, 19 ``scan_in`` ports had none (section Scan chains).
   * - IR drop
     - Open. VDD drops 2.09% against 1.8% at the workload (A6), an estimate. The
       grid with two straps under each pad is not measured.
   * - scan hops
     - Open. The top's chains have 53 hops over 30 um, the longest 82.2 um
       (A6).
   * - ECO stage
     - Open. The stage has not completed a repair on a routed level.
   * - stuck-at coverage
     - Not measured, because no ATPG has been run.
   * - timing models
     - The outputs are optimistic by up to 33.5 ps at SS, and the ``scan_in``
       arcs are not traced (section Model accuracy).
   * - clean rebuild and release of the top
     - The rebuild is running, and the top has no release.
