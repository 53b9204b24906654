Gate-level scan flush and BIST
==============================

We simulate the netlists that OpenROAD writes from the databases of both levels, with the banks
instantiated six times under the top. ``scripts/gate_sim.py`` generates the cell models at run time
with Yosys (``read_liberty`` and ``write_verilog``) from the ASAP7 TT Liberty files of the LVT, RVT
and SLVT cells, builds the benches with Verilator 5, runs them and judges the results. Liberty gives
the ICG cells no function, so ``tb/gate/clock_gate_cell.sv`` models them by hand (a latch open while
CLK is low, and GCLK = CLK & latched(ENA | SE)). The SRAMs are ``tb/fakeram_256x64_model.sv``.
The simulation has no delays, and every flop, latch and SRAM word starts from a random value.

Every run starts with ``tb/gate/cell_check_tb.sv``, which drives random data and clock steps into
DLLx1, DHLx1, SDFHx1, SDFLx1, ICGx1 and the tie cells and compares them with a reference model.
A clock gate model without its latch fails it at once (``ICGx1 GCLK is 0, expected 1``).

Checks
------

- Scan flush (``tb/gate/esu_bank_gate_tb.sv`` and ``tb/gate/elorn_esu_gate_tb.sv`` with
  ``+test=scan``): ``test_mode`` and ``scan_en`` high, clk at 10 ns, a random stream on every
  ``scan_in`` while the functional inputs and ``rst_n`` toggle at random. ``scan_in`` moves just after
  the falling edge and ``scan_out`` is sampled before the rising edge. The driver finds the shift at
  which each ``scan_out`` repeats its ``scan_in`` and compares it and the polarity with the chain's
  length and ``inverting`` flag in the hand-off file. A falling-edge flop at the head of a chain adds
  one cycle like any other flop, which we checked on a three-flop chain of cells first.
- BIST (``tb/gate/elorn_esu_gate_tb.sv`` with ``+test=bist``): clk at 943 ps and TCK at 20 ns.
  ``rst_n`` for 8 cycles, ``op_ready`` within 12 cycles, a TMS reset, IDCODE, then BIST_CTRL with the
  key. ``op_ready`` must fall within 400 cycles and stay low for at least 5,120 cycles, and then
  BIST_STATUS is read for all 12 macros. A good macro must show done, no fail, address and bit 0
  and the signature ``7783020f``. The fault run sets one stuck cell with ``+sram_fault`` and names
  the macro, address and bit that BIST must report with ``+expect_fault``, and that macro's
  signature must differ from the good one.

Results
-------

Until the final databases existed (G1 to G4 and the top of G6), we wrote netlists from the
databases that did, each with ``openroad -no_init -exit`` running ``read_db`` and ``write_verilog``
into ``build/gatesim/``.

.. list-table::
   :header-rows: 1

   * - run
     - netlists
     - bank flush
     - top flush
     - BIST good
     - BIST stuck cell
   * - G1
     - both levels placed, flops swapped, chains not stitched
     - not run (no chains)
     - not run (no chains)
     - pass
     - pass (bank 0 SRAM 1, a7 bit 46; bank 3 SRAM 0, 3c bit 0)
   * - G2
     - bank placed with its first stitch
     - pass
     - not run
     - not run
     - not run
   * - G3
     - both levels placed and stitched
     - pass
     - pass, 24 chains
     - pass
     - pass (bank 0 SRAM 1, a7 bit 46)
   * - G4
     - bank after its clock tree (hold buffers and tree in the chains)
     - pass
     - not run
     - not run
     - not run
   * - G5
     - bank ``6_final.v``
     - pass
     - not run
     - not run
     - not run
   * - G6
     - top of G3 with the bank of G5
     - pass
     - pass, 24 chains
     - not run
     - not run
   * - G7
     - ``6_final.v`` of both levels from the later rebuild
     - pass
     - pass, 24 chains
     - pass
     - pass (bank 0 SRAM 1, a7 bit 46)

