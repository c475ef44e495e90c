Bench run for the accumulator's upper bits
==========================================

The core ``--seed 3`` mutant draw left a survivor in the borrow logic of
``u_strip2.g_row[1].g_column[16].u_cell.u_real_adder``, where
``'~|high[BASE +: position]'`` over bits 17 to 19 of the real half accumulator was
stuck at 0. We added the bench run ``test=extremes,seed=12`` to
``tb/correlator_core_tb.sv`` and to the bench lists of both levels
(``designs/correlator_core.json``, ``designs/correlator_strip.json``). It was made
in two steps. At ea65dc2 it had eight blocks that take every sum to its extremes,
and the survivor stayed. At 6391436 eleven shorter crossing blocks were added, and
the survivor is caught. bdf4893 changed only how the run reports a miss.

Arithmetic
----------

Every product is even, so each cell keeps half of each sum. With ACC_WIDTH = 28 a
half accumulator has 27 bits, and a half product (``real_term``, ``imag_term``, 5
bits) lies in -9 to 9. It reaches 9 in magnitude only when both operands are
corners (I and Q both ±3), and the pair's phases decide whether the real or the
imaginary part takes it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Longest block, MAX_BLOCK_LENGTH
     - min((2\ :sup:`27` - 1) / 18 = 7,456,540, 32,768) = 32,768 samples
   * - Largest half sum
     - 9 x 32,768 = 294,912 = 2\ :sup:`18` + 2\ :sup:`15`
   * - First change of bit 17 of a half
     - 14,564 samples at ±9 (131,076)
   * - First change of bit 18
     - 29,128 samples at ±9 (262,152)
   * - Bit 19 and above
     - never, since 294,912 < 2\ :sup:`19`, so bits 19 to 26 repeat the sign

The adder forms the upper bits by carry select. On an increment each bit 5 and up
flips when every bit below it down to bit 5 is 1, and on a decrement when every
such bit is 0. The survivor's stuck term drops bits 17 to 19 from the borrow
into bit 20. A half sum that falls from 0 meets two borrows with bits 5 to 16 at
0. At -131,072 bits 17 to 19 are all 1, and the mutant clears bit 20 wrongly. At
-262,144 bit 17 is 0 and bits 18 and 19 are 1, and it sets bit 20 again. A block
that carries the sum past both ends with the right value, so only a sum stopped
between -131,072 and -262,144, or one turned back across +131,072, shows the
mutant.

Stimulus
--------

Each input of a block holds one corner, +3+3j turned by 0 to 3 quarter turns
(codes 0x5, 0x7, 0xF, 0xD). Two inputs that differ by 0, 1, 2 or 3 turns give
+18, +18j, -18 or -18j per sample, so a pair's real and imaginary sums each reach
one end of their range in a block where the pair has the right difference.

- Longest blocks: 8 blocks of 32,768 samples from a table of turns in which any
  two of the 16 inputs differ by each of the four counts in some block. Every
  cross sum then reaches ±589,824 in its real and its imaginary part, and every
  autocorrelation reaches +589,824. A pair needs four different counts, and an
  exhaustive search showed that no table of 6 blocks serves 16 inputs. We found
  no table of 7 blocks in about three hours of search, which did not finish.
- Crossing blocks: 11 blocks of 14,700 samples. The inputs marked in a second
  table are negated from sample 14,600 on. A pair that the negation does not
  split ends at ±132,300 in its half, just past 2\ :sup:`17`. A pair that it
  splits goes to ±131,400 and turns back to ±130,500. In the table every cross
  pair is split in some block with each of the four counts. One negation splits
  at most 8 x 8 = 64 of the 120 cross pairs and each pair needs four split
  blocks, so 8 blocks is the least possible. A random search found 11 and no
  table of 10.

Both tables were found by searches outside the repository. The bench marks for
each baseline which of the full sums (±589,824) and turned-back sums (±261,000,
the full value of ±130,500) its checked blocks reached, and fails if a cross
baseline misses one of the eight or an autocorrelation misses +589,824. Every
block is also compared beat by beat with the bench's model, as in the other
runs. We saw the reach check fail once, with both tables a block short (a copy
of the bench at bdf4893, built in ``build/bad2``)::

    baseline 1 (0,1) reached the sums 11111011 of 11111111
    BENCH ERROR at 4748575000 ps, core cycle 379885, ring cycle 118714: 35 baselines missed a full or turned-back sum
    BENCH FAIL

Run length
----------

.. list-table::
   :header-rows: 1

   * - Commit
     - ``test=extremes,seed=12``
     - All runs (``rtl_simulation_s``)
   * - ea65dc2, 8 longest blocks
     - 264,090 core cycles, 20.9 s
     - 45 s
   * - 6391436, with the crossing blocks
     - 427,562 core cycles (5.34 ms at 12.5 ns), 30.0 s
     - 56.0 s

Times are processor seconds from ``signoff run signoff/correlator_core.toml --only
lock,design,bench,coverage -j 3``. The machine was shared with place-and-route
jobs, and the same run varies between checks (``test=delays,seed=3`` took 7.4 s
in one and 10.9 s in the other). The other eleven runs took 26.0 s together at
6391436. The sign-off notes a total over 40 s, since gate-level runs
and mutants repeat the runs. Under a mutant each run is limited to 10 s plus five
times its own processor time, and the runs go shortest first, so the new run only
runs for a mutant that the other eleven miss. The bench entry's ``seconds`` (40)
is not read by the sign-off. The run's watchdog is 6.0 ms.

