Wire RC of the flow's estimate against B9's extraction
======================================================

The flow estimates wires with the platform's ``setRC.tcl``: per-layer values once global routing
exists, and the ``set_wire_rc`` averages before it. Sign-off extracts the routed bank with OpenRCX
and the kit's ``rcx_patterns.rules``. On B9 it reads 20 pins over the 320 ps slew limit at SS, worst
365 ps, where repair at global route had met them. We fitted per-layer R and C to B9's extraction
and timed the failing pins with the extracted, the platform and the fitted parasitics.

All 20 pins are loads of one net, ``u_pass_stage/net1813``. It is driven by
``u_pass_stage/place1818`` (BUFx6f) and has 57 loads in a column about 50 um tall, with 124 um of
wire. Nineteen of the pins are in ``u_pass_stage``, and the twentieth is ``clone8534/A`` at the
bank's top level.

Fit
---

``scripts/fit_wire_rc.py`` takes every routed net of the sign-off database except power and
ground, and sums its wire length on each layer and its vias on each cut from the database's wires.
The total capacitance (coupling included) and the total resistance of each net come from the SPEF.
Per-layer C and R are fitted by non-negative least squares, separately for signal and clock nets.
The vias stay at the platform values, which are also the values the extraction was given, and the
fit subtracts their resistance before fitting the layers. A second fit with the vias left free
serves only as a check. The file is written from the signal fit::

    openroad -python -exit -threads 4 scripts/fit_wire_rc.py \
        build/signoff/esu_bank/layout/final.odb build/signoff/esu_bank/parasitics/SS.spef \
        --run "esu_bank run B9" --out flow/scripts/wire_rc.tcl

    35577 routed nets, 35161 signal and 416 clock nets fitted
    vias carry 54.6% of the extracted resistance
    c_platform  R2 0.9878  rms 0.2971  median |err| 12.03%  p90 |err| 27.74%  bias -4.76%
    c_fit       R2 0.9909  rms 0.2567  median |err| 10.85%  p90 |err| 31.16%  bias -0.33%
    r_platform  R2 0.9869  rms 0.08039  median |err| 7.02%  p90 |err| 14.98%  bias +9.59%
    r_fit       R2 1.0000  rms 0.003936  median |err| 0.66%  p90 |err| 1.30%  bias -0.12%

.. list-table:: Signal nets of B9 (R in ohm/um, C in fF/um; the Tcl file holds R in kohm/um)
   :header-rows: 1

   * - layer
     - share of length
     - R platform
     - R fitted
     - C platform
     - C fitted
   * - M2
     - 23.2%
     - 46.2
     - 31.6
     - 0.185
     - 0.201
   * - M3
     - 36.6%
     - 36.3
     - 31.9
     - 0.154
     - 0.166
   * - M4
     - 28.4%
     - 20.3
     - 18.3
     - 0.189
     - 0.194
   * - M5
     - 7.5%
     - 19.3
     - 19.0
     - 0.172
     - 0.147
   * - M6
     - 4.2%
     - 11.9
     - 12.0
     - 0.176
     - 0.187
   * - ``-signal`` average
     - 
     - 32.3
     - 26.2
     - 0.173
     - 0.181
   * - ``-clock`` average
     - 
     - 51.4
     - 25.9
     - 0.145
     - 0.170

M1 carries no routed length (its wires are only via landings) and M7 none at all, because the bank
routes up to M6. Both keep the platform values. The fitted R follows the resistance of the
extraction rules (29.7, 31.3, 18.0, 19.0 and 11.9 ohm/um on M2 to M6) to within 6.3%, and the
platform's M2 and M3 values are 46% and 14% above the fitted ones. The platform's C is 4.8% low over
all signal nets. The C fit leaves a median error of 11% per net, which is the spread of the coupling
to neighbours that no per-layer value can follow.

.. list-table:: Total C of signal nets by their longest layer, extracted over predicted
   :header-rows: 1

   * - layer
     - nets
     - platform
     - fitted
   * - M2
     - 15376
     - 1.036
     - 0.962
   * - M3
     - 16000
     - 1.066
     - 1.002
   * - M4
     - 3012
     - 1.052
     - 1.019
   * - M5
     - 518
     - 0.962
     - 1.051
   * - M6
     - 255
     - 1.065
     - 1.022

