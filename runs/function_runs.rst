Bench, coverage and mutant runs
===============================

These runs took the RTL from its first integration to a bench that passes at both levels. All
were made with ``signoff run --only`` or with the bench built by Verilator as sign-off builds it.

Negative elements
-----------------

The first integrated bench run failed every vector with a negative element, while every vector of
positive elements passed::

   result 36: [1.5, -1.5] RNE, expected 0000000000000000, got c2cffffffffffe80
   result 38: [2^-1074, -2^-1074], expected 0000000000000000, got 83d0000000000000

Each error was one unit at the LSB of the segment above the element's high chunk. The aligners
sent negative chunks already complemented, and the bank complemented them again at its port
register, so a negative chunk was added as its plain value while K still took the -1. The
specification has the bank complement the chunk. We removed the complement from
``esu_align_column`` (commit 1acc163), and ``test=directed`` and ``test=random`` passed.

MISR fold
---------

The TAP runs read the same signature from every good macro as from a memory stuck at all ones.
The first MISR folded each read word as ``rd[63:32] ^ rd[31:0]``, and every March word (all zeros,
all ones, ``5555...`` and ``AAAA...``) has equal halves, so every good read fed zero and the
signature only counted reads. The MISR now steps twice per word, low half first (commit 6525303).
The good signature is ``32'h7783_020F`` and the all-ones memory gives ``32'h9DBE_F360``.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - all modules
     - control logic
     - survivors of note
   * - first
     - 5dc189e
     - 25 of 30 (26 needed)
     - 16 of 20
     - MBIST fail-bit search, segment resolve carry of two, drain pick, LRU victim, digit bus reset
   * - after the faulty-cell SRAM model
     - 78db321
     - 29 of 30
     - 18 of 20
     - digit bus valid reset; rounder ``aligned_valid``; a clock-gate enable stuck at 1

On the final RTL (commit 205b06c, the CI run before the stop) the draw moved with the RTL text:

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors
   * - ``elorn_esu``
     - 27 of 30
     - 17 of 20
     - fail-bit and fail-address logic of the engines in banks 4 and 5 (the faulty cell sits in bank 0),
       an engine restart, the resolve's carry count in a park, the digit bus valid reset, the
       rounder's ``aligned_valid``
   * - ``esu_bank``
     - 26 of 30
     - 20 of 20
     - a bit of the pending drain merged by the pass (two mutants), the drain value, and the restore
       index of set 1, segment 2

The bank's draw passes with no mutant to spare. The restore-index and pending-drain survivors are
gaps of the bench: it seldom restores a context into set 1 with different words in segments 2 and
3 of bank 0, or passes a set with a pending drain in one given segment. They need directed cases
next.

The fail-bit mutant needed a failing memory. ``tb/fakeram_256x64_model.sv`` overwrites on write
(the kit's model ORs the new word into the old one) and takes one stuck-at cell by plusarg, and
``test=bistfault`` checks that BIST_STATUS reports that macro's address and bit and a signature
other than the good one. The remaining survivors change no result: a valid bit that is reset
anyway by its input stage within the 8-cycle reset, a register that only holds a stale value,
and a clock enabled more often than needed. The resolve's carry of two needs S + C + P of one
segment to reach 2^57, which no input sequence that we found reaches, so that line stays
uncovered.

Coverage at commit 78db321 is 99.5% of lines and 99.1% of branches. The throughput and latency
figures are 800 and 400 elements per 100 cycles and 93 cycles, unchanged since the first passing
run.

Bench for the draw at commit 13fc037
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On commit 13fc037 the draw left seven survivors at the top and one in the bank. We extended two
runs of the bench (commit 41f74ea) and made both draws again with ``signoff run --only
design,bench,coverage,mutants``:

- ``+sram_fault`` of the SRAM model takes a list of stuck cells separated by semicolons, and one
  entry reads as before. The bench reads the same list, takes each macro from the bank and SRAM
  numbers of its pattern, and steps through the March C- reads to find the first failing address
  and its lowest failing bit. ``test=bistfault`` now sets six cells: the old one in bank 0, bit 17
  of a word in bank 5's SRAM 1, two cells of bank 4's SRAM 1 where the one at the higher address
  fails first, and two bits of one word in bank 3's SRAM 0.
- ``test=contexts`` ends with twelve contexts taken three at a time, so that every beat parks a
  set and restores into it, and both sets take restores. Each vector cancels down to one small
  element, so an error in any parked word shows in the result. Bank 4 takes large positive
  chunks, so that parks find S + C of a segment at 2^56 or more with a small count.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - 13fc037
     - 41f74ea
   * - ``elorn_esu``
     - all modules
     - 26 of 30
     - 28 of 30
   * - ``elorn_esu``
     - control logic
     - 17 of 20
     - 18 of 20
   * - ``esu_bank``
     - all modules
     - 29 of 30
     - 29 of 30
   * - ``esu_bank``
     - control logic
     - 20 of 20
     - 20 of 20

``test=bistfault`` catches the fail-bit search of bank 5 (survivor 7) and the fail-address
capture of bank 4 (survivor 102)::

   faulty macro 11: done 1 fail 1 address 3b bit 0 signature 343f0b80, expected address 3b bit 17
   faulty macro 9: done 1 fail 1 address 00 bit 9 signature 41b100bb, expected address 5f bit 9

``test=contexts`` catches bit 5 of the count stuck at 1 in bank 4's high park resolve
(survivor 14), with four wrong results.

The five survivors left change no output that the interface defines, for any input within the
specification:

- LRU victim (top 17). With two sets, ``set_older`` is antisymmetric from reset on, because each
  grant writes both entries. The extra victim bit of set 1 therefore appears only when set 0 is a
  victim as well, and the lowest index wins, so the victim set is unchanged.
- Digit bus valid without its reset (top 27). The spine stage is reset, so the bus valid is low
  from the second cycle of reset. The normalizer is in reset when it sees the first cycle's valid,
  so its digit count stays at zero, and the first digit of the next pass rewrites whatever it
  loads then. Only an ``rst_n`` shorter than two cycles would show it, and the minimum is 8.
- Rounder ``aligned_valid`` stuck at 1 (top 95). The result register then reloads every cycle
  from the aligned registers, which change only with ``sum_valid``. The two differ only after a
  reset that catches a sum in the first stage, and then only in ``res_data``, ``res_flags`` and
  ``res_ctx`` while ``res_valid`` is low, which the interface leaves free.
- ``check_read`` of bank 2's engine without its restart (top 110). It can keep one read across a
  restart. A start comes only when all six engines are done, so no read is in flight. Since the
  results clear only at a start, the read kept across a reset can set fail in the results of the
  stopped run, but the reset has cleared done, so BIST_STATUS reads zeros, and the next start
  clears fail before any done. The draw at 8cb46c7 still finds it (28 of 30 and 18 of 20 at the
  top, 29 of 30 and 20 of 20 in the bank, ``make check-mutants``).
- Restore index of set 1, segment 2 (bank 20). The stuck bit reads index 0 as 2, so restore step 0
  loads segment 2 with the word at 4c, and step 2 loads the right word two cycles later. Nothing
  reads the set in between, because its first deposit comes three cycles after step 3 and no
  drain lands on a set while it is restored. The note above took this mutant for step 3 and words
  that differ between segments 2 and 3. A trace of the bank's restore under the mutant shows the
  load at step 0.

Coverage reads 99.8% of lines and 99.1% of branches at the top (99.4% and 98.9% on 13fc037) and
99.5% and 98.5% in the bank (98.4% and 97.8%). The cells of bank 3's SRAM 0 cover the fail capture
of SRAM 0 in ``esu_mbist``. The twelve runs take 4.1 s at the top and 4.0 s for the bank, as
sign-off measures them (4.5 s and 3.7 s on 13fc037, and the figure moved by up to 0.7 s between
our runs). The throughput and latency figures are unchanged. Sign-off's gate-level simulation
runs this bench on run D2's synthesized and final netlists and passes at both levels (24 of 24
items each; runs/closure.rst, section Clean rebuild D2).