The flow writes the hand-off file ``scan_chains.json`` only with the final database. For G2 and G4
we wrote files of the same form from the stitch step's own report (``scan_stitch.json``), with the
flat flop count as the length and an odd count as inverting. For G3 we ran both that file and the
hand-off that ``scripts/scan_chains.py`` traces from the placed databases, and both passed::

   $ openroad -python -exit scripts/scan_chains.py esu_bank \
       build/flow/esu_bank/results/asap7/esu_bank/base/3_place.odb --out build/gatesim/stitch2/esu_bank_handoff.json
   $ openroad -python -exit scripts/scan_chains.py elorn_esu \
       build/flow/elorn_esu/results/asap7/elorn_esu/base/3_place.odb \
       --bank-chains build/gatesim/stitch2/esu_bank_handoff.json --out build/gatesim/stitch2/elorn_esu_handoff.json
   $ python3 scripts/gate_sim.py all --top-netlist build/gatesim/stitch2/elorn_esu.v \
       --bank-netlist build/gatesim/stitch2/esu_bank.v --chains build/gatesim/stitch2/elorn_esu_chains.json \
       --bank-chains build/gatesim/stitch2/esu_bank_chains.json --out build/gatesim/stitch2
       chain    in           out           expected  measured  inverts  measured  result
       chain0   scan_in[0]   scan_out[0]   1119      1119      yes      yes       pass
       chain11  scan_in[11]  scan_out[11]  1118      1118      no       no        pass
       chain23  scan_in[23]  scan_out[23]  1118      1118      no       no        pass
       op_ready low for 5129 cycles during BIST
       macro  1 (bank 0 SRAM 1): done 1 fail 1 address a7 bit 46 signature e27174b8  as expected
   GATE SIM PASS
   $ python3 scripts/gate_sim.py scan --top-netlist build/gatesim/stitch2/elorn_esu.v \
       --bank-netlist build/gatesim/stitch2/esu_bank.v --chains build/gatesim/stitch2/elorn_esu_handoff.json \
       --bank-chains build/gatesim/stitch2/esu_bank_handoff.json --out build/gatesim/stitch2
   GATE SIM PASS

The tracer itself reported failures on the top (hops up to 142.5 um at this stage), which are its
own check and do not touch the flush.

All 24 top chains gave their planned length (1,119 for chains 0 to 10 and 1,118 for the rest),
and the four bank chains gave 763, 763, 762 and 762. Chain 0 holds the falling-edge TDO flop and
the TCK-branch flops and measures the same as the others. A second seed (``--seed 7``) also passed.
The top bench takes about 9 minutes to build with 3 jobs and 15 s to simulate BIST, and the bank
bench about 2 minutes. A build is reused while its sources are unchanged.

For G5 and G6 the bank's hand-off was traced from its ``6_final.odb`` in the same way. The BIST
part of G6 stopped with ``ERROR: [Errno 2] No such file or directory`` because the flow removed
the bank's ``6_final.v`` while it rebuilt the bank. The driver now copies the netlists and
hand-off files into ``inputs/`` under its output folder before it starts, so that a run sees one
version of each.

G7 ran on copies of both final netlists, with hand-off files traced by ``scripts/scan_chains.py``
from the copied ``6_final.odb`` files, because the flow does not write ``scan_chains.json`` yet::

   $ python3 scripts/gate_sim.py all --top-netlist build/gatesim/final/top_copy/6_final.v \
       --bank-netlist build/gatesim/final/bank_copy/6_final.v \
       --chains build/gatesim/final/handoff/elorn_esu_scan_chains.json \
       --bank-chains build/gatesim/final/handoff/esu_bank_scan_chains.json --out build/gatesim/final
       chain0   scan_in[0]   scan_out[0]   1119      1119      yes      yes       pass
       chain23  scan_in[23]  scan_out[23]  1118      1118      no       no        pass
       op_ready low for 5129 cycles during BIST
   PASS  cell models
   PASS  scan flush esu_bank
   PASS  scan flush elorn_esu
   PASS  BIST, good memories
   PASS  BIST, fault u_bank0*u_sram1,a7,46,1, expected 1,a7,46
   GATE SIM PASS

Bench fault found
-----------------

The first BIST run on G1 failed every macro after the first::

   ERROR at 10033000 ps: BIST_CTRL captured 000000000 before reading macro 1

The bench expected Capture-DR of BIST_CTRL to show the macro being shifted in, but it loads the
select already held, as *elorn-esu ports and registers*, section TAP, gives it. The bench now
checks only that the key field captures as zero, and G1 passed with the same netlists.

Runs on bad inputs
------------------

Each check was seen to fail once.

.. list-table::
   :header-rows: 1

   * - bad input
     - driver output
     - exit status
   * - hand-off length of bank chain 2 changed from 762 to 761
     - ``chain2  scan_in[2]  scan_out[2]  761  762  no  no  FAIL``
     - 1
   * - bank netlist of G2 with the SI of ``g_set[1].g_segment[1].u_segment.sum[9]`` moved to its own QN
     - ``chain0  scan_in[0]  scan_out[0]  763  none  yes  -  FAIL``
     - 1
   * - BIST expecting address a6 for the stuck cell at a7
     - ``macro  1 (bank 0 SRAM 1): done 1 fail 1 address a7 bit 46 signature e27174b8  WRONG``
     - 1
   * - simulation time-out of 5 s
     - ``ERROR: time-out after 5 s: ...Velorn_esu_gate_tb ... +test=bist``
     - 1
   * - no hand-off file
     - ``ERROR: scan hand-off file not found: build/flow/esu_bank/results/asap7/esu_bank/base/scan_chains.json``
     - 1