With free vias the fit gives 17.5 to 17.8 ohm on V1 to V3 and 12.2 ohm on V4 and V5, within 4% of
the platform's 17.2 and 11.8 ohm, so the file keeps the platform values. Vias carry 55% of the
extracted resistance of the signal nets, about 32 ohm per um of routed wire against 26 ohm/um in
the wire itself.

The ``-signal`` average weighs the fitted layers by the signal nets' own mix of length. The
``-clock`` average comes from the clock nets' fit in the same way. Although the platform's
global-routing settings put clock nets on M4 and above, 57% of their routed length lies on M2 and
M3, and the average includes it. Over M4 to M6 alone it would be 18.5 ohm/um and 0.152 fF/um. Note
that ``pre_cts.tcl`` and ``post_cts.tcl`` set ``set_wire_rc -clock -layer M5``, which replaces the
``-clock`` line during the tree steps.

Failing pins
------------

Each model was timed in one openroad session on B9's sign-off database, with the SS libraries of
sign-off's func/SS session, ``constraints/esu_bank/func.sdc`` (``::clock_tree_built`` set,
``SIGNOFF_CORNER`` SS, ``SIGNOFF_MODE`` func) and propagated clocks. The SDC was read before the
parasitics, as sign-off does. The parasitics were then either the extraction or an estimate::

    read_spef build/signoff/esu_bank/parasitics/SS.spef

    source $FLOW_HOME/platforms/asap7/setRC.tcl        ;# or flow/scripts/wire_rc.tcl
    estimate_parasitics -global_routing

The database holds the global-routing guides (``grt::have_routes`` returns 1), so the estimate is
the global-routing one. The extracted run gives the sign-off report to the last digit.

.. list-table:: Slew at SS (ps); limit 320 ps
   :header-rows: 1

   * - pin
     - extracted
     - estimate, platform
     - estimate, fitted
     - fitted with layer R × 1.8
   * - ``clone8534/A``
     - 365.2
     - 258.0
     - 224.0
     - 348.4
   * - ``u_pass_stage/place1817/A``
     - 365.1
     - 257.8
     - 223.9
     - 348.1
   * - ``u_pass_stage/_4595_/A2``
     - 362.0
     - 256.2
     - 222.8
     - 346.2
   * - ``u_pass_stage/_4586_/A2``
     - 360.7
     - 255.1
     - 222.0
     - 344.7
   * - ``u_pass_stage/_4619_/A2``
     - 358.4
     - 253.5
     - 220.9
     - 342.6
   * - ``u_pass_stage/_4636_/A2``
     - 356.8
     - 251.6
     - 219.4
     - 340.1
   * - ``u_pass_stage/_4645_/A2``
     - 355.0
     - 250.5
     - 218.6
     - 338.8
   * - ``u_pass_stage/_4610_/A2``
     - 354.5
     - 250.7
     - 218.8
     - 339.1
   * - ``u_pass_stage/_4659_/A2``
     - 352.8
     - 248.2
     - 216.5
     - 335.2
   * - ``u_pass_stage/_4670_/A2``
     - 352.6
     - 249.3
     - 217.5
     - 336.8
   * - ``u_pass_stage/_4694_/A2``
     - 348.9
     - 245.2
     - 214.0
     - 330.8
   * - ``u_pass_stage/_4718_/A2``
     - 345.4
     - 243.2
     - 212.3
     - 327.5
   * - ``u_pass_stage/_4685_/A2``
     - 343.8
     - 241.5
     - 210.8
     - 325.0
   * - ``u_pass_stage/_4709_/A2``
     - 343.7
     - 241.3
     - 210.6
     - 324.8
   * - ``u_pass_stage/_4743_/A2``
     - 337.8
     - 237.5
     - 207.2
     - 319.1
   * - ``u_pass_stage/_4733_/A2``
     - 334.6
     - 235.6
     - 205.6
     - 316.4
   * - ``u_pass_stage/_4757_/A2``
     - 328.9
     - 233.6
     - 203.8
     - 313.1
   * - ``u_pass_stage/_4766_/A2``
     - 327.8
     - 232.2
     - 202.6
     - 310.7
   * - ``u_pass_stage/_4780_/A2``
     - 323.7
     - 230.0
     - 200.6
     - 307.0
   * - ``u_pass_stage/_4789_/A2``
     - 321.8
     - 228.4
     - 199.3
     - 304.5

