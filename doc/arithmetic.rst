Arithmetic
==========

Every value in the detector is an integer. A format is written as its
unit, so "units of 2^-8" means that the stored integer q stands for the
real value q / 2^8. The Python model (``model/htd_model.py``) is the
reference for every bit, and the RTL must match it exactly.

Rounding and saturation
-----------------------

Every narrowing rounds half to even and then saturates.

``rne(a, n)``
    For an integer a and n >= 1, the nearest integer to a / 2^n, with a
    tie going to the even integer. For n = 0 it is a. For n < 0 it is
    a * 2^-n, exactly.

``sat18(v)``
    v clamped to the symmetric range -(2^17 - 1) to 2^17 - 1. Every operand
    on a lane multiplier is in this range, so that a 32-term dot product
    fits the 40-bit accumulator.

``satu24(v)``
    v clamped to 0 to 2^24 - 1.

``sats24(v)``
    v clamped to -2^23 to 2^23 - 1.

Block statistics
----------------

A pixel x has 32 bands x(0) to x(31), each 12-bit unsigned. A block has
128 pixels. The banks hold the raw sums of the block, exactly:

* S(i, j) = sum of x(i) * x(j) over the block, for j <= i (528 words,
  at most 31 bits).
* s(i) = sum of x(i) over the block (32 words, at most 19 bits).

The first pixel of a block writes its products and bands instead of adding
them, so that nothing of an earlier block or of the power-up contents of
the SRAM survives.

Finalize and normalize
----------------------

At block end the factor unit forms, exactly, for j <= i::

    C(i, j) = 128 * S(i, j) - s(i) * s(j)        (16384 times the covariance)
    C(i, i) = C(i, i) + loading * 2^14           (diagonal loading)

``loading`` is the 17-bit unsigned loading register, in units of one
(band count)^2 of covariance. Each band sum is split as
s = 2^17 * h + l with 0 <= l < 2^17, so that s(i) * s(j) is formed from
four products of 18-bit operands at shifts 0, 17, 17 and 34.

The block exponent e is the smallest even number e >= 0 for which
floor(D / 2^e) < 2^17, where D is the largest loaded diagonal entry
C(i, i). Since D < 2^39, e is at most 22. The normalized matrix is::

    A(i, j) = sat18(rne(C(i, j), e))

Mean
----

The mean of band j, with five fraction bits, is
m5(j) = rne(s(j), 2), in units of 2^-5 (at most 131,040, so it fits one
operand). The mean-removed operand of any band value b is::

    v(j) = 32 * b(j) - m5(j)      (units of 2^-5, within +-131,040)

Cholesky factor
---------------

The factor L of A is computed column by column (j = 0 to 31), in place of
A. Off-diagonal entries are stored in units of 2^-8. In place of each
diagonal entry L(j, j) its reciprocal r(j) = 1 / L(j, j) is stored as a
17-bit mantissa g(j) and a shift z(j), with r(j) = g(j) * 2^-(24 + z(j)).
A fixed format for r would keep only eight bits for the large pivots of
the first columns, which strongly correlated neighbouring bands cannot
afford. For each column j and each row i >= j::

    acc(i, j) = A(i, j) * 2^16 - sum over k < j of Lq(i, k) * Lq(j, k)

The pivot is p(j) = rne(acc(j, j), 8), in units of 2^-8. A pivot that is
zero or negative is replaced by 1 (the smallest positive value) and sets
the block's factor-clamped status. Then::

    (g(j), z(j)) = rsqrtn(p(j))
    N(i, j)      = sat18(rne(acc(i, j), 17 + z(j)))        (units of 2^(z(j) + 1))
    Lq(i, j)     = sat18(rne(N(i, j) * g(j), 15))          (units of 2^-8), for i > j

N is narrowed with the column's own shift because its size follows the
pivot. In real units |N| <= 2^8.5 sqrt(d(j)), with d(j) = p(j) / 2^8, so
|N| stays below 2^15.5 in its units.

Reciprocal square root
----------------------

``rsqrtn(v)`` for an integer v >= 1 first brings v into [2^22, 2^24] by
an even shift and then takes the reciprocal square root of the result::

    z  = ceil((bitlength(v) - 24) / 2)          (may be negative)
    v' = rne(v, 2z)
    g  = rsqrt(v', 28)

``rsqrt(v', 28)`` is the integer nearest to 2^28 / sqrt(v'), saturated to
2^17 - 1 (which happens for v' from 2^22 to 2^22 + 32). A tie cannot occur, because
(2g + 1)^2 v' = 2^58 has no solution with g >= 1. The pair stands for
1 / sqrt(v) = g * 2^-(28 + z), within the rounding of v'. The unit serves both
the pivots (v < 2^26, so -11 <= z <= 1) and the target norms (v < 2^39,
so -11 <= z <= 8), and returns its result within 24 cycles.

Inverse factor
--------------

M = L^-1 is lower triangular. Row i of M is stored with its own format,
in units of 2^-F(i) with F(i) = 22 + z(i), so that its diagonal entry
lies in [2^14, 2^15] and the rest of the row has four times that range.
Each row is computed from its diagonal towards column 0, using only its
own entries and the columns of L, which follows from M L = I::

    Mq(i, i) = rne(g(i), 2)
    acc      = sum over k = j+1 .. i of Mq(i, k) * Lq(k, j)      (units of 2^-(F(i) + 8))
    T        = sat18(rne(acc, 16 + z(j)))
    Mq(i, j) = sat18(rne(-T * g(j), 16))                          for j < i

Whitening
---------

A band vector b (a pixel, or a target signature) is whitened with the
current mean and inverse factor. The result is in units of 2^-10 of one
standard deviation of the block's statistics, whatever the block
exponent, so the exponent and the row format are taken out here::

    acc(r) = sum over j <= r of Mq(r, j) * v(j)                 (units of 2^-(F(r) + 5))
    y(r)   = sat18(rne(acc(r), 10 + z(r) + e / 2))              (units of 2^-10)

The shift undoes the normalization of A, which scales the whitened
vector by 2^((e - 14) / 2). Since e is even, the shift is an integer. It is -1 only for a clamped
pivot at e = 0, where it is an exact doubling. Because e is even,
two blocks of one scene whose largest diagonal straddles a power of two
give beats in the same units.

Targets
-------

At each factor update every live target signature t_k (eight targets of 32
12-bit bands) is whitened as above, giving w_k. Its squared norm is
W = sum of w_k(r)^2, exactly. If W is 0, the normalized target is zero.
Otherwise::

    (g, z)  = rsqrtn(W)
    wn_k(r) = sat18(rne(w_k(r) * g, 12 + z))     (units of 2^-16)

Scores
------

Each pixel is whitened to y and then::

    RX_sum        = sum of y(r)^2                                (units of 2^-20)
    score_sum(k)  = sum over r of wn_k(r) * y(r)                 (units of 2^-26)
    RX            = satu24(rne(RX_sum, 16))                      (units of 2^-4)
    score(k)      = sats24(rne(score_sum(k), 18))                (units of 2^-8)

RX is the squared Mahalanobis distance of the pixel from the block mean,
and score k is the matched-filter output for target k in standard
deviations, both in the statistics of the previous block.

Flag k is set when score(k) >= threshold(k), both as signed 24-bit values.
The best score is the largest score(k), with the lowest k on a tie.

Every pixel of a block is scored with the statistics (e, m5, M with its
row formats, wn) of the previous complete block.
