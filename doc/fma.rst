FMA lane
========

Each lane of a partition holds one ``orf_fma``, which computes ``A * B + C`` in FP32
with a single rounding, or passes ``A`` through for a MOV. The rules for rounding,
subnormals, NaN and signed zeros are those of the interface specification (Operation
format). The lane is a four-cycle pipeline. Its inputs come straight from the FMA input
registers that the partition loads at the dispatch edge D, it has three register
stages of its own (loaded at D+1, D+2 and D+3), and its result is combinational from
the third stage, so the partition captures it into the bypass-buffer entry at D+4.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - partition clock
   * - ``in_valid``
     - in
     - 1
     - the FMA input registers hold an operation
   * - ``in_mov``
     - in
     - 1
     - MOV: ``result`` is ``in_a`` bit for bit
   * - ``in_a``, ``in_b``, ``in_c``
     - in
     - 32 each
     - operands A, B and C
   * - ``result_valid``
     - out
     - 1
     - ``in_valid`` delayed by three edges
   * - ``result``
     - out
     - 32
     - the result, valid while ``result_valid`` is 1

The lane has no reset. Its valid bits are a plain chain of three flip-flops behind
``in_valid``, and every data register loads only when its stage holds an operation, so
an idle lane does not toggle. After power-up ``result_valid`` is unknown until
``in_valid`` has been 0 for three edges, so the partition must hold ``in_valid`` at 0
for at least three edges of its reset.

Datapath
--------

We work on significands with the hidden bit, so a normal operand is ``s * 2^(e-150)``
with ``s`` in [2^23, 2^24). The product of two significands is exact in 48 bits. C is
aligned against it in a window of 75 bits, in which the product sits at bits 48 to 1
and C can lie anywhere from bits 74 to 51 (C well above the product) down to below bit
0. Bit 0 is a spare bit under the product. The sum in this window is exact, apart from
C bits that fall below bit 0, and it is then normalised and rounded once.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - F1
     - Unpack (exponent 0 reads as zero, 255 as infinity or NaN). Radix-4 Booth
       recoding of B into 13 digits, the 13 partial products of A, and four
       carry-save levels that reduce them to three rows. The alignment amount
       ``ea + eb - ec - 100``, C shifted into the window with its sticky bit, and the
       exponent base. Special results are decided here and carried to F4.
   * - F2
     - The last carry-save level, which leaves the product as a sum and a carry
       vector. Removal of the Booth bias, a carry-save step with the aligned C, and
       two 76-bit adders, one for ``P + C`` or ``P - C`` and one for ``C - P``. The
       result that is not negative is kept, together with its sign.
   * - F3
     - Leading-zero count of the 75-bit magnitude and the normalising shift. The
       exponent both as it is and one higher, each with its range checks.
   * - F4
     - Rounding to 24 bits, the choice of exponent by the rounding carry, and the
       final choice between the computed value and a special result.

The clamp of the alignment amount at 0 needs a word of explanation. When the LSB of C
is 50 or more bits above the product LSB, or when A or B is zero, C stays at bits 74 to 51
and the product stays at bits 48 to 1. The two bits between them keep every round and
sticky decision the same as with the true distance, because the product then only
decides whether the rounding sees a nonzero remainder. At the other end, an amount of
75 already shifts all of C below the window, where only its sticky bit counts.

C bits below the window are replaced by a 1 in bit 0 (jamming). This only happens
when C is below 2^-24 times the product, so the result has its leading one at window
bit 46 or above and its round bit at bit 22 or above. The jammed sum then lies
in the same open interval between two multiples of the rounding step as the exact one,
and rounds the same way. An exact cancellation cannot happen in this case.

Product in carry-save form
--------------------------

The multiplier recodes B into 13 radix-4 digits from -2 to 2, so every partial
product is 0, A or 2A, inverted for a negative digit. For example, the significand of
1.0 is 2^23, which recodes to a 1 in digit 12 and a -2 in digit 11. We keep every row
non-negative, so the tree needs no sign extension and its sums are exact. A row is 26
bits wide: the multiple, inverted for a negative digit, with a 0 above it for a
negative digit and a 1 otherwise. The +1 that completes the inversion goes into the
two free bits under the next row. The 13 rows then add up to the product plus a
constant, the Booth bias 2^25 + 2^27 + ... + 2^49. That sum stays below 2^50, so
50-bit rows hold every intermediate value. The carry-save levels take the rows in
threes and go from 13 rows to 9, 6, 4 and 3 in F1, and to 2 in F2.