The platform estimate reads 93 to 107 ps under the extraction on these pins, and the fitted file
reads another 29 to 34 ps lower. With ``-placement`` instead of global routing the worst pin reads
195 ps with the platform file and 171 ps with the fitted one. The fitted file cannot bring these
pins within 10 ps of the extraction, and neither can any other per-layer values, for the reason
below.

The net's capacitance is not the problem. Its wire C is 23.9 fF extracted, 21.7 fF in the platform
estimate and 23.5 fF in the fitted one. Its resistance is. From the driver to ``_4595_/A2`` the
extraction has 5.06 kohm, against 3.71 kohm in the platform estimate and 3.04 kohm in the fitted
one. Walking that path through the routed wire gives 87 um of wire (2.55 kohm at the fitted
values) and 148 vias (2 on V1, 100 on V2, 36 on V3, 10 on V4, together 2.49 kohm), which matches
the SPEF path to 0.4%. The vertical run is on M3 and drops to M2 about 50 times for short jogs,
mostly 0.07 to 0.6 um long, each costing two V2 vias. The fitted estimate has about the same wire
on that path (2.62 kohm) but only 24 vias (0.41 kohm), because global routing knows nothing of
the jogs. The 2.1 kohm the estimate lacks is via resistance of the detailed route.

The last column of the table shows what it would take. Scaling every fitted layer R by 1.8 brings
the path to 5.1 kohm and the pins to 15 to 19 ps under the extraction. The same file then flags 32
pins over the limit, and it overstates the resistance of the other nets. We compared each net's
resistance from driver to farthest sink, and its total C, between the extraction and the estimates
(written with ``estimate_parasitics -spef_file``):

.. list-table:: Extracted over estimated, summed over the signal nets of each fanout
   :header-rows: 1

   * - fanout
     - nets
     - path R, platform
     - path R, fitted
     - path R, fitted × 1.8
     - C, platform
     - C, fitted
   * - 1
     - 20040
     - 0.871
     - 1.011
     - 0.684
     - 0.806
     - 0.772
   * - 2 to 4
     - 12896
     - 0.983
     - 1.173
     - 0.774
     - 0.892
     - 0.836
   * - 5 to 15
     - 1688
     - 1.109
     - 1.321
     - 0.798
     - 0.979
     - 0.932
   * - 16 to 31
     - 368
     - 1.179
     - 1.417
     - 0.849
     - 1.011
     - 0.948
   * - 32 and more
     - 169
     - 1.257
     - 1.547
     - 0.934
     - 0.922
     - 0.855

The global-routing estimate falls further short on path resistance as fanout grows, and it puts more
capacitance than the extraction on short nets, as expected from guides measured in whole GCells
(0.57 um here). The platform's high M2 and M3 resistance happens to offset part of the first effect.
Per-layer values scale every net alike, so they can correct the layer constants (as the fitted file
does) but not a bias that depends on fanout. Setting the fitted file would make repair more
optimistic on exactly the nets that fail.

Fix
---

The flow keeps the platform's wire RC, and the fitted file is not kept in the repository (the
generator writes it wherever ``--out`` says). The cause is the fanout, so the flow's own SDC mode
now sets ``set_max_fanout 24``, and repair splits every net above it before routing, where the
estimate is close. The sign-off modes set no fanout limit of their own. The effect is measured on
the next bank run, B10.

Not checked
-----------

- No flow run used the fitted file, so its effect on repair, setup and hold is not known.
- The estimates were made on B9's final database and its stored guides, not on the flow's own
  global-route database, and with ``func.sdc`` rather than the flow's SDC.
- Only SS was timed. The TT and FF parasitics of B9 are byte-identical to SS, so the fit carries no
  corner dependence.
- The fit covers one block and one run. M1 and M7 have no data, and the ``-signal`` and ``-clock``
  averages were not compared with extracted parasitics at the placement stage.
- Coupling capacitance was counted to ground at its full value, as ``read_spef`` does by default.
