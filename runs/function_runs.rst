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

Not run
-------

Gate-level simulation was run once, on an early synthesized netlist from before the fix of the
negative elements, and failed as that RTL did. It has not been run on the current netlists.
