Flat timing across the hierarchy
================================

Sign-off times the top against the bank's Liberty view, so it leaves out the
paths inside a bank, the tree below each bank's clock pin and the skew between
the two levels. We time ``elorn_esu`` flat, with all six banks linked from the
bank's own netlist and SPEF, with ``scripts/flat_timing.py``. It runs one
``sta`` session for each mode and corner and judges the results against the
specification's clock targets (section Clocks) and zero slack::

   python3 scripts/flat_timing.py --corners slow fast --modes func mbist shift capture --jobs 3

Every input defaults to the flow's final results (``6_final.v`` and
``6_final.spef`` of each level), and the reports go to ``build/flat_timing``.
A session needs about 4 GB and 4.5 minutes, and the nine sessions took
8.5 minutes with three at once.

How a session works
-------------------

- Liberty files are the platform's NLDM set for the corner (SS, FF or TT) in
  every flavour that either level uses, plus ``fakeram_256x64.lib``. The driver
  takes the lists from the platform's and the levels' ``config.mk``.
- The bank's and the top's netlists are linked at ``elorn_esu``. The linker
  turns a missing module into a black box and carries on, so the session stops
  on any black box other than a tap cell, and on any count of ``esu_bank``
  instances other than six.
- The top's SPEF is read at the top and the bank's once for each instance with
  ``read_spef -path u_bankN``. A driver that has loads and no parasitics stops
  the session. A ``{corner}`` in a SPEF path is replaced by the corner's name,
  so sign-off's own extraction for each corner can be used as well.
- The mode's top SDC is read with the clocks propagated. The bank's constraints
  derate the SRAM by 10% either way because it has a typical view only, and
  the top's never see it, so the session adds the same derates.
- In func mode, every register clock pin (flops, latches and SRAM clocks, in
  the top and in the banks) gets the late arrival of its active edge less that
  edge's time at the source. Insertion is the smallest and largest of these,
  and skew their difference. The skew between related registers comes from
  ``report_clock_skew`` less the clock uncertainty. It includes OCV and CRPR
  and is reported without a limit.
- The typical corner runs for the clocks alone, because sign-off's clock-pin
  slew limit for ASAP7 (60 ps) applies there. tck is reported beside clk and
  is held to the slew limit only.

.. list-table:: Exit codes
   :header-rows: 1

   * - code
     - meaning
   * - 0
     - every mode and corner has no negative slack, and clk meets 600 ps of
       insertion and 100 ps of skew at every corner
   * - 1
     - an input is missing, a session stopped, a report did not parse, or the
       run had no parasitics
   * - 2
     - a target was missed

The summary (``summary.txt``) has a slack table for each mode and corner, a
clock table, clk insertion by level and the worst paths of each session.
``flat_timing.json`` holds the same figures, and each session leaves its
report, its setup and hold paths, the list of clock sinks and its log.

Why sta and not openroad
------------------------

We first linked in openroad (``link_design -hier`` after the technology, cell
and SRAM LEFs). With the netlists and SPEFs of run D1 below it reported::

   Found 889 unannotated drivers.
   Found 1539 partially unannotated drivers.
    clk
     u_bank0/bank_first_q$_DFF_P_/CLK

where ``sta`` reported 30 and 0. In openroad's hierarchical network a net
that crosses a bank's edge keeps the parasitics of one side only, and the
clock net lost every load inside the banks. The driver therefore runs ``sta``.
The 30 drivers without parasitics in ``sta`` are ``reg_wdata[31:2]``, which
nothing reads, and the load check passes them.

Development runs
----------------

No top was routed while this was written, so we ran on what each level had,
with netlists written from the databases by ``write_verilog`` and unrouted
parasitics by ``estimate_parasitics -placement -spef_file``, outside the
repository.

- D1: both levels from ``3_place.odb``. Neither had a clock tree, so clk
  drove about 27,000 pins through one unbuffered net and every figure was
  meaningless. The run showed that the sessions link, annotate, time and
  parse, and that the sinks are all found (8,463 clk sinks at the top, 3,052
  in each bank with its two SRAMs, and 80 tck flops).