TAP update edge and BIST results across rst_n
---------------------------------------------

The RTL up to 6e0bea1 had two faults in the BIST control path. The start toggle flipped on the rising edge of TCK that leaves Update-DR, so a TCK
stopped low after Update-DR started nothing, and an update that fell during ``rst_n`` started a
run at the next rising edge, after the reset. And ``rst_n`` cleared the BIST results a few clk
cycles after done, while the TCK side still saw done through its synchronizer, so a capture in
that window read done with signature ``FFFF_FFFF``.

The bench carries both as new cases in existing runs, since sign-off takes twelve runs at most:
``test_tap_update`` at the end of ``test=tap`` and ``test_status_reset`` at the end of
``test=tapreset``. Run on their own (``+test=tapupdate``, ``+test=statusreset``) against the RTL
before 8cb46c7 they fail::

    ERROR at cycle 1401: no BIST start within 200 cycles of Update-DR with TCK stopped (macro 0)
    ERROR at cycle 82410: BIST started from an Update-DR 900 cycles before rst_n rose
    BENCH FAIL (12 errors)
    ERROR at cycle 22338: BIST_STATUS captured 8000ffffffff near rst_n, expected 0 or 80007783020f
    BENCH FAIL (13 errors)

and pass on 8cb46c7. ``test_tap_update`` stops TCK low in Update-DR at ten phases against clk:
``op_ready`` falls at the fourth rising edge of clk after the falling TCK edge at every phase and
stays low for 5,136 cycles, the run completing with TCK stopped. It also puts the update 900
cycles before the end of a 2,000-cycle ``rst_n``, and twice with a slow TCK that keeps running,
and no run follows. ``test_status_reset`` pulses ``rst_n`` at offsets of 0 to 47 clk cycles
before the capture, every fourth offset in one run (the seed picks the phase), and with TCK
stopped in Capture-DR over the reset, and accepts zeros or the run's own good result. Before the
change offsets 5 to 44 read ``8000_FFFF_FFFF``. With a stuck cell injected by hand the capture
reads the run's own result.

The start now comes half a TCK period earlier, inside the bench's ``tap_dr``, so
``test_tap_reset`` and ``test_bist_fault`` read op_ready's low time from its own fall
(``ready_low_since``) instead of from the return of ``tap_dr``; they read 5,118 and 5,119 cycles
against the 5,120 bound before that, and the gate-level bench counts the same way.

Coverage at 8cb46c7 reads 99.8% of lines and 99.1% of branches at the top and 99.5% and 98.5% in
the bank. The twelve runs take 12.5 s at the top and 10.0 s for the bank, as sign-off measured
them on a machine shared with a flow run.

Not run
-------

Gate-level simulation was once run only on an early synthesized netlist from before the fix of the
negative elements, where it failed as that RTL did. Since then sign-off's ``gatesim`` runs the bench
on every level's synthesized and final netlists.