At 60ddaa2 ``signoff run signoff/correlator_core.toml --only
lock,design,bench,coverage -j 3 --out build/core_bench`` passed design, bench and
coverage (lines 98.6%, branches 97.9%), with the new run at 29.9 s and all runs
at 59.2 s. The same check of ``signoff/correlator_strip.toml`` passed (lines and
branches 100%), with the new run at 24.7 s and all runs at 43.7 s.

Mutant draws
------------

Each draw ran in a checkout of the commit named, with one of these commands (the
``--out`` folder differs by commit):

- ``signoff run signoff/correlator_core.toml --only mutants --seed 3 -j 3 --out build/mut_core_s3``
- ``signoff run signoff/correlator_core.toml --only mutants -j 3 --out build/mut_core_default``
- ``signoff run signoff/correlator_strip.toml --only mutants --seed 2 -j 3 --out build/mut_strip_s2``
- ``signoff run signoff/correlator_strip.toml --only mutants --seed 3 -j 3 --out build/mut_strip_s3``

The bars are 26 of 30 drawn over all modules and 14 of 20 in control logic, after
mutants proved equivalent or set aside are replaced. Every draw passed them.

.. list-table::
   :header-rows: 1

   * - Configuration and draw
     - Commit
     - All, caught of 30
     - Control, caught of 20
     - Survivors
   * - core, ``--seed 3``
     - 6bf6398
     - 28
     - 19
     - 16, 23, 103
   * - core, ``--seed 3``
     - ea65dc2
     - 28
     - 19
     - 16, 23, 103
   * - core, ``--seed 3``
     - 6391436
     - 29
     - 19
     - 16, 103 (23 caught by ``test=extremes,seed=12``)
   * - core, default
     - 6bf6398
     - 29
     - 20
     - 18
   * - core, default
     - 6391436
     - 29
     - 20
     - 18
   * - strip, ``--seed 2``
     - 6bf6398
     - 27
     - 20
     - 6, 9, 16
   * - strip, ``--seed 2``
     - 6391436
     - 27
     - 20
     - 6, 9, 16
   * - strip, ``--seed 3``
     - 6bf6398
     - 29
     - 17
     - 0, 100, 105, 107
   * - strip, ``--seed 3``
     - 6391436
     - 29
     - 17
     - 0, 100, 105, 107

The new run caught no other mutant first in these draws, and the core default
and strip draws came out the same before and after. Survivors by kind:

- Lost resets of stream and tag flops, which no port shows
  (``correlator_cell_stream_resets``): core 16 (``a_last_out``) and 103
  (``b_last_out``); strip 6 (``u_valid_out``), 9 (``a_valid_out``), 100 and 105
  (``b_last_out``) and 107 (``term_last``).
- Upper bits that no legal block reaches (``accumulator_adder_upper_bits``):
  core default 18, ``real_accumulator[20]`` stuck at 1 in the carry into the
  groups above bit 20; strip ``--seed 2`` 16, bits 21 and 22 dropped from the
  borrow into bit 23; strip ``--seed 3`` 0, the borrow into bit 24 stuck on. Each
  acts only when one of bits 19 to 23 differs from the sign, which needs a half
  sum of at least 2\ :sup:`19` in magnitude.
- The core ``--seed 3`` survivor 23 is caught by the new run at 6391436.

What stays open
---------------

We sorted the adder's mutants with a bit-level C model of ``accumulator_adder``
at these widths, not kept in the repository: every operator bit inverted or stuck,
run along the half-sum paths of the new run. Of the 30 mutants there that act
only when a half sum is beyond 65,536 in magnitude, the new run catches 26 in
every cross cell. The other four act only when a half sum turns back across
2\ :sup:`18`: bit 18 stuck at 1 where it enters the carry into bit 20 and into
the groups above, and stuck at 0 where it enters the borrow. A turn there needs
more than 29,128 samples one way and the turn before sample 30,947 of a
32,768-sample block, and one negation turns at most 64 of the 120 cross pairs.
Negating some inputs of the longest blocks at sample 29,200 would turn the split
pairs there and leave the others at their extremes. The smallest such table that
a random search found, with every cross pair at both extremes and turned both
ways, has 15 blocks instead of 8, which would add about 229,000 cycles (about
16 s) to the run. We left it out, since no draw has shown such a survivor. Only
the delays run's swing at sample 30,037 turns sums there, in the cells that its
random corners and sets happen to pick. The 16 autocorrelation
cells never see a negative or imaginary sum, so their adders' negative side is
out of reach. All of this stays in ``accumulator_adder_upper_bits``.

Not run
-------

- Gate-level simulation. The checkout these runs used had no netlists. The
  sign-off repeats every run on two netlists from four starts, so the new run
  adds eight gate-level runs of 427,562 cycles to ``make signoff``.
- The lock check, which read N/A in that checkout, which had no lock to compare
  with.
- Mutant draws other than the four above, and the strip's bench check on its own
  (the strip draws run every bench run with no mutant first, and each passed).
