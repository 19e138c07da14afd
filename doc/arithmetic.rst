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
diagonal entry L(j, j) the reciprocal r(j) = 1 / L(j, j) is stored, in
units of 2^-16. For each column j and each row i >= j::

    acc(i, j) = A(i, j) * 2^16 - sum over k < j of Lq(i, k) * Lq(j, k)

The pivot is p(j) = rne(acc(j, j), 8), in units of 2^-8. A pivot that is
zero or negative is replaced by 1 (the smallest positive value) and sets
the block's factor-clamped status. Then::

    r(j)     = rsqrt(p(j), 20)
    N(i, j)  = sat18(rne(acc(i, j), 16))              (units of 1)
    Lq(i, j) = sat18(rne(N(i, j) * r(j), 8))          (units of 2^-8), for i > j

Reciprocal square root
----------------------

``rsqrt(p, K)`` for an integer p >= 1 is the integer nearest to
2^K / sqrt(p), saturated to 2^17 - 1. A tie cannot occur for the inputs
used here, because (2r + 1)^2 * p = 2^(2K + 2) has no solution with r >= 1
in range. K is 20 for pivots (p < 2^26) and 28 for target norms
(2^22 <= p <= 2^24). The unit returns its result within 24 cycles.

Inverse factor
--------------

M = L^-1 is lower triangular and is stored in units of 2^-16. For every
column j, Mq(j, j) = r(j), and for i > j::

    acc      = sum over k = j .. i-1 of Lq(i, k) * Mq(k, j)     (units of 2^-24)
    T        = sat18(rne(acc, 8))                               (units of 2^-16)
    Mq(i, j) = sat18(rne(-T * r(i), 16))                        (units of 2^-16)

Whitening
---------

A band vector b (a pixel, or a target signature) is whitened with the
current mean and inverse factor. For each row r::

    acc(r) = sum over j <= r of Mq(r, j) * v(j)                 (units of 2^-21)
    y(r)   = sat18(rne(acc(r), 13))                             (units of 2^-8)

Targets
-------

At each factor update every live target signature t_k (eight targets of 32
12-bit bands) is whitened as above, giving w_k. Its squared norm is
W = sum of w_k(r)^2, exactly. If W is 0, the normalized target is zero.
Otherwise W is brought into [2^22, 2^24] by an even shift::

    s  = ceil((bitlength(W) - 24) / 2)          (may be negative)
    W' = rne(W, 2s)
    g  = rsqrt(W', 28)
    wn_k(r) = sat18(rne(w_k(r) * g, 12 + s))    (units of 2^-16)

Scores
------

Each pixel is whitened to y and then::

    RX_sum        = sum of y(r)^2                                (units of 2^-16)
    score_sum(k)  = sum over r of wn_k(r) * y(r)                 (units of 2^-24)
    RX            = satu24(rne(RX_sum, e - 2))                   (units of 2^-4)
    score(k)      = sats24(rne(score_sum(k), 9 + e / 2))         (units of 2^-8)

The shifts undo the normalization, since RX scales by 2^(e-14) and every
score by 2^((e-14)/2). Beats of every block are then in the same units
whatever its exponent: RX in units of 2^-4 of the Mahalanobis distance,
and each score in units of 2^-8 of the matched-filter output in band
units.

Flag k is set when score(k) >= threshold(k), both as signed 24-bit values.
The best score is the largest score(k), with the lowest k on a tie.

Every pixel of a block is scored with the statistics (e, m5, M, wn) of the
previous complete block.