The commands were::

   $ python3 scripts/gate_sim.py scan --level esu_bank --top-netlist build/gatesim/place/elorn_esu.v \
       --bank-netlist build/gatesim/stitch/esu_bank.v \
       --bank-chains build/gatesim/stitch/esu_bank_chains_wrong_length.json --out build/gatesim/stitch
   $ python3 scripts/gate_sim.py scan --level esu_bank --top-netlist build/gatesim/place/elorn_esu.v \
       --bank-netlist build/gatesim/broken/esu_bank.v --bank-chains build/gatesim/broken/esu_bank_chains.json \
       --out build/gatesim/broken
   $ python3 scripts/gate_sim.py bist --top-netlist build/gatesim/place/elorn_esu.v \
       --bank-netlist build/gatesim/place/esu_bank.v --out build/gatesim/place --expect-fault 1,a6,46
   $ python3 scripts/gate_sim.py bist --top-netlist build/gatesim/place/elorn_esu.v \
       --bank-netlist build/gatesim/place/esu_bank.v --out build/gatesim/place --timeout 5
   $ python3 scripts/gate_sim.py scan --top-netlist build/gatesim/place/elorn_esu.v \
       --bank-netlist build/gatesim/place/esu_bank.v --out build/gatesim/place

Not checked
-----------

- The flow writes no ``scan_chains.json`` yet, so the driver's defaults
  (``python3 scripts/gate_sim.py all``) stop with a missing hand-off file. G7 passed the traced
  files explicitly.
- G7 ran one seed only. The runs on bad inputs were made on the placed netlists, not on G7.
- The simulation has no delays, so it says nothing about hold in shift or about the lockup
  latches' timing. Those are left to static timing in the shift mode.
- Capture cycles (``scan_en`` low in test mode) are not simulated.

Latch outputs delayed (A6 netlists)
-----------------------------------

The flush of A6's final netlists measured chain 0 at 1,117 for its 1,118 elements. In chain 0 the
TAP's falling-edge TDO flop follows bank 0's closing lockup latch (DLLx1, open while clk is low).
Static timing in shift mode gives the hold check from the latch's opening at the falling edge to
that flop +64.6 ps at FF, so in silicon the flop takes the value the latch held through the high
phase and is a full stage. The Yosys latch model updates at once (``always @*`` with a blocking
assignment), so at zero delay the latch's new value reached the flop in the same time step. The
models written from Liberty now give every latch output a 1 ps delay (``#1ps``: the models take
the benches' 1 ns unit, and a bare ``#1`` would have outlasted the BIST clock). Flops update by
non-blocking assignment and are left without delay; with every flop delayed as well, one BIST run
took 1,359 s against 15 s.

::

    cell models: 576 from Liberty (18 latches with a 1 ps output delay), 30 clock gates, ...
    chain0   scan_in[0]   scan_out[0]   1118      1118      no       no        pass
    ...
    chain23  scan_in[23]  scan_out[23]  1117      1117      yes      yes       pass
    PASS  scan flush elorn_esu

The rewrite stops with an error when a latch model's output has no single ``assign`` to delay,
seen on ``tests/cases/cell_models_latch_without_assign.v``::

    gate_sim.CheckError: tests/cases/cell_models_latch_without_assign.v: output Q of latch model
    DLLx1_ASAP7_75t_R has 0 assigns, expected 1

The run was ``python3 scripts/gate_sim.py scan --level elorn_esu --out
build/gatesim/latch_delay_scan --jobs 2`` on A6 and B10. The bank's flush and BIST were run with
every flop and latch delayed and passed (bank flush, BIST on good memories); with only the latches
delayed they run again in the clean rebuild's ``make signoff``.

Current RTL: the bank's final netlist and the synthesized top (run E2)
----------------------------------------------------------------------

Run E2 (the RTL with the TAP's falling-edge update registers and the BIST results cleared only at
a start) had a routed bank and a synthesized top, but no routed top, when these ran in its build
folder at 02a43c5::

    python3 scripts/gate_sim.py scan --level esu_bank --jobs 1 \
        --top-netlist build/flow/elorn_esu/results/asap7/elorn_esu/base/1_2_yosys.v --out ...
    python3 scripts/gate_sim.py bist --jobs 2 \
        --top-netlist build/flow/elorn_esu/results/asap7/elorn_esu/base/1_2_yosys.v --out ...

The bank's flush passes on its ``6_final.v`` (chains of 763, 763, 762 and 762 flops, the first two
inverting, as ``scripts/scan_chains.py`` reads them). BIST on the synthesized top with six final
banks passes: every macro reads done, fail 0 and signature ``7783020f`` on good memories, the
fault at ``u_bank0*u_sram1``, a7, bit 46 is reported as expected, and ``op_ready`` is low for
5,135 cycles in each run. The synthesized top has no scan chains, so its flush, and both
simulations on the routed top's netlist, have not run on the current RTL.