- D2: the bank's ``6_final.v`` and ``6_final.spef`` after detailed routing,
  and the top's ``4_cts.odb`` with placement parasitics. Both trees are built,
  but the top's wires are estimates, so the figures are estimates too.

D2 read the bank's extracted SPEF under each instance path with no partly
annotated driver. Of its 1,826 drivers without parasitics none has a load
(tie cells, the trees' dummy loads and ``reg_wdata[31:2]``).

.. list-table:: Development runs (ps, func mode unless named)
   :header-rows: 1

   * - figure
     - D1
     - D2
   * - clk insertion at SS, min and max
     - 13,568 and 101,683
     - 579 and 880
   * - clk skew at SS
     - 88,115
     - 301
   * - worst clock-pin slew at TT
     - 233,484
     - 45 (``scan_lockup_8/CLK``)
   * - setup WNS at SS
     - -68,596
     - -350 (678 endpoints)
   * - hold WNS at FF
     - -73,319
     - -43 (742 endpoints)
   * - hold WNS in shift at SS
     - -72,024
     - -292 (66 endpoints)

Both runs miss the clock targets. In D2 the banks' registers arrive between
579 and 774 ps at SS and the top's between 624 and 880 ps, with half of the
top's by 653 ps and 1% after 734 ps. The latest sinks are the top's lockup
latches at the bank clock pins (``scan_lockup_*``, 750 to 880 ps on the
falling edge). The worst paths of D2 were these::

   -350.0  scan_in[0] -> u_tap.tdo$_DFF_N_
   -117.4  u_bank3/u_pass_stage/ring_out_pass_set$_DFF_P_ -> u_bank4/u_pass_stage/partial_sum[29]$_DFF_P_
    -43.0  op_data[39] -> u_front_end/u_operand_input.beat_data[39]$_DFF_P_            (hold, FF)
   -292.4  u_bist_control.done$_SDFF_PP0_ -> u_tap.u_done_sync.stage1$_DFF_P_         (hold, shift)

The first path enters the TDO register's scan input under the crossing's
``set_max_delay``, which ignores clock latency but not the 647 ps of the
input delay's reference pin. Each run took about 8.5 minutes with three
sessions at once and exited with 2.

Failing inputs
--------------

Both runs below took D1's netlists and SPEFs for every other input, and the
paths are shortened. A missing SPEF stops the run before any session
starts, and the driver exits with 1::

   $ python3 scripts/flat_timing.py ... --bank-spef placed/missing.spef
   Errors
     bank SPEF placed/missing.spef is missing or unreadable

   Result: ERROR

A bank netlist whose module is renamed (``esu_bank_unused``) links with six
black boxes. The check after the link stops each session, and the driver exits
with 1::

   $ python3 scripts/flat_timing.py ... --bank-netlist placed/esu_bank_renamed.v --modes func --corners slow
   Errors
     func_slow: 6 instances of esu_bank have no definition, among them u_bank0 u_bank1 u_bank2 (see fail_module/func_slow.log)
     func_typical: 6 instances of esu_bank have no definition, among them u_bank0 u_bank1 u_bank2 (see fail_module/func_typical.log)

   Result: ERROR

Open points
-----------

- The routed top was not timed, so there is no flat result yet.
- The port budgets count from ``at_mean_arrival clk``, which averages over
  every register in the session. Flat, that includes the banks' registers,
  while the top's sign-off sees the banks as macros and averages over the
  top's own, so a port path can differ between the two.
- Insertion and skew use the late arrivals with the 5% late derate, so they
  are up to 5% pessimistic against the tree's nominal figures.
- Insertion includes the delay of the SDC's driving cell on the clk pin
  (``BUFx4``), because OpenSTA puts it on the edge from the port to its first
  load and not at the port. The specification's limit counts from the pin, so
  the figure errs on the safe side.
