Hand-off build on runs B10 and A6
=================================

``make handoff`` ran on B10 and A6 (flow of 00bf39c, finish of dfc3128) from the sign-off
extractions of both levels, at commit 239092d's scripts with ``-j3``. The checker passed every
item::

    check_handoff: PASS (0 of 47 failed)

.. list-table:: Views (KB)
   :header-rows: 1

   * - view
     - ``elorn_esu``
     - ``esu_bank``
   * - GDS (the top's with the six banks merged)
     - 191,790
     - 51,752
   * - LEF
     - 116
     - 71
   * - Verilog without / with supply pins
     - 18,013 / 30,932
     - 5,584 / 9,334
   * - Liberty, each of SS, TT and FF
     - 443
     - 319
   * - SPEF, each corner
     - 136,944
     - 57,506
   * - SDC, each mode
     - 346 to 349
     - 196 to 207
   * - scan chains, JSON / CSV
     - 4,884 / 3,024
     - 532 / 315

The top's LEF fell from 13.7 MB (first hand-off trial on A5) to 116 KB, now that the top has VDD
and VSS ports on its M9 straps instead of every grid shape as power pins.

The top's timing model against flat timing of the same run (model less flat, ps):

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - FF
   * - clock to output (114 arcs)
     - -33.5 to -0.5
     - -15.7 to -0.3
   * - setup (566 arcs)
     - -233.2 to +0.1
     - -191.9 to 0.0
   * - hold (566 arcs)
     - -1.4 to +156.6
     - -0.6 to +51.0

The largest setup and hold differences are on ``scan_in[13]``, whose path into bank 3 the model
carries with the bank's own arcs and the SDC's one-shift-period bound, so the two sides do not
time the same check there. This was not traced further. The clock-to-output arcs are optimistic in
the model by up to 33.5 ps at SS, because ``write_timing_model`` leaves out the wire after the last
cell on each output; the integration notes should warn of it, and they do not yet.

Bank model against the bank's own timing (run E2)
-------------------------------------------------

``scripts/handoff_compare.py --level esu_bank`` sets the bank's hand-off model beside timing of
the bank's netlist alone with its SPEF, in the bank SDC's view mode; ``make handoff`` runs it at
each corner (``esu_bank_model_vs_flat_*``). On run E2's bank (views built by ``make`` in E2's
build folder at 2d1eecd, the script of the commit that adds it)::

    esu_bank slow: model less flat, ps
    check             arcs  min diff  max diff mean diff  largest at
    clock_to_output    139     -20.4      -0.5      -2.9  digit[33] (clk rise)
    hold               298      -0.0       0.0      -0.0  ring_in_pass_carry[3] (clk rise)
    setup              298      -0.0       0.0      -0.0  port_chunk[108] (clk rise)
    0 arcs only in the model, 0 only in flat timing

Typical and fast read the same, with clock-to-output at most -13.6 and -10.1 ps. The four
``scan_in`` pins have setup and hold arcs on the rising edge of clk that agree within 0.1 ps (SS:
setup 21.9 to 98.9 ps, hold -56.6 to +13.9 ps). The check fails on a model that lacks arcs which
flat timing has; ``tests/cases/handoff_model_without_scan_in.sh`` (``make
check-handoff-model-selftest``) takes ``scan_in[0]`` out of the slow model, and on E2's views::

    0 arcs only in the model, 2 only in flat timing
    handoff_compare: esu_bank slow: the model lacks 2 arcs of flat timing
    handoff_model_without_scan_in: the compare failed on the model without scan_in[0], as it should
