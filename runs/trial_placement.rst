Trial placement of the bank and the top
=======================================

We took both levels through global and detailed placement at 943 ps on the SS corner, timed them
with placement parasitics, and judged the top's routability by a global route of the placed cells
(M2 to M7 with the platform's 0.25 layer adjustment). Nothing was taken through the clock tree or
detailed routing, so there is no DRC count yet. Each run is named by the commit of the repository
and by whether ``rtl/`` had local changes at the time.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level
     - RTL state
     - What changed
   * - T1
     - ``esu_bank``
     - 5e79442, ``rtl/`` not yet committed
     - first pass
   * - T2
     - ``elorn_esu``
     - 5e79442, ``rtl/`` not yet committed
     - first pass, spine 32.13 um
   * - B1
     - ``esu_bank``
     - 1acc163, ``rtl/`` clean
     - rebuilt, same netlist as T1
   * - A1
     - ``elorn_esu``
     - 6043257, ``rtl/`` clean
     - spine 54 um, LVT and RVT only, placement density 0.40
   * - B2
     - ``esu_bank``
     - 5dc189e, bank files in ``rtl/`` modified
     - new pass stage, park unit and segments, old outline
   * - B3
     - ``esu_bank``
     - 5dc189e, bank files in ``rtl/`` modified
     - outline resized to the new cell area
   * - A2
     - ``elorn_esu``
     - 5dc189e, ``rtl/`` modified (``elorn_esu.sv`` too)
     - B3's views, spine 54 um, LVT and RVT only, density 0.60
   * - B4
     - ``esu_bank``
     - 5146697, bank files in ``rtl/`` modified
     - shortened pass and park paths, B3's outline
   * - A3
     - ``elorn_esu``
     - 5146697, bank files in ``rtl/`` modified
     - A2 with B4's views

Bank
----

The bank placed without trouble in every run and routes globally with no overflow. B1 gave
exactly T1's netlist and slack. The new bank RTL came out 3.4% smaller (27,709 cells and
3,628 um2 in synthesis, against 29,831 and 3,756), which left B2 at 49.5% and outside the
floorplan check's 53 +/- 2.5%. We set the outline's cell area to the new figure, so B3's die is
118.10 x 88.02 um and its placement reads 50.6%. The 5% that the outline keeps for the SDFH swap is
still empty, since no scan flop is swapped in yet.

B4 took the bank RTL with the shortened pass and park paths. It synthesizes to 29,415 cells and
3,752 um2 and places at 51.8% in B3's outline, which we kept so that the top's outline holds while
the bank RTL settles. Setup fails by 136 ps in B4 (119 ps in B3, 83 ps in T1), and all 129
failing endpoints are in ``u_pass_stage`` (``partial_sum``, ``partial_carry``, ``count_in``)::

   u_pass_stage/partial_sum[41]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  897.24 1032.85 -135.60 (VIOLATED)
   u_pass_stage/partial_sum[47]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  897.21 1030.96 -133.75 (VIOLATED)

The worst paths of B3 and B4 start at a ring input (``ring_in_pass_valid``, ``ring_in_pass_index``)
and pass 15 cells before ``partial_sum``. The ring budget leaves 443 ps from the pin, because
the plan (section Pipeline) has each hop enter a register with only wire ahead of it.

The views for the top are written by ``make -f flow/flow.mk bank-views`` in three sessions, one for
each corner, and copied to ``build/views``.

Spine overflow at the top
-------------------------

T2's global route overflowed on the horizontal layers only, along the western two thirds of the
spine::

   [INFO GRT-0096] Final congestion report:
   M2              744059        297718           40.01%             4 /  0 / 664
   M4              694039        226574           32.65%             4 /  0 / 1040
   M6              440022        134893           30.66%             3 /  0 / 154
   Total          3781290        979240           25.90%            12 /  6 / 1893
   [WARNING GRT-0115] Global routing finished with congestion.

Every horizontal top wire east of the west column must run in the spine, because the banks take
M2 to M6 and M7 is upright. We counted the nets whose pins lie on both sides of a vertical cut
through the spine. In T2 the cut in the middle of the first bank column crossed 1,232 nets and the
one in the middle of the second column 1,287, against 681 where the spine leaves the west column.
About 1,120 of them follow from the RTL and the floorplan:

- the lane broadcast and its commands (552),
- the column digits on their way west (114) and the self-test results of four banks (192),
- scan and bank controls (about 40),
- the chunks for the north bank (224), because the 180-degree turn puts each port's pins at the
  other end of the column from the south bank's, and one aligner serves both.

The rest are the aligners' own nets. M4 gives 20.8 tracks per um and M6 13.5 after its straps,
so 34.3 per um, and 25.7 per um after the router's derating. The 32.13 um spine offered about 830
horizontal tracks on M4 and M6 for 1,290 nets, and the remainder was pushed onto M2 between the
cell pins. The plan's estimate of 700 wires (section Floorplan) left out the digits, the
self-test results and the mirrored chunks.

The placer also packs the spine unevenly. It puts the third column's aligners over the second
column, because their 552 broadcast inputs outnumber their 520 outputs to the banks, and it
leaves the spine over the third column almost empty. The congestion report names those nets in
the second column's hot spots::

   srcs: net:u_front_end/spine_significand\[372\] ... net:u_front_end/g_column\[2\].u_align_column/net8285 ...
   comment: capacity:21 usage:25 overflow:4
   bbox = (235.9800, 102.0300) - (236.5500, 102.6000) on Layer -

.. list-table:: Placed cell area by region (um2)
   :header-rows: 1

   * - Run
     - West column
     - Spine, column 0
     - Spine, column 1
     - Spine, column 2
     - Third column's aligners over column 1
   * - T2
     - 3,632
     - 1,765
     - 1,515
     - 451
     - 586 of 1,025
   * - A3
     - 3,578
     - 1,739
     - 1,977
     - 93
     - 964 of 1,042

Fix
---

The spine is now sized from the count in ``flow/floorplan.py``. With 1,290 nets at 70% of the M4
and M6 tracks it is 53.7 um, 54.00 um on the row grid. The die stays twice as wide as tall, so
the west column grows to 92.95 um. With B3's banks the die is 464.40 x 232.20 um, 19% more area
than T2's 424.98 x 212.49 um. The channels stay at 6 um.

A1 also lowered the placement density to 0.40 to spread the spine. A2 went back to 0.60 with the new
spine and routed just as cleanly, with 2.4% less wire (697,917 against 714,906 um) on a die 1%
smaller, so the height alone is the fix and 0.60 stays. No layer adjustment was changed. A3 repeats
A2 with B4's views, and its global route reads::

   M2             1267644        342208           27.00%             0 /  0 /  0
   M4             1188942        266298           22.40%             0 /  0 /  0
   M6              748333        105072           14.04%             0 /  0 /  0
   Total          6486242       1008659           15.55%             0 /  0 /  0

The busiest cut in A3 carries 1,385 nets (middle of the second column) in 54 um, 75% of the M4 and
M6 tracks. The third column's aligners still sit over the second column. A fence over their own
column would not lower the busiest cut by much, since the middle of the first column carries
1,205 to 1,324 in A2 and A3.

SLVT at the top was 32.9% against the limit of 28%. The top now maps to LVT and RVT only, giving
0% SLVT at the top (LVT 42.9%, RVT 57.1%) and about 15.3% flat with six B4 banks. Setup still
meets at the top, with 49 ps to spare in A3 and 12 ps in A2. A2's worst path ran from the
transport's command register to a north bank's port register in the second column, and A3's runs
from the beat queue's read select to the input's credit count.

Before and after
----------------

