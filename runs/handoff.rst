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
