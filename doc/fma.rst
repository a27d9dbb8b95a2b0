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
     - Unpack (exponent 0 reads as zero, 255 as infinity or NaN). Three 24x8 partial
       products of the significands, each with its own adder. The alignment amount
       ``ea + eb - ec - 100``, clamped to 0 to 75, and the exponent base of the
       window. Special results are decided here and carried to F4.
   * - F2
     - The three partial products added into the 48-bit product, cleared when A or
       B is zero. C shifted right by the alignment amount, with the bits that leave
       the window ORed into a sticky bit.
   * - F3
     - The product and the aligned C added, or subtracted when their signs differ.
       For a subtraction both ``P - C`` and ``C - P`` are formed and the one that is
       not negative is kept, together with its sign. Leading-zero count of the
       75-bit magnitude.
   * - F4
     - Normalising shift, rounding to 24 bits, exponent update, range check and the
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
applied after rounding.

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