F2 takes the bias off with one more carry-save step against a constant, which is
cheap because one input is fixed. ``C - P`` is formed from the inverted product
vectors, so its constant is the bias plus 2. The window arithmetic is modulo 2^76,
which is exact because every true sum fits in the window.

The multiplier takes both hidden bits as 1, which keeps the zero checks of the
exponents off its inputs. For a zero or subnormal A or B, F1 clears the three rows
instead and F2 leaves out the bias (the constant for ``C - P`` becomes 2), so the
product is exactly zero.

The shifter for C and its sticky mask use the low seven bits of the shift as they
are. The two range checks (a shift of 0 or less, or above 75) are made beside them and
only select the result, because they would otherwise sit in front of the shifter.

Exponent and rounding
---------------------

The biased exponent of the result is the exponent base minus the leading-zero count.
The base is ``ea + eb - 100`` when the window is placed by the product, and ``ec``
when C sits at the top of the window (C not zero and the alignment amount clamped at
0). For example, 1.0 times 1.0 plus zero puts the product's leading one at bit 47, so
the count is 27 and the exponent is 254 - 100 - 27 = 127.

After the shift the leading one is at bit 74. Bits 73 to 51 are the fraction, bit 50
is the round bit and bits 49 to 0 give the sticky bit. We round up when the round bit
is 1 and either the sticky bit or the fraction LSB is 1. A carry out of the fraction
adds one to the exponent and leaves the fraction at zero. The exponent range is only
applied after rounding. F3 registers the exponent and the exponent plus one, each with
its range checks, so F4 only picks one of them by the rounding carry.

.. list-table::
   :header-rows: 1

   * - rounded exponent
     - result
   * - 1 to 254
     - the packed value
   * - 255 or above
     - infinity with the sign of the result
   * - 0 or below
     - zero with the sign of the exact result

A result that rounds up to 2^-126 is therefore kept as the smallest normal, while one
that stays below it becomes a signed zero.

Special cases
-------------

F1 marks the following operations and chooses their result, which bypasses the
datapath. They are listed in order of priority.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - MOV
     - ``in_a`` unchanged
   * - a NaN operand, infinity times zero, or infinite product and infinite C of
       opposite signs
     - 0x7FC00000
   * - infinite product
     - infinity with the sign of ``A * B``
   * - infinite C
     - infinity with the sign of C
   * - product zero and C zero
     - -0 if both are -0, else +0

Subnormal operands count as zeros of the same sign in every row. When the datapath
gives a magnitude of exactly zero from a non-zero product and C, the result is +0.
Its sign is otherwise that of the product, or that of C when ``C - P`` was kept.

Timing
------

The split puts about the same depth into every register stage. We synthesized the lane
alone at commit 7e48bcd, whose lane RTL is the current one, at the slow corner
(SS, 0.63 V, 100 C) with RVT and LVT cells only, against the 909 ps clock with 127 ps of
uncertainty (the 27 ps of the requirements plus 100 ps of margin), inputs 60 ps after
the edge and 150 ps left after F4 for the partition's own logic. The estimate of the
layout then meets the clock with 5 ps to spare at 4,956 cells, 499 of them registers.
The worst path of each stage by that estimate is listed below.

.. list-table::
   :header-rows: 1

   * - stage
     - worst path
     - slack (ps)
   * - F1
     - B fraction through the Booth selects and the tree into ``f1_tree_rows``
     - 14
   * - F2
     - ``f1_subtract`` through the addend inversion and the forward adder
     - 8
   * - F3
     - leading-zero count and normalising shift into ``f3_normalised``
     - 5
   * - F4
     - sticky bit through the rounding increment into ``result``
     - 10

The F1 and F4 figures are taken at the lane's ports, where the estimate counts the
clock-tree delay of the lane's own registers. That delay helps F1 and costs F4 by the
same amount, while in the partition both ends of these paths sit on the same tree.
With 177 ps of uncertainty the lane still meets the clock (5,009 cells), so the margin
is closer to 150 ps.

Verification
------------

The unit test (``make -C tests/fma``) compares the lane with a reference model that
computes every result exactly with rational numbers. The vectors are every
combination of 21 special operands (zeros, ones, subnormals, the smallest and largest
normals, infinities and NaNs), MOVs, a few boundary cases at 2^-126 and at overflow,
and 200,000 random operations drawn from these classes: any operands, random bit
patterns, close exponents, partial and exact cancellation, rounding ties from the
product and from the addition, products near 2^-126 and near overflow, and MOVs. The
testbench feeds them with random idle cycles and checks both the value and the
three-edge latency of every result.