Timing is at SS with placement parasitics and ideal clocks, in the ``func`` mode (``mbist`` gives
the same figures, and ``shift`` and ``capture`` meet by 0.47 ns or more at the top). Utilization
counts cells, taps and macros over the core. Cells exclude taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Cell area (um2)
     - Die (um)
     - Utilization
     - WNS (ps)
     - TNS (ns)
     - Overflow
     - SLVT
   * - T1
     - 29,462
     - 3,740
     - 119.61 x 89.10
     - 50.7%
     - -83
     - -1.39
     - 0
     - 27.4%
   * - B3
     - 27,072
     - 3,598
     - 118.10 x 88.02
     - 50.6%
     - -119
     - -10.97
     - 0
     - 21.4%
   * - B4
     - 28,727
     - 3,722
     - 118.10 x 88.02
     - 51.8%
     - -136
     - -14.00
     - 0
     - 20.6%
   * - T2
     - 59,183
     - 7,362
     - 424.98 x 212.49
     - 80.3%
     - +68
     - 0
     - 1,893
     - 32.9%
   * - A1
     - 59,887
     - 7,409
     - 468.72 x 234.36
     - 66.0%
     - +34
     - 0
     - 0
     - 0%
   * - A2
     - 59,690
     - 7,389
     - 464.40 x 232.20
     - 65.7%
     - +12
     - 0
     - 0
     - 0%
   * - A3
     - 59,592
     - 7,388
     - 464.40 x 232.20
     - 65.7%
     - +49
     - 0
     - 0
     - 0%

Open points
-----------

- The congestion map of A3 reads 80 to 95% in the middle of the spine before the clock tree, hold
  repair and scan stitching. The map counts the supply grid too, so the empty west column reads
  about 60%. Detailed routing has not been tried.
- The bank misses setup by 7.5 ps in ``u_pass_stage`` after run B7 (below).
- No scan flop is swapped in or stitched, so the floorplan check fails the top's scan item and
  holds the bank's open. The bank's outline still comes from B2's synthesis (3,628 um2), and B4
  places at 51.8%.
- Hold was read at FF before any repair: -55 ps in the bank (-44 ps in B6), where the port margins come from
  delay cells after the tree, and -3 ps at the top (B4 and A3).
- The wrap of the ring now crosses up to 80 um of spine. The bank's ring budget keeps its 30 ps
  for that wire.

Ring budget (run B6)
--------------------

B4's failing paths all started at a ring input. The bank's RTL merges the pass operands (decode of
set and index, the 14:1 select and the 4:2 compression with the carry-in) in front of its ring-in
register, while the first budget split the 913 ps of a hop evenly: 480 ps for the sender's
output and 470 ps of input delay at the receiver. The sender drives ``ring_out`` straight from a
register at its east edge and needs far less, so we gave it 200 ps and the receiver 250 ps of
input delay (commit cf7f595). B6 is that commit, with the final bank RTL of commit a7b2940::

   RESULT func SS wns -0.0134 tns -0.216 hold -0.0438
   u_pass_stage/partial_sum[20]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  897.24  910.60  -13.36 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - run
     - cells placed
     - cell area (um2)
     - utilization
     - WNS func (ps)
     - TNS func (ns)
     - worst hold at FF, before repair (ps)
     - SLVT
   * - B4
     - 28,727
     - 3,722
     - 51.8%
     - -136
     - -14.0
     - -55
     - 20.6%
   * - B6
     - 28,539
     - 3,705
     - 51.7%
     - -13
     - -0.22
     - -44 (at SS, before repair)
     - 20.7%

B6 was not globally routed and the top was not placed again with its views; A3 used B4's.

Scan flops (run B7)
-------------------

B7 is B6 with every flop swapped for its SDFH twin at the floorplan by ``flow/scripts/scan_swap.tcl``
(commit ebae428). The chains are not stitched yet, so each SI is tied to its own QN::

   scan_swap: 3050 flops swapped to SDFH or SDFL, 0 plain flops left
   RESULT func SS wns -0.0075 tns -0.013 hold -0.0372
   u_pass_stage/partial_sum[52]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  884.95  892.48   -7.53 (VIOLATED)

The scan flops take 243 um2 more and bring the bank to 54.1%, inside the floorplan check's
53 +/- 2.5%, with 28,716 cells and 20.5% SLVT. Setup improved by a few ps because placement and
repair differ from run to run, not because of the swap. ``signoff run --early`` passes on B7. The
top was then placed again as run A4 (commit 205b06c), with its own 8,543 flops swapped and B7's
views, one corner to a session::

   scan_swap: 8543 flops swapped to SDFH or SDFL, 0 plain flops left
   RESULT func SS wns 0.0305 tns 0.000 hold 0.0185

A4 has 59,804 cells and 8,045 um2 of cells, no SLVT, and passes the floorplan check but for the
unstitched chains. It was not globally routed, so its overflow is not known; A3 had none.
