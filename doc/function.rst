.. ===========================================================================
.. function.rst : bit-exact function of each unit
.. ===========================================================================

=============================
Siaya-COT function
=============================

1 DMRS search
=============

1.1 Reference sequence
----------------------

The PDCCH DMRS of 3GPP TS 38.211 (NR Physical channels and modulation),
section 7.4.1.3, is used, with the pseudo-random sequence c(i) of section
5.2.1 of the same document. For OFDM symbol l of slot ``n_s`` (the slot
number of the occasion's slot, section 3.2 of the interface specification)
the second m-sequence is seeded with

``c_init = (2^17 * (14 * n_s + l + 1) * (2 * n_id + 1) + 2 * n_id) mod 2^31``

The DMRS RE k (0 to 2) of CRB r has sequence index ``m = 3 * r + k``, and
its reference bits are ``c(2m)`` and ``c(2m + 1)``. The RE at DMRS position
p of a symbol (p counts the REs of the symbol from 0) lies in CRB
``rb_start + p / 3`` with ``k = p mod 3``.

1.2 Correlation and energy
--------------------------

With ``s0 = 1 - 2 c(2m)`` and ``s1 = 1 - 2 c(2m + 1)`` each RE (I, Q)
gives

``re = I * s0 + Q * s1`` and ``im = Q * s0 - I * s1``

The RE at position p of a symbol belongs to CCE ``(p / 3) / (6 / coreset_symbols)``,
REGs being numbered time first within the CORESET. Sums ``acc_re`` and
``acc_im`` of each CCE, signed and wide enough not to overflow, run over
all its REs in all symbols of the occasion. The energy is

``E = (acc_re >>> 6)^2 + (acc_im >>> 6)^2``

with ``>>>`` an arithmetic shift, and the CCE passes when
``E >= energy_threshold``. A candidate is pruned when none of its CCEs
passes.

2 Rate recovery
===============

The candidate's E = 108 * 2^al_log2 soft bits s(0) to s(E-1) start at soft
bit ``108 * cce_start`` of the occasion. The bit selection and sub-block
interleaving of 3GPP TS 38.212 (NR Multiplexing and channel coding),
sections 5.4.1.1 and 5.4.1.2, are undone, with no channel interleaving
(PDCCH). The sub-block pattern is

``P = 0 1 2 4 3 5 6 7 8 16 9 17 10 18 11 19 12 20 13 21 14 22 15 23 24 25 26 28 27 29 30 31``

and position n of the interleaved sequence y holds coded bit
``d(J(n))`` with ``J(n) = P(32n / N) * (N / 32) + (n mod (N / 32))``.

The LLR of y(n) is

- with E at least N (repetition): the sum of s(k) over every k below E
  with ``k mod N = n``;
- with E below N and ``16 K <= 7 E`` (puncturing): 0 for n below N - E,
  else ``s(n - N + E)``;
- with E below N otherwise (shortening): s(n) for n below E, else +127.

Each LLR is then saturated to -127 to +127. The LLR of d(J(n)) is that of
y(n).

2.1 Channel-LLR bank layout
---------------------------

LLR j of the N coded LLRs is stored in word ``(j mod (N/2)) / 4`` of the
channel-LLR bank, in byte ``j mod 4`` for j below N/2 and byte
``4 + (j mod 4)`` otherwise. Byte b occupies bits ``[8b+7:8b]``.

3 List polar decoding
=====================

3.1 Code
--------

The code is that of 3GPP TS 38.212, section 5.3.1: ``d = u G_N`` with
``G_N`` the n-th Kronecker power of ``[[1, 0], [1, 1]]`` and no bit
reversal. The K information bits occupy the positions not frozen by the
candidate's mask, in increasing order. They carry the sequence c of
K = A + 24 bits (the payload a(0) to a(A-1), then the 24 CRC bits) after
the input bit interleaver of section 5.3.1.1, which section 7.3.3 applies
to every DCI (I_IL = 1). Information bit k (k from 0 to K-1, in position
order) is ``c(Pi(k))``.

The interleaver pattern Pi is drawn from the table of section 5.3.1.1
(Table 5.3.1.1-1, K_IL_max = 164). In table order its entries
``PI_MAX(0)`` to ``PI_MAX(163)`` are:

``0 2 4 7 9 14 19 20 24 25 26 28 31 34 42 45 49 50 51 53 54 56 58 59 61 62
65 66 67 69 70 71 72 76 77 81 82 83 87 88 89 91 93 95 98 101 104 106 108
110 111 113 115 118 119 120 122 123 126 127 129 132 134 138 139 140 1 3 5
8 10 15 21 27 29 32 35 43 46 52 55 57 60 63 68 73 78 84 90 92 94 96 99 102
105 107 109 112 114 116 121 124 128 130 133 135 141 6 11 16 22 30 33 36 44
47 64 74 79 85 97 100 103 117 125 131 136 142 12 17 23 37 48 75 80 86 137
143 13 18 38 144 39 145 40 146 41 147 148 149 150 151 152 153 154 155 156
157 158 159 160 161 162 163``

For K bits the pattern keeps, in table order, the entries at or above
``T = 164 - K``, each less T: ``Pi(k) = PI_MAX(m_k) - T`` with m_k the
table index of the k-th kept entry. A table entry p is therefore a
payload bit for p below 140 and a CRC bit otherwise, whatever K is.

3.2 Successive cancellation
---------------------------

Decoding visits the code tree depth first, left child before right. For a
node of length 2M with LLRs alpha(0) to alpha(2M-1):

- left child LLRs: ``f(alpha(i), alpha(i + M))`` for i below M;
- right child LLRs: ``g(alpha(i), alpha(i + M), beta_left(i))``;
- partial sums: ``beta(i) = beta_left(i) xor beta_right(i)`` and
  ``beta(i + M) = beta_right(i)``.

``f(a, b) = sign(a) * sign(b) * min(|a|, |b|)``, with sign(0) = +1, and
``g(a, b, u) = sat(b + a)`` for u = 0, ``sat(b - a)`` for u = 1, where sat
limits to -127 to +127. A leaf of input position i with LLR lambda has
the hard decision 0 for lambda at least 0 and 1 otherwise.

3.3 List
--------

The list holds L path slots. Decoding starts with slot 0 active with path
metric 0 and every other slot inactive. Each path metric is 12 bits and
saturates at 4095. At a leaf with LLR lambda, choosing bit u costs
``|lambda|`` when u differs from the hard decision and 0 otherwise.

- A frozen position sets u = 0 in every active path and adds its cost.
- An information position forks each active path p into children (p, 0)
  and (p, 1) with their costs added. The children are ranked by the key
  (metric, parent slot, bit) in ascending order, and the first
  ``min(L, children)`` become slots 0, 1, ... in rank order. Every other
  slot becomes inactive. Each survivor inherits all the state of its
  parent.

3.4 CRC
-------

The CRC is CRC24C of 3GPP TS 38.212, section 5.1, generator
``D^24 + D^23 + D^21 + D^20 + D^17 + D^15 + D^13 + D^12 + D^8 + D^4 + D^2 + D + 1``,
computed over 24 ones followed by the payload, as section 7.3.2 of that
document prescribes for DCI. In register form: a 24-bit register r starts at
zero; for each input bit x, ``fb = x xor r[23]``, r shifts left by one and
is exclusive-ORed with ``0xB2B117`` when fb is 1; after the last bit, CRC
bit k (k from 0 to 23, in transmission order) is ``r[23 - k]``. The last
16 CRC bits are scrambled by ``sfi_rnti``, its most significant bit first:
CRC bit ``8 + t`` is exclusive-ORed with RNTI bit ``15 - t`` for t from 0
to 15. The CRC is taken over the sequence c, that is after the decoded
information bits are put back in place by the pattern of section 3.1. A
path passes when the CRC that it decoded, descrambled, equals the CRC of
its payload.

Because the information bits are decided in interleaved order, the block
forms the check as a sum. Let ``R(d)`` be the register after a single 1
followed by d zeros, and ``C(K)`` the register after the 24 ones followed
by K zeros. Information bit k with table entry p contributes ``R(163 - p)``
when its value, exclusive-ORed with RNTI bit ``163 - p`` for p at or above
148, is 1. A path passes exactly when the exclusive-OR of its contributions
equals ``C(K)``. This is the same test as above, since the register is
linear in its input bits and bit c(j) lies ``K - 1 - j = 163 - p`` bits
before the end.

At the end the decoded candidate is the first path in the order (metric,
slot) that passes. If none passes, the candidate fails and is reported as
not detected. A candidate whose k lies outside 36 to 152, or whose mask
holds other than k information positions within the first N, fails
whatever its paths decode.

3.5 Cycle budget
----------------

A decode, from the start of rate recovery to the CRC verdict, takes at
most 2,400 cycles for every N, K and mask.
