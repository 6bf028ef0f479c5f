Granite-EME specification
=========================

Granite-EME is one slice of the emission model estimator of a sequencer
analysis chip. The slice owns 1,024 wells. For every two-channel sample it
runs one online expectation-maximization step over five emission states (the
baseline and four dye levels) and sends five responsibilities, the winning
state and the well index to the basecaller. It takes one sample per clk_core
cycle, at 120 MHz from release 3.0 (100 MHz in 1.x and 2.0), and never stalls. The chip carries 32 slices, so the slice is
laid out once as a flat hardened block on IHP SG13G2 with ten two-port
1024x32 SRAMs.

This document is the plan of record. It describes the design as the sources
hold it now, with the function of release 1.1: every accepted sample gives a
result, and the result of a disabled well's sample has state 7 (no call).
Release 1.0 sends no result for a disabled well, and nothing else differs
(section Results). The RTL was frozen at commit 3282554, and from there on an
RTL change needs a reason from a report, a review or a failing test. Before
1.0 the only change was to the lanes' range assertions, which stay off until
the reset has acted (DR-22) and leave the synthesized netlist as it was. The
ports and registers as the chip sees them are given in Granite-EME interface,
and the faults found in the plan, with the tests that cover them, in
Granite-EME design review.

Units and names
---------------

=====================  =================  ==========================================================
Unit                   Instance           Contents
=====================  =================  ==========================================================
input port             ``u_input``        P0 and P1 registers, well-enable lookup, in-flight well
                                          tracker, illegal-repeat detection, read address and
                                          write address of the banks
state banks            ``u_bank[0..4]``   two ``eme_sram_1024x32`` each (``lo``, ``hi``), read
                                          registers, decode, forwarding mux, P11 and P12 copies,
                                          encoder and write port
likelihood lanes       ``u_lik[0..4]``    P4 to P6 for one state
responsibility unit    ``u_resp``         P7 to P9, and the result register at the east edge
update lanes           ``u_upd[0..4]``    P4 to P10 for one state, ending in the update register
register ring          ``u_ring``         byte-wide ring on clk_ring, the configuration registers,
                                          the core-side copy and the status bits
memory self-test       ``u_mbist``        March C- controller of the ten macros, from release 3.1
                                          (section Memory self-test)
=====================  =================  ==========================================================

SRAMs, clock gates and synchronizers sit behind the wrappers
``eme_sram_1024x32`` (around RM_IHPSG13_2P_1024x32_c2_bm_bist),
``eme_clock_gate`` (around sg13g2_slgcp_1), ``eme_sync`` and
``eme_reset_sync``. The lanes' fraction width is ``FRAC_W`` in ``eme_pkg``.

Pipeline
--------

Stage Pn is the register written n clk_core edges after the sample is
captured at the west edge (P0). A sample on the pins in cycle c is captured at
the end of that cycle, and its result is on the east pins in cycle c + 11.
The latency at the pins is therefore 11 cycles, which is exactly the limit, so
no stage may be added between the input register and the result register.

=====  ==========================  ==========================================================
Stage  Unit                        Work in the cycle that ends at this register
=====  ==========================  ==========================================================
P0     input port                  sample pins to the input register
P1     input port, banks           read address and read enable into the ten macros (the
                                   macros capture them on this edge), well-enable lookup,
                                   tracker compare, forwarding select registered
P2     banks                       macro read data (7.4 ns at the slow corner) into the read
                                   registers beside each macro
P3     banks                       decode, forwarding mux on the registered select, floors,
                                   d = 4x - mean
P4     likelihood lanes            float conversion, determinant, squares and cross product
P5     likelihood lanes            determinant tables, numerator terms and their sum
P6     likelihood lanes            numerator times reciprocal, log-likelihood
P7     responsibility unit         transport, maximum of five, differences, exponents
P8     responsibility unit         sum of exponents, reciprocal table
P9     responsibility unit         five products, responsibilities and winner, registered
                                   beside each update lane and in the result path
P10    update lanes, east edge     one multiply by the responsibility and an add for each
                                   field, dither, saturation (the update register); result
                                   register
P11    banks                       the macros' write port captures the encoded P10 record;
                                   copy P11 of the wide record, for a repeat at 9 or 10
P12    banks                       copy P12, for a repeat at 10
=====  ==========================  ==========================================================

The work of the update lanes that does not depend on the responsibilities
(the differences and the step shift) is done during P4 to P9. The
distribution of work over P4 to P9 inside a unit is free, as long as the
results below are exact. Only the stage boundaries P0 to P3 and P9 to P12
are fixed, because the forwarding and the ports depend on them. The update
lanes hold their values from P5 to P8 in four slots rather than four shift
stages (section Power recovery).

The loop from the forwarding mux (entering P3) to the update register (P10) is
eight stages. A well that returns after eight cycles finds its own update in
P10 exactly when it needs it.

Record formats
--------------

One state's record for one well is 64 bits, held as two 32-bit halves in the
state's pair of macros at the address of the well.

=========  ============  ==========================================================
Bits       Field         Encoding
=========  ============  ==========================================================
lo[15:0]   m0            mean of channel 0, unsigned, 2 fraction bits (14.2)
lo[31:16]  m1            mean of channel 1, unsigned 14.2
hi[7:0]    v0            variance of channel 0, float code
hi[15:8]   v1            variance of channel 1, float code
hi[23:16]  c magnitude   cross term magnitude, float code
hi[24]     c sign        1 for a negative cross term, 0 when the magnitude code is 0
hi[31:25]  w             weight, unsigned, units of 1/128
=========  ============  ==========================================================

A float code holds a 4-bit exponent e (bits 7:4) and a 4-bit mantissa m
(bits 3:0). Its value, in counts squared, is

.. code-block:: text

   dec(e, m) = m                      when e = 0
   dec(e, m) = (16 + m) << (e - 1)    when e >= 1

so codes 0 to 15 are exact integers and larger values keep five significant
bits, from 16 up to 31 << 14 = 507,904. The step is 1/16 to 1/32 of the value.
A variance of 100 counts squared is code 0x39 (exponent 3, mantissa 9,
(16 + 9) << 2 = 100), and 1,000 is 0x6F (31 << 5 = 992) or 0x70 (16 << 6 =
1,024).

The update lanes and the forwarding registers hold the wide format, in which
the variances and the cross term are plain integers.

=======  ================  =================================
Field    Wide format        Limits
=======  ================  =================================
m0, m1   unsigned 16 bits   0 to 65,535 (0 to 16,383.75)
v0, v1   unsigned 19 bits   VAR_MIN = 4 to VAR_MAX = 507,904
c        signed 20 bits     -507,904 to 507,904
w        unsigned 7 bits    WEIGHT_MIN = 2 to WEIGHT_MAX = 127
=======  ================  =================================

Why these widths
~~~~~~~~~~~~~~~~

The low half holds exactly two 14.2 means. The high half has 32 bits for four
fields, so the variances cannot be linear. A baseline variance is a few tens
of counts squared, while one outlier 1,000 counts away adds about 62,000 at
k = 4. The float code covers 4 to 507,904 with a step of at most 6%, and the
cross term uses the same code with a sign. The weight keeps 7 bits, so
WEIGHT_MIN = 2 (about 1.6%) is the smallest weight and a state that has been
absent for a long time can still win again.

Updates are rounded with a dither (see below), so an update far below one
step still moves the field by about its size on average. The dither covers
only the top 8 of the b fraction bits, and round() floors the rest. The means
therefore settle about 2^(k - 11) counts low (0.08 to 0.14 counts at k = 8 in
run 41), the variances and the cross term at most 2^(k - 8) counts squared
low, and the weight at 255/256 of the mean responsibility (r tops out at 255),
or 254/256 at k = 8, where the floored bit is the lowest bit of r. Plain
truncation would lower every field by half a step on average, and
round-to-nearest freezes every increment under half a step, which stops a
weight at k = 8.

Per-sample arithmetic
---------------------

Everything below is exact integer arithmetic. ``>>`` on a signed value is an
arithmetic shift (floor), ``sat(x, lo, hi)`` clamps, and ``F`` is FRAC_W.
Tables are listed in the next section. Each valid sample runs the same steps
for each state s = 0 to 4.

Record selection and floors (P3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record source is, in order of priority:

1. the initial record of the state from the committed configuration, when
   the sample has its restart flag set;
2. the wide P10, P11 or P12 record of the youngest earlier valid sample of
   the same well that is 8, 9 or 10 samples ahead of this one (see
   Forwarding);
3. the record read from the macros.

Stored-format records (the initial ones and the macro data) are decoded to
the wide format: m0 and m1 and w as they are, v0 and v1 by dec(), and c by
dec() of its magnitude with the sign applied. Then every source is floored:

.. code-block:: text

   v0 = max(v0, VAR_MIN)      v1 = max(v1, VAR_MIN)      w = max(w, WEIGHT_MIN)

The floor comes after the mux, so it covers forwarded and initial records too.
The differences are, in quarter counts,

.. code-block:: text

   d0 = sat(4 * x0 - m0, -16384, 16383)
   d1 = sat(4 * x1 - m1, -16384, 16383)

Likelihood (P4 to P6)
~~~~~~~~~~~~~~~~~~~~~

The log-likelihood is computed in base 2, without the constant log(2 pi):

.. code-block:: text

   ll = log2(w / 128) - log2(det) / 2 - q / (2 ln 2)
   q  = (v1 d0^2 - 2 c d0 d1 + v0 d1^2) / det,     det = v0 v1 - c^2

with d in counts. Steps:

.. code-block:: text

   # differences in whole counts
   e0 = sat((d0 + 2) >> 2, -4096, 4095)          e1 likewise
   S0 = e0 * e0      S1 = e1 * e1      X = e0 * e1

   # float form of the variances (truncating, exact for decoded codes)
   p  = floor(log2(v))                           # 2 to 18
   E  = p - 4                                    # -2 to 14
   M  = E >= 0 ? v >> E : v << -E                # 16 to 31
   # giving (E0, M0) for v0 and (E1, M1) for v1

   # float form of the cross term
   if c == 0: zero = 1
   else:      pc = floor(log2(|c|)), Ec = pc - 4, Mc = Ec >= 0 ? |c| >> Ec : |c| << -Ec
              negative = c < 0

   # normalized determinant, 8 fraction bits, in units of 2^(E0 + E1)
   A = (M0 * M1) << 8
   if zero: B = 0, drop = 0
   else:    x = 2 * Ec - E0 - E1 + 8
            if x > 12: drop = 1
            else:      B = x >= 0 ? (Mc * Mc) << x : (Mc * Mc) >> -x
                       drop = (16 * B > 15 * A)
   if drop: B = 0
   D = A - B                                     # 4,096 to 246,016

   # determinant tables
   pd   = floor(log2(D))                         # 12 to 17
   j    = (D >> (pd - 7)) - 128                  # 0 to 127
   half = ((E0 + E1 + pd - 8) * 4096 + LOGD[j]) >> (13 - F)

   # numerator, 8 fraction bits, in units of 2^(E0 + E1)
   shift(a, n) = n >= 0 ? a << n : a >> -n
   Ta = shift(M1 * S0, 8 - E0)                   # below 2^39
   Tc = shift(M0 * S1, 8 - E1)                   # below 2^39
   if zero or drop: Tb = 0
   else:            Y  = negative ? X : -X
                    Tb = shift(2 * Mc * Y, 8 + Ec - E0 - E1)   # magnitude below 2^42
   N = sat(Ta + Tb + Tc, 0, 2^30 - 1)

   # quadratic term and log-likelihood, F fraction bits
   qterm = min((N * RQ[j]) >> (10 + pd - F), 1024 * 2^F - 1)
   logw  = LW[w] >> (12 - F)
   ll    = logw - half - qterm

D is det divided by 2^(E0 + E1 - 8), and N is the numerator likewise, so
q = N / D. ``drop`` is the determinant clamp: when the normalized determinant
D / A = 1 - rho^2 falls below 1/16 (the correlation above about 0.968), the
cross term is taken out of the determinant and the numerator, and the clamp
status bit is set. We state DET_MIN relative to v0 v1, not as an absolute
value, because the determinant's scale follows the variances over 34 octaves.
With the floors, D is never below 4,096, so the tables always have an entry.
The three terms are summed at full width (44 bits signed) and only the sum
saturates. Saturating the terms one by one lets a large cross term cancel a
clipped square, so a sample far from the state would score as if it sat on
the mean. Because the clamp bounds the quantized correlation below 0.97, the
cross term never exceeds the two squares together, and N is 0 only for a
sample on the mean.

The clamp also acts in normal operation while a state settles, because the
early covariance is dominated by the error of the mean. So the clamp status
bit marks a degenerate covariance at some time since the last commit, not a
fault.

ll is signed with 12 integer bits (LL_W = 12 + FRAC_W), from about -1,070 to
0 bits.

Responsibilities (P7 to P9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   top    = max over s of ll[s]
   winner = the lowest s with ll[s] == top
   u[s]   = top - ll[s]                          # F fraction bits, >= 0
   n[s]   = u[s] >> F
   f[s]   = (u[s] >> (F - 5)) & 31
   e[s]   = n[s] >= 13 ? 0 : EXPT[f[s]] >> n[s]  # e[winner] = 4,096
   S      = e[0] + ... + e[4]                    # 4,096 to 20,480
   h      = S >= 16384 ? 2 : S >= 8192 ? 1 : 0
   i      = ((S >> h) >> 5) - 128                # 0 to 127
   r[s]   = min(255, (e[s] * RR[i] + 2^(16 + h)) >> (17 + h))

255 stands for 1.0. A state that is certain gets 255, and states more than
about 8 bits below the top get 0.

Update (P4 to P10)
~~~~~~~~~~~~~~~~~~

The step size is 2^-k with k from 1 to K_MAX = 10, taken from the
configuration in force at the sample's P1 edge. r is r[s] of this state.
Dither bytes t are described below. Every increment is

.. code-block:: text

   round(P, b, t) = (P + (t << (b - 8))) >> b

which adds a dither uniform over the top 8 fraction bits and floors.

.. code-block:: text

   # means
   m_new  = sat(m + round(((d << 8) >> k) * r, 16, t_m), 0, 65535)

   # variances and cross term
   Q0     = S0                    Q1 = S1                    Q01 = X
   v0_new = sat(v0 + round(((sat(Q0 - v0, -2^20, 2^20 - 1) << 8) >> k) * r, 16, t_v0),
                VAR_MIN, VAR_MAX)
   v1_new likewise with Q1, v1 and t_v1
   c_new  = sat(c + round(((sat(Q01 - c, -2^20, 2^20 - 1) << 8) >> k) * r, 16, t_c),
                -VAR_MAX, VAR_MAX)

   # weight (r in 1/256, w in 1/128)
   w_new  = sat(w + round(((r - 2 * w) << 8) >> k, 9, t_w), WEIGHT_MIN, WEIGHT_MAX)

The means use d0 with t_m0 and d1 with t_m1. The fields on the right are the
floored P3 record. The variances and the cross term take the whole-count
products S0, S1 and X of the likelihood, so each pair of lanes shares its
three multiplies. Rounding d to whole counts adds 1/12 count squared to the
expected square, which is 2% at VAR_MIN and negligible above. These are the constant-step recursive updates
w += 2^-k (r - w), mean += 2^-k r d and cov += 2^-k r (d d^T - cov), so at
their fixed point the mean and covariance are the r-weighted mean and
covariance of the samples and the weight is the mean responsibility.

Encoding (P10 to P11)
~~~~~~~~~~~~~~~~~~~~~

The wide record in P10 is encoded on its way to the write port, with a dither
at the stored step:

.. code-block:: text

   enc(V, t):       # V from 0 to 507,904
     if V < 16: return {4'd0, V[3:0]}
     p = floor(log2(V)), e = p - 3, b = e - 1
     g = (V + ((t << b) >> 8)) >> b                 # 16 to 32
     if g == 32: e = e + 1, g = 16
     if e > 15:  return 8'hFF
     return {e[3:0], (g - 16)[3:0]}

v0 uses t_e0, v1 t_e1 and the magnitude of c t_ec. The sign bit is
set when c < 0 and the magnitude code is not 0. Means and weight are stored
as they are.

Dither generators
~~~~~~~~~~~~~~~~~

Each state has two Fibonacci LFSRs in the core domain, reset to their seeds
by a core reset. Both take eight steps for every valid sample, at the edge
that writes the sample's P10 record (update LFSR) or captures it in the
macros at P11 (encoder LFSR). The sample uses the state before those steps,
so the n-th valid sample after a core reset (n from 0) sees each LFSR after
8n steps.

========  =====  ==========================================  =========================
LFSR      Width  One step                                    Seed for state s
========  =====  ==========================================  =========================
update    64     q = {q[62:0], q[63]^q[62]^q[60]^q[59]}      64'h9E3779B97F4A7C15 ^ s
encoder   24     q = {q[22:0], q[23]^q[22]^q[21]^q[16]}      24'hB5AD4E ^ s
========  =====  ==========================================  =========================

The bytes are t_m0 = q[7:0], t_m1 = q[15:8], t_v0 = q[23:16], t_v1 = q[31:24],
t_c = q[39:32] and t_w = q[47:40] of the update LFSR, and t_e0 = q[7:0],
t_e1 = q[15:8] and t_ec = q[23:16] of the encoder LFSR.

Convergence
~~~~~~~~~~~

The reference model is run on a synthetic two-state stream (tests/model,
``tests/model/run.sh``). A baseline at (200, 150) counts with variances 36
and 25 and a cross term of 6 (weight 0.6) and a dye at (1200, 900) with
variances 400 and 300 and a cross term of 100 (weight 0.4) feed one well at
one sample every 11 cycles, as Gaussian samples rounded to whole counts. The
initial records are 20% off in the means, double in the variances and equal
in weight, and the three unused states sit far away at WEIGHT_MIN. After
50,000 samples, the estimates averaged over the last 40,000 stay within these
errors of the known values:

===  ========  ======  ==============  =========  ===================================
k    state     weight  means (counts)  variances  cross term (counts squared)
===  ========  ======  ==============  =========  ===================================
4    baseline  0.014   0.18            8.2%       1.2
4    dye       0.012   0.66            8.1%       15
6    baseline  0.014   0.30            7.4%       1.1
6    dye       0.013   0.71            7.8%       14
8    baseline  0.030   0.63            11%        2.4
8    dye       0.021   1.2             14%        18
===  ========  ======  ==============  =========  ===================================

Each bound is the mean error plus four standard deviations over 80 wells with
independent streams, rounded up and taken from the larger of two such sets
(``tests/model/run.sh seeds``, run 41). Most of it is scatter between wells.
The mean errors that stand out are the variances, 3.3 to 4.3% high at k = 4
because each follows a mean that itself scatters by 1/31 of the variance, and
at k = 8 the weights (0.002 to 0.006 low) and the means (up to 0.14 counts
low) from the rounding (see Why these widths). One snapshot scatters more, as
any constant-step estimator does, with a standard deviation of about 0.09 in
the weights at k = 4 and 0.04 at k = 8. The check holds the averages of one
well to the bounds and a snapshot to the bound plus four times its expected
scatter, and is seen to fail on a stream whose channel 0 sits 3 counts off
the known means. No sample was assigned to the wrong state in any of the 480
runs of the stream.

A dye that is absent for 5,000 samples at k = 8 keeps its means and
variances, and its weight falls to WEIGHT_MIN. Its first returning sample
wins, and the weight recovers with a time constant of 256 samples of the well
(about 100 of the dye). Averaged over wells, it is back within 0.05 of its
average before the absence after 500 samples of the well. One well's weight
also carries the 0.04 scatter of a snapshot, so no number of samples brings
every well within 0.05. After 656 samples of the well (about 260 of the dye)
it lies 0.03 below that average with a standard deviation of 0.044, and
within 0.21 of it on any seed (the mean error and four standard deviations).

A channel that reads 0 on every sample is held by the floors and the clamp
with every field in range. When such a channel sits far from every mean, all
states' quadratic terms saturate, the responsibilities split by weight and
determinant, and a state whose mean is far from 0 on that channel can stay
unused until the well is restarted.

Tables
------

The tables are written into ``rtl/eme_tables_pkg.sv`` by
``scripts/gen_tables.tcl``, and the reference model computes the same values
from the formulas. round() is round half up.

=====  =======  =======================================================  ================
Table  Index    Entry                                                    Range
=====  =======  =======================================================  ================
LOGD   j 0-127  round(4096 * log2(1 + j / 128))                          0 to 4,073
RQ     j 0-127  round(2^17 / (2 ln 2 (128 + j)))                         739 to 371
LW     w 2-127  round(4096 * log2(w / 128))                              -24,576 to -46
EXPT   f 0-31   round(4096 * 2^(-f / 32))                                4,096 to 2,093
RR     i 0-127  round(255 * 2^17 / ((128 + i) * 32))                     8,160 to 4,096
=====  =======  =======================================================  ================

LW is used only from WEIGHT_MIN up, because of the floor.

Forwarding and hazards
----------------------

Every valid sample reads, updates and writes back its well's record in every
state. The well enable acts only on the result (on its state, from release
1.1), so the tracker, the forwarding and the write-back follow one valid bit.

A sample B of well w reads the macros at its P1 edge. An earlier sample A of
the same well writes at its P11 edge. With B at distance d cycles behind A,
B needs A's record from a register when d is 8 (A's P10), 9 (A's P11 copy) or
10 (A's P12 copy). At d = 10, B's read and A's write would meet on the same
edge, and the macro has no collision handling. From d = 11 on, the macro
returns A's record.

The tracker is a shift register of (valid, well) for P0 to P12. It compares
the well in P0 with the valid entries in P8, P9 and P10 (which will be in P10,
P11 and P12 when B reaches the mux) and registers a one-hot select at P1,
replicated for each bank, so that only the mux itself is on the loop. When B
will take a forwarded record or the initial record, its read is not issued
(A_MEN low at the P1 edge), so the two ports of a macro never meet on one
address in one cycle. The SRAM wrapper asserts this in simulation. The read
registers then keep their contents, and the P11 and P12 copies load only when
a younger sample will select them (section Power recovery).

=============================  ================================================================
Case                           Outcome
=============================  ================================================================
restart set                    the mux takes the initial record, whatever else matches
d = 8, 9, 10                   the mux takes the wide P10, P11 or P12 record
d >= 11                        the mux takes the decoded macro data
d from 1 to 7                  B computes on the record as the macro holds it at B's P1 edge
                               (no forwarding), A's update is overwritten by B's write-back,
                               and the illegal-repeat status bit is set
two or three matches           the youngest record wins (P10 before P11 before P12)
d 1 to 7 with a match 8 to 10  the match at 8 to 10 is forwarded as usual, and the illegal-repeat
                               bit is set. A restart within 1 to 7 cycles sets it only up to
                               release 1.2 (section Release 1.3 ECO).
well disabled                  the record is read, updated and written back as usual, and the
                               result carries state 7 (no call). Release 1.0 sends no result.
not configured                 the sample is dropped at P1: no result, no write-back, no
                               tracker entry
=============================  ================================================================

Note that a repeat at 8 to 10 cycles uses the wide record, while a longer one
uses the encoded record. The two differ by the encoding of the variances and
the cross term, and the reference model follows the spacing.

Every sample reads and writes both macros of every state, so each macro sees
at most one read and one write a cycle, on separate ports. Port A reads and
port B writes. The BIST inputs are tied off, A_DLY and B_DLY are tied to 1 as
the datasheet requires, and the bit masks are tied to all ones.

Results
-------

Every accepted sample gives exactly one result, 11 cycles after it is on the
pins, unless a core reset falls while it is in flight. A sample is accepted
when the slice is configured at its P1 edge. The result register at the east
edge is loaded by the P9 valid bit alone, and res_state is the winner of P9
for an enabled well and 7 for a disabled one.

=========================================  =========  ============================  ===================
Sample                                     res_valid  res_state                     res_well, res_resp
=========================================  =========  ============================  ===================
accepted, well enabled                     1          winner, 0 to 4                as computed
accepted, well disabled                    1          7 (no call)                   as computed
dropped at P1 (not configured)             0          unchanged                     unchanged
in flight at a core reset                  0          0 (reset value)               0 (reset value)
=========================================  =========  ============================  ===================

Disabled wells
~~~~~~~~~~~~~~

The well enable gates only the result's state, not whether there is a result.
A disabled well is read, updated and written back like any other, so the
basecaller can count every sample of every well and still tell a disabled
well's sample (state 7) from a dropped one (no result). For example, with
well 5 disabled, a sample of well 5 on the pins in cycle 100 gives res_valid
high in cycle 111 with res_well 5, res_state 7 and the responsibilities that
its record gave, and the record is written back at P11 as usual.

The enable that counts is the one that the sample captured at its P1 edge
(section Commit). When a commit enables or disables a well while its samples
are in flight, each sample follows the configuration in force at its own P1
edge: samples before edge c + 1 use the old enable and give the old outcome,
and samples from c + 1 on use the new one. No sample mixes them.

Release 1.0 loads the result register only for an enabled well, so a
disabled well's sample gives no result there, and res_state never reads 7.
Nothing else differs between the releases.

Register ring
-------------

The ring is a byte-wide stream on clk_ring (20 MHz) through every slice of
the chip. Each slice registers ring_in at its north edge, applies its hop
logic, and registers ring_out, so it adds two ring cycles. Frames are six
bytes long and are separated by at least one idle cycle (ring_in_valid low).

====  ==========================================================
Byte  Contents
====  ==========================================================
0     bit 7 answered, bits 6:0 hop count
1     command: 8'h01 read, 8'h02 write
2     register address
3     data bits 15:8
4     data bits 7:0
5     status: bit 0 accepted, bits 7:1 zero
====  ==========================================================

The host sends bytes 0 and 5 with answered and accepted clear. A slice:

* consumes a frame whose hop count is zero and which is not answered. It sets
  answered in byte 0, puts the register's value into bytes 3 and 4 of an
  accepted read, writes bit 0 of byte 5 (accepted or refused), and applies an
  accepted write one clk_ring edge after it captures the idle cycle that ends
  the frame;
* decrements the hop count of any other frame that is not answered;
* passes an answered frame unchanged.

A consumed frame with a command other than read or write is refused.
ring_out_data is 0 whenever ring_out_valid is low.

The framer counts bytes from the last idle cycle. A frame that ends before
its sixth byte or runs past it is not applied, and every byte of it still
leaves the slice with the edits above. A frame that is cut short therefore
reaches the next slice short, and is dropped there too.

Registers
~~~~~~~~~

=============  ==========  ======  ===================================================
Address        Name        Access  Contents
=============  ==========  ======  ===================================================
8'h00          STEP        r/w     bits 3:0 step k; a write whose 16-bit data is outside
                                   1 to 10 is refused
8'h01          COMMIT      r/w     a write (any data) starts a commit; a read returns bit 0 busy,
                                   bit 1 done, bit 2 failed
8'h02          STATUS      r       bit 0 configured, bit 1 illegal repeat, bit 2
                                   determinant clamp
8'h03 - 8'h06  MBIST       r/w, r  memory self-test, from release 3.1 (section Memory
                                   self-test, Registers)
8'h10 - 8'h23  INIT        r/w     initial records, address 8'h10 + 4 s + j holds
                                   16-bit word j of state s: j = 0 m0, 1 m1,
                                   2 hi[15:0], 3 hi[31:16]
8'h40 - 8'h7F  ENABLE      r/w     well enables, address 8'h40 + i holds wells 16 i to
                                   16 i + 15, well 16 i in bit 0
=============  ==========  ======  ===================================================

A read or write of any other address is refused. STEP, INIT and ENABLE are
the configuration registers. They have no reset, so after power-up every
configuration word must be written before the first commit. Every write is
refused while a commit or a test is busy: a write whose byte 5 is on ring_in
in cycle k is refused when a commit or a test is busy after edge k, the edge
that the busy window gives for reads. A read is always accepted at a listed
address. Unused bits read as 0.

Commit
~~~~~~

The core never reads the ring-side registers directly. It works from a copy.

1. A write to COMMIT sets the request flop on clk_ring and clears done and
   failed. COMMIT reads busy from then on.
2. A two-flop synchronizer carries the request into clk_core. At core edge
   c, the third rising edge of clk_core at which the request is high at the
   synchronizer's input, the core copies the enables and the step. At edge c + 2
   it copies the initial records, sets the configured bit and clears the
   illegal-repeat and clamp bits. At c + 3 it raises the acknowledge.
3. The acknowledge travels back through a synchronizer. The request falls on
   the acknowledge and the acknowledge falls on the request.
4. When the ring sees the acknowledge low again, the handshake has ended.
   Two clk_ring cycles later the ring reads the synchronized configured bit:
   1 sets done, 0 sets failed, and busy clears. The wait lets a core reset
   that fell late in the handshake reach the configured bit first. At the
   functional clock rates, COMMIT reads busy for 9 clk_ring cycles from the
   edge at which the write takes effect, at every phase of clk_core (Busy
   window below).

A sample captures its enable bit and its step at its P1 edge and carries them,
and its restart takes the initial record at P3, two edges later. Because the
records are copied two edges after the enables and the step, every sample
runs on one configuration, the one in the copy registers just before its P1
edge. Samples before edge c + 1 use the old configuration and samples from
c + 1 on the new one. From the unconfigured state (after power-up or a core
reset) the configured bit rises at edge c + 2, so the first sample accepted is
the one captured at edge c + 2, whose P1 edge is c + 3, and every sample
captured before it is dropped.

The status bits reach the ring through synchronizers, one bit each. The
configuration data is held stable by the refusal of writes while busy, so it
crosses as data qualified by the request.

Busy window
^^^^^^^^^^^

How long COMMIT reads busy follows from the register stages of steps 1 to 4,
for a clk_core period T (10 ns specified), the clk_ring period R (50 ns) and
any phase between the clocks. Ring edge k ends ring cycle k, counted as the
interface counts it: cycle 0 is the idle cycle that ends the COMMIT write
frame on ring_in. The framer's input register takes that idle at edge 0, so
the write strobe is up in cycle 1 and busy is set at edge 1. A read whose
byte 4 is on ring_in in cycle k is taken into the input register at edge k,
and its output register takes the COMMIT bits as they stand after edge k. So
if busy clears at edge N + 1, the reads of cycles 1 to N return busy, and N
is the busy window. Times below are taken from edge 1. Each capture is at the
first edge of the capturing clock after the edge that changed the signal.

1. Edge 1 raises the request. The first flop of the request synchronizer
   takes it at the first clk_core edge after edge 1, w1 later (0 < w1 <= T).
2. The second synchronizer flop takes it one core edge later, and edge c of
   the commit's step 2 is the next. The acknowledge rises at c + 3, 5 T after
   the first flop's edge, at w1 + 5 T.
3. The first flop of the acknowledge synchronizer takes it at ring edge
   1 + A, with A = floor((w1 + 5 T) / R) + 1. The second flop follows at the
   next edge, and the request falls at the one after, edge 3 + A.
4. The core's first flop takes the fall at the first clk_core edge after
   that, w3 later (0 < w3 <= T). request_core falls one core edge later,
   and the acknowledge at the next, w3 + 2 T after edge 3 + A.
5. The acknowledge synchronizer takes the fall at ring edge 3 + A + B, with
   B = floor((w3 + 2 T) / R) + 1, and shows it at the next edge. Settle
   starts at the edge after (01), moves on (10), and busy clears at the
   edge after that, edge 7 + A + B.

So N = 6 + A + B, and with w1 and w3 anywhere in (0, T], whatever the
phase:

.. code-block:: text

   N     = 8 + floor((5 T + w1) / R) + floor((2 T + w3) / R)
   N min = 8 + floor(5 T / R) + floor(2 T / R)
   N max = 8 + floor(6 T / R) + floor(3 T / R)

=====================  =====  =====  ===========================================
clk_core period T      N min  N max  Note
=====================  =====  =====  ===========================================
T < R / 6              8      8      8.333 ns: 6 T = 49.998 ns, 2 ps below R
R / 6 <= T < R / 5     8      9      by phase; at 9 ns 8 when w1 < 5 ns, else 9
R / 5 <= T < R / 3     9      9      10 ns, the specified rate, up to 16.7 ns
=====================  =====  =====  ===========================================

The framer's registers and the settle stages are fixed ring edges. Only the
two crossings into clk_core (w1, w3) and the two back into clk_ring (the
floors) depend on the phase. At 10 ns, 5 T equals R, so the acknowledge
always rises between edges 2 and 3 and falls within the ring cycle after the
request's fall: the window is 9 at every phase, and the locked bench's single
phase (clk_ring 2.3 ns after clk_core) sees the only value there is.

On silicon a signal reaches the other domain a path delay after its
launching edge, and a first synchronizer flop that samples a change within
its setup and hold window settles to either value. A delay only moves a
capture later, so the minimum holds. The maximum holds with 6 T and 3 T each
raised by D, the path delays and setup times of the two crossings in the
term, which the two 10 ns max-delay limits keep to 20 ns at most (section
Clocks, resets and modes). At 10 ns, 6 T + D stays below 2 R and 3 T + D
below R while D is below 20 ns, which any positive slack on the limits
gives, so the window stays 9. At 8.333 ns a D of more than 2 ps lets the
acknowledge miss ring edge 2 at the phases where w1 is near T, so silicon may
read busy for 9 there, where the RTL reads 8 at every phase. The handshake
RTL (eme_ring, eme_ring_core, eme_sync, eme_ring_framer) and these limits are
the same in releases 1.0 to 2.0, so the window holds for all of them.
make test-commit-window measures it on the ring unit at 10, 8.333 and 9 ns,
over 64 phases and the locked bench's 2.3 ns, and compares each phase with
the bound and with the formula above.

Commit and core reset
^^^^^^^^^^^^^^^^^^^^^

A core reset clears the core side of the handshake (request synchronizer,
copy sequence, acknowledge and configured bit) and leaves the ring side
running. Which way the commit ends, and when, follows from the edges of the
undisturbed handshake in Busy window: ring edge 1 + A takes the acknowledge,
3 + A lowers the request, 5 + A + B takes the configured bit into its
synchronizer, and busy clears at 7 + A + B, which is N + 1. For the reset,
let r be the clk_core edge at which it acts (the second rising edge with
rst_core_n low) and L the first edge at which the core runs again (the third
rising edge with rst_core_n high). Let F be the first clk_ring edge after L,
numbered like edge 1. The last column of the table gives the latest ring
cycle from which a read of COMMIT returns done or failed.

====  ========================  ====================  ======  ======================
Row   Reset acts at r           Core runs again at L  COMMIT  Read from cycle, latest
====  ========================  ====================  ======  ======================
1     before edge 1 + A         any time              done    max(N max + 1, F + M)
2     after 1 + A               at or before 3 + A    done    N max + 1
3     after 1 + A, before       after 3 + A           failed  N max + 1
      5 + A + B
4     after 5 + A + B           any time              done    N + 1
====  ========================  ====================  ======  ======================

A write that takes effect while the core is in reset falls in row 1, and a
reset that acts after busy clears does not overlap the commit.

In the first row the ring never sees the acknowledge, keeps the request up,
and the core runs a full handshake from L:

.. code-block:: text

   M = 7 + ceil(5 T / R) + floor(3 T / R)

M is 8 at 10, 9.091 and 8.333 ns. In the second row the ring has seen the
acknowledge, but the core leaves reset while the request is still up and
copies a second time. Its configured bit rises 4 T after L at the latest,
and the ring takes it one ring cycle after the request falls, so the rule
needs 4 T < R (T below 12.5 ns). A slower clk_core can read failed there
with the core configured. In the third row the core's copy is lost and the
request is gone, so nothing copies it again. Busy then clears as early as
edge 6 + A, after 5 + A busy cycles (7 at 10 ns, 6 at 8.333 ns), below
N min.

In the last row the reset comes after the ring has taken the configured bit,
so COMMIT reads done and STATUS shows configured low a few ring cycles later.
For the host this is the same as a core reset right after the commit, and
in every other row COMMIT and STATUS agree. Where two of the compared edges
fall together, either outcome is correct.

make test-commit-window checks the rows on the ring unit and its two reset
synchronizers over 24 phases, reset starts from 12 core cycles before the
write to 40 after it and resets 4 and 9 cycles long, at 8.333, 9, 9.091, 10
and 12 ns. At 15 ns it must find commits of row 2 that read failed with the
core configured, as the 4 T < R condition predicts. On silicon each
comparison moves by the path delay of the crossing involved, so near a row's
boundary either outcome can occur. Row 2 also needs the request and
configured crossings together to stay below R - 4 T (10 ns at 10 ns),
which their 10 ns limits alone do not ensure.

Clocks, resets and modes
------------------------

clk_core (8.333 ns in release 3.0, 10 ns before) and clk_ring (50 ns) are
unrelated. The only crossings are
the commit request and acknowledge (synchronizers), the configuration data
(qualified by the request), the three status bits (synchronizers), the
self-test's request and acknowledge (synchronizers) and its results
(qualified by the acknowledge, from release 3.1), the two reset inputs
(reset synchronizers, rst_ring_n on clk_ring and, for the core side of the
self-test handshake, on clk_core from release 3.3), and rst_ring_n gating
the COMMIT and MBIST requests into their clk_core synchronizers (from release
3.2). Each is bounded by set_max_delay of 10 ns
with set_false_path -hold in the constraints.

Both resets are active low and are synchronized to their own clock on both
edges, so they act on a cycle boundary. This keeps the macros' enables from
changing inside a cycle and keeps an asynchronous reset edge from opening a
configuration word's clock gate halfway through a write. Each clock must run
for at least four cycles while its reset is low, and clk_core for at least
two rising edges while rst_ring_n is low, because rst_ring_n also resets the
core side of the self-test handshake through a synchronizer on clk_core. The reset of a domain acts
after the second rising edge of its clock at which the reset input is low,
and releases after the second rising edge at which it is high.

========================  =========================================================================
Event                     Outcome
========================  =========================================================================
core reset                the pipeline empties (samples in flight give no result and no write-back),
                          the tracker, LFSRs and status bits clear, the core copy returns to its
                          reset values (all wells disabled, k = 1, initial records zero) and the
                          configured bit clears. The macro contents, the ring side and the core
                          side of the self-test handshake are kept. Samples are ignored until a
                          commit completes.
core reset during commit  a commit requested during a core reset completes when that reset ends.
                          A commit that overlaps the start of a core reset may or may not be
                          applied, and COMMIT reads done or failed as section Commit and core
                          reset gives. STATUS agrees with it, except after a reset in the
                          commit's last two ring cycles, which reads done.
ring reset                the frame logic, the handshake flops, COMMIT's bits and the ring's copy
                          of the status bits and the core side of the self-test handshake
                          clear; the configuration registers keep their
                          values. ring_out_valid is low during the reset. A commit in progress
                          leaves the core with the old or the new configuration, never a mix.
========================  =========================================================================

Up to release 3.1 the core reset must end after the ring reset has acted at
power-up, because the ring's request flops are undefined until then and the
core takes a request that is up when it leaves reset as a new one. For the
self-test that starts a test, and for COMMIT it copies an undefined
configuration and sets the configured bit (section Release 3.2 ECO, What 3.1
does). From release 3.2 the order is free.

After a core reset ends, the input port first captures at the third rising
edge of clk_core with rst_core_n high (edge 3). Samples are accepted once a
commit has completed, the first the one captured at the commit's edge c + 2
(section Commit). For the ring, the framer is armed by ring_in_valid low at
edge 3 or later, and a frame whose first byte is on the pins at the next edge
is accepted. Bytes that arrive before the framer is armed do not leave the
slice.

The slice has two modes. In functional mode (func) both clocks run at their
own rates. In scan shift mode (shift) both clocks run at 50 ns, and scan_en
and test_mode are held at 1. test_mode bypasses the reset synchronizers and
opens the clock gates through their test enable.

Full scan replaces every flop except the first stage of each synchronizer.
The eight chains are kept within one clock domain, so no lockup latch is
needed, and are balanced within 10% inside each domain. The chains are shared
between the domains by their flop counts. scan_in[i] feeds chain i and
scan_out[i] ends it. Before insertion, scan_out is tied low in the RTL.
The last flop of a chain has no reset, so each scan_out[i] is driven through
an AND with test_mode. It reads 0 in functional mode, known from reset on, and
follows the chain in test mode.

The chains are stitched by location after global placement, and reordered
once the clock tree is built, so that the flops of each leaf net of the tree
follow each other. A hop between two leaves sees their skew, and those hops
were the only scan hops that needed hold buffers.

Clock gates sit on each pipeline stage's registers (enabled by that stage's
valid), on the ring's configuration words (enabled by their write) and on the
core's configuration copy (enabled by the copy). The result register and the
P11 and P12 copies follow the same rule.

Floorplan
---------

This section gives the floorplan of releases 1.0 to 1.3. Release 2.0 keeps
its arrangement on a smaller outline, with bank 4 facing north (section
Compact derivative).

The outline is a 3:2 rectangle, long side west to east. It was sized once so
that the standard-cell and macro area of the frozen netlist (commit 3282554)
fills 52% of the core, the same measure as initialize_floorplan's
utilization, and is frozen with the RTL as fixed figures:

==============  ==========================================================
Die             3,464.64 by 2,309.58 um (8,001,923 um2, goal at most 8,002,000)
Core            3,441.60 by 2,294.46 um: 7,170 sites of 0.48 um, 607 rows of 3.78 um
Margins         11.52 um west and east (24 sites), 7.56 um south and north (2 rows)
Utilization     52% at floorplan, within 2 points either way
==============  ==========================================================

The floorplan script places these figures and does not recompute them from
the netlist it reads, so that a later synthesis or ECO cannot move the die.
The floorplan check fails if the die or the core differ from them by more
than one database unit, or if the netlist's cells and macros fill the core at
floorplan by less than 50% or more than 54%.

Each macro is 685.49 by 385.37 um, with every signal pin on one long edge on
Metal2 and its supply pins running north to south on Metal4 across the whole
macro. Macros are placed unrotated or mirrored (R0, MX, MY, R180), so that
Metal5 straps cross their supply pins, and each faces its pin edge towards
its lanes. Metal1 to Metal4 are blocked over a macro, so only west-to-east
Metal5 wires cross one.

.. code-block:: text

    north: ring_ pins, clk_ring, rst_ring_n (centre)
   +------------------------------------------------------------------+
   | [bank0 lo][bank0 hi]  (pins face south)  [bank1 lo][bank1 hi]    |
   |   lane 0: lik, upd                ring       lane 1: lik, upd    |
   |                                                                  |
   | input  [bank4 lo]   responsibility   [bank4 hi]   result          |
   | port    (pins face south)    unit    (pins face south)  register  |
   |              lane 4: lik, upd (under bank 4)                     |
   |   lane 2: lik, upd                             lane 3: lik, upd  |
   | [bank2 lo][bank2 hi]  (pins face north)  [bank3 lo][bank3 hi]    |
   +------------------------------------------------------------------+
    south: scan_ and test_mode pins (centre)

Banks 0 to 3 sit in pairs against the north and south core edges with their
pins facing the centre, and each state's lanes sit directly in front of its
own pair, so that the 128 bits a cycle between a pair and its lanes stay
local. Bank 4's macros flank a central channel that joins the north and south
bands. The responsibility unit sits in that channel, where the five lanes'
log-likelihoods meet, and the input port and the result register sit at the
west and east ends of the middle row, next to their pins. Only about 50 bits
a cycle run along the spine from the west pins to the east pins, so the
macro rows never lie across the heavy traffic. The read registers are placed
under each macro's data pins, because the 7.4 ns access leaves under 2 ns for
the wire. Macros keep a halo of at least 20 um, and 40 um on their pin edge.

The macros' clock pins may be taken from an earlier point of the clock tree
than the flops (useful skew), which helps both the read path and the hold
time of about 0.9 ns at the macros' inputs at the slow corner.

Size
----

The planned size is about 100,000 cells: the size that trial synthesis gave
at FRAC_W 6 (runs 01 to 03, three reduction attempts), which corrects the
first estimate of about 31,000 placed cells, low for this arithmetic. The
locked ceiling (cells = 200,000) is twice this plan, and sign-off's size bar
allows 1.5 times the ceiling without buffers and ties. Each of the 15
multiplies of a lane pair needs at least about 4mn - 3n cells for an m by n
product, because the kit has no adder cell, and the ten lanes carry their
records from P3 to P10 in flops. The lanes therefore multiply the 5-bit
mantissas of the float codes instead of full variances, and each pair of
lanes shares its three squares. FRAC_W moves the total by only 1.5% between 8
and 6, so it is set to 6.

The synthesized census at the slow corner (run 03, commit 3282554) is:

============  =======  ==========
Kind          Cells    Area (um2)
============  =======  ==========
macros        10       2,641,673
flops         12,926   633,465
clock gates   177      5,460
ties          1,711    12,418
buffers       2,486    23,589
logic         83,938   792,295
total         101,248  4,108,899
============  =======  ==========

"Ties" counts the tie cells and the buffers that share them out at a fanout
of 8. By unit, one likelihood lane is about 7,400 cells, one update lane
7,700 (1,300 of them flops), the responsibility unit 5,800, one bank 2,000,
the input port 1,400 and the ring with the core copy about 8,700. Sign-off
counts 97,041 cells without buffers and ties (run 05), within its bar.

Release 1.2 synthesizes to 104,737 cells (run 14), about 3,900 more than
1.1, most of them the update lanes' slot read muxes. Sign-off counts 99,979
without buffers and ties.

Release 2.0, with 1.3's RTL, synthesizes to 104,312 cells by sign-off's count
(run 21), and sign-off counts 99,729 without buffers and ties.

The outline follows from the census. Cells and macros take 4.11 mm2, and at
52% the core is 7.90 mm2; a 3:2 core of whole rows and sites nearest that is
3,441.60 by 2,294.46 um, the figures that the section Floorplan fixes.

Releases
--------

=======  ========  ==========  ==============================================================
Release  Commit    Signed off  Content
=======  ========  ==========  ==============================================================
1.0      0ee2e5e   run 09      first release, no result for a disabled well
1.1      ee06b58   run 11      state 7 for a disabled well, an all-layer ECO on 1.0's database
1.2      8265215   run 15      the RTL function of 1.1 on a new layout, for lower power
1.3      bf4df36   run 17      no illegal-repeat bit for a restart, a metal-only ECO on 1.2
2.0      4635cf4   run 21      1.3's function on a 6.4 mm2 outline, a new layout
3.0      f185888   run 30      2.0's function and outline at 120 MHz, a new layout
3.1      76e4773   run 37      3.0 with a self-test of the ten SRAMs, a new layout (first
                               release run 34 at d632195 left three own checks open)
3.2      b50204f   run 40      either order of the resets at power-up, a metal-only ECO on
                               3.1 with two spares
3.3      c8466a8   run 43      no second self-test after a core reset at the test's end, a
                               new layout on 3.2's outline and pins
=======  ========  ==========  ==============================================================

Release 1.1 changed two lines of eme_resp. The result register is loaded by
the P9 valid bit alone, where 1.0 also needed the well's enable, and res_state
takes winner_p9 | ~enable_p9, which is 7 for a disabled well. It was made on
the routed and filled database of 1.0 rather than a new layout. One
sg13g2_and2_1 (the result load) was removed and three sg13g2_nand2b_1 were
added, one for each bit of res_state, and no placed cell moved. 1.0 had no
spare cells, so the new cells changed the front-end layers and every mask
from Activ up was new. The ECO's script and its sign-off goals belong to
commit ee06b58, and run 10 records how it was made.

Release 1.2 keeps the RTL function of 1.1, and its ports and registers behave
exactly as those of 1.1. It is a new layout of the block, made to recover
power.

Release 1.3 changes one term of eme_input, so that a restart never sets the
illegal-repeat bit. It rewires one spare cell of 1.2 on Metal1 to Metal5 and
keeps every other mask (section Release 1.3 ECO).

Release 2.0 has the RTL, ports and registers of 1.3, and behaves exactly as
1.3. It is a new layout in 6.39 mm2 for the next chip (section Compact
derivative).

Release 3.3 resets the core side of the self-test's handshake with the ring
reset instead of the core reset, so that a core reset just after the test's
end no longer starts the test again (section Memory self-test, Control). It is
a new layout of the RTL of 3.2 with that change, on 3.0's outline and pins,
with the flow of 3.1 and a reserve for the self-test's write registers in the
routed repair.

Release 3.2 gates the ring's two requests into the core with rst_ring_n, so
that the resets may end in either order at power-up. It rewires two spare
cells of 3.1 on Metal1 to Metal5 and keeps every other mask (section Release
3.2 ECO).

Release 3.1 adds the memory self-test to 3.0, with the registers 8'h03 to
8'h06, on a new layout of 3.0's outline and pins (section Memory
self-test).

Release 3.0 has the RTL, ports, pins and registers of 2.0, and behaves
exactly as 2.0 at its faster clock. It is a new layout on 2.0's outline,
synthesized for clk_core at 8.333 ns, with the resets built as trees
(section Speed grade).

Power
-----

The grid has Metal1 rails, Metal5 straps running west to east over the whole
core (also crossing the macros' Metal4 supply pins), and TopMetal1 straps
running north to south, which are the block's supply pins. TopMetal2 is left
to the chip. The static drop limit of 3% per rail is for this block alone, fed
at the points where the chip's TopMetal2 straps cross the TopMetal1 straps.
The macros' VDD!, VDDARRAY! and VSS! join VDD and VSS.

Power recovery (release 1.2)
----------------------------

Release 1.1 signed off at 193.3 mW over the workload's streaming window.
Release 1.2 must reach 180 mW or less on the same workload and window, with
every other limit and target of 1.0 unchanged and the same ports, pins and
pin order. The figure is sign-off's power check at the typical corner
(1.20 V, 25 C), with the activity of its own simulation of the workload on
the final netlist. The plan below starts from the breakdown of 1.1's final
layout in run 12:

================================  =======
Class                             mW
================================  =======
SRAM macros                       85.61
register clock pins               42.85
clock leaf buffers and wires      16.96
clock trunk buffers and wires     12.44
register data                     12.85
logic and repair buffers          21.85
clock gates                       0.43
hold buffers                      0.35
total                             193.34
================================  =======

Almost every core register is clocked in every cycle, because the workload
sends a sample in 99.8% of its cycles and the stage clock gates follow the
valid bits. A register that is clocked costs about 4.3 uW in its clock pin
and a share of the leaf buffer that drives it, whether or not its data
changes. The changes therefore aim at registers that load every cycle
although a later stage reads them only one cycle in four, or rarely.

Update lane slots
~~~~~~~~~~~~~~~~~

In 1.1 each update lane carries the P3 record, d and the step (131 bits) and
the three covariance differences (63 bits) through shift stages P5 to P8, and
only P9 reads them. In 1.2 a sample leaving P4 is written into one of four
slots, chosen by a 2-bit count that advances every cycle, and P9 reads the
slot that the count names four edges later. Because the pipeline never
stalls, a sample that enters P4 at edge e always reaches P8 at edge e + 4,
when the count has come round to the same slot, and the three samples in
between write the other three slots. The read happens at the edge where the
slot may be written again, so flop timing gives the old contents. Any start
value of the count would work, but it is reset with the core reset, so that
it is never unknown in a four-state simulation.
Each slot has its own clock gate, enabled by the P4 valid bit and its count
value, so one slot in four is clocked in a cycle.

Example: a sample in P4 at edge 100 with the count at 2 is written into slot
2. Samples at edges 101, 102 and 103 go to slots 3, 0 and 1. At edge 104 the
count is 2 again, the sample is in P8, and the P9 registers load from slot 2
while the next sample overwrites it.

The number of flops stays the same (3,880 in five lanes). Their clock-pin
power should fall to about a quarter, and their leaf buffers run one cycle in
four. Their data inputs still see every new P4 value, because the four slots
share one input net, so part of the data power stays. A 4:1 read mux of 194
bits a lane is added. The expected saving is about 15 mW in the registers
(12.5 to 15.5 mW, depending on how much data power stays), less about 1 mW
for the muxes, and about 5 mW in the clock leaves (38% of the clocked
registers, with three quarters of their 17.0 mW share of leaf power less the
buffers that stay busy), about 19 mW in all.

Copy and read registers loaded on demand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks' P11 and P12 copies of the wide record are read only by the
forwarding mux, for a repeat of the same well at a distance of 9 or 10
cycles. The tracker knows this in time: at d = 9 the younger sample is in P1
when the P11 copy loads, and at d = 10 it is in P0 then and in P1 when the
P12 copy loads. The input port therefore tells the banks to load the P11 copy
for a P1 select of P11 or a P0 select of P12, and the P12 copy for a P1 select
of P12. The P2 read registers load only after a macro read, which is skipped
for a forwarded record or a restart. A load that is not needed is harmless, so
the conditions may be wider than these but never narrower. The tracker's
well and valid registers load as in 1.1. The workload has 275 repeats at 9
or 10 of its 6,144 results, so the copies (97 bits each, 970 flops in the
five banks, 4.65 mW) should fall to about 0.2 mW, a saving of about 4.4 mW.

The load of the P11 copy for d = 10 comes from the tracker's compare in P0,
and runs from the input port to the clock gates beside each bank. The P0
well comes from the input register, not the pins, so this path has the whole
cycle less the gates' enable setup. Sign-off times it with every other path. The read
registers (1.5 mW) lose the forwarded cycles, about 0.1 to 0.3 mW.

Changes judged and left out
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold buffers cost 0.35 mW for all 1,980 of them, so repairing hold once on
global-route parasitics would save almost nothing in power. Relaxing the
clock skew limit from 0.05 to 0.15 ns saved about 7 mW in run 07 but nearly
doubles the hold buffers and costs hold margin, and the two RTL changes above
already reach the target. SRAM access is 44% of the power, but every valid
sample must read and write each record once, and the reads that forwarding
replaces are already skipped. Two layout changes were tried and kept (run
13): the clock leaves aim at a slew of 0.15 ns instead of the libraries'
0.09 ns, which saved 1.2 mW for 0.28 ns of latency, and cells off the critical
paths are sized down after the tree while 0.6 ns of setup slack is kept,
which saved 0.4 mW.

Budget
~~~~~~

==================================  ============
Change                              Saving (mW)
==================================  ============
update lane slots                   about 19
copies and read registers           about 4.5
total                               about 23.5
==================================  ============

From 193.3 mW this gives about 170 mW, 10 mW under the target, which leaves
room for the spare cells' leakage and for the differences between layouts.
No change adds a stage or moves a stage boundary, so latency stays at 11
cycles and the 8-cycle repeat is unchanged. The slot read mux sits in P8,
which holds only the slot read, so it adds no logic to a critical path. We
keep at least 0.5 ns of setup slack at the slow corner at sign-off.

Outcome
~~~~~~~

The release run (run 15) gives 166.2 mW, 27.1 mW under 1.1 and 13.8 mW under
the target, with +0.874 ns of setup slack at the slow corner. By class, the
register clock pins fell from 42.9 to 26.3 mW, the clock buffers and wires
from 29.4 to 18.1 mW and the register data from 12.9 to 11.5 mW, while logic
and repair buffers rose from 21.9 to 24.1 mW with the slot read muxes. The
SRAMs stay at 85.6 mW.

Spare cells
~~~~~~~~~~~

Release 1.1 had to change every mask from Activ up, because 1.0 held no spare
cells. From 1.2 on, the layout carries spare cells, so that the next change
of a few gates only rewires them on Metal1 to Metal5 and keeps the base
layers. A metal-only fix of this block typically needs a gate for each bit
of a small field (the three nand2b of 1.1 on res_state), an enable term on a
load or a clock gate's enable (an and2 is a nand2 and an inverter, an or2 a
nor2 and an inverter), a mux bit for a new select or default, an inverter to
turn a polarity, or a register bit for a flag. Each group holds enough for
two fixes of each kind, and three nand2b for a change of the size of 1.1's.

=======  ==================  =========  =====  ==========  ============
Kind     Cell                Per group  Total  Area (um2)  Leakage (pW)
=======  ==================  =========  =====  ==========  ============
nand2b   sg13g2_nand2b_1     3          57     9.07        128.6
nand2    sg13g2_nand2_1      2          38     7.26        81.2
nor2     sg13g2_nor2_1       2          38     7.26        82.9
inv      sg13g2_inv_1        2          38     5.44        63.0
mux2     sg13g2_mux2_1       2          38     18.14       246.3
flop     sg13g2_sdfrbpq_1    2          38     63.50       720.8
tie      sg13g2_tielo        13         247    7.26        57.8
=======  ==================  =========  =====  ==========  ============

Area and leakage are each cell's, the leakage from the typical Liberty
(1.20 V, 25 C). The flop is the design's own scan flop, so a new register bit
can join a chain by metal too.

A fix can only use spares within reach of short wires, and one unit's
registers spread over up to a millimetre. Each unit therefore gets one group
at the densest cluster of its registers (u_input, u_bank[0..4], u_lik[0..4],
u_resp, u_upd[0..4] and u_ring), and the result register (u_resp.res_*) gets
a group of its own, where the change of 1.1 was. That is 19 groups, 247
spare cells and 247 tie cells. flow/spares.tcl finds each unit's registers by
name after a first global placement, places the groups there as fixed cells,
and then undoes that placement, so the placement proper works around them.

Every input of a spare is tied low to a tie cell of its own beside it, and
every output is left open. A spare flop is therefore held in reset with its
clock low, is no sink of a clock tree, and joins no scan chain. The spares
take 6,171 um2 (0.3% of the standard-cell area) and leak 67 nW at the
typical corner, which is in the power figure. They do not switch.

A metal-only change frees a spare's inputs from its tie and wires them on
Metal1 to Metal5. A spare flop that is used must also get a clock from a
nearby leaf of the tree and be stitched into the nearest chain in the same
change (its SCD from the flop before it, its Q to the next flop's SCD, its
SCE to scan_en), and the scan shift simulation is then run again.

The spares serve no function in 1.2. They are there so that the next
functional change can keep the base layers, which release 1.2 asks for.
Sign-off's structure and logic checks report nothing for them, because their
outputs drive nothing. A spare that a change wires to a load while one of its
inputs is still tied would show there as a constant output.

Release 1.3 ECO
---------------

The host reads STATUS bit 1 (illegal repeat) as a fault of the front end. Up
to release 1.2 a sample with smp_restart set sets the bit like any other
when it follows a sample of its well by 1 to 7 cycles, although a restart
asks for exactly what then happens. From release 1.3 a restart never sets
the bit. A sample without restart at 1 to 7 cycles from an earlier sample of
its well sets it as before, also when that earlier sample was a restart and
also when a match at 8 to 10 is forwarded. Results, records, forwarding, the
memory ports, the other status bits and the ring are those of 1.2, and so
are the latency of 11 cycles and the repeat at 8.

The change is one term in eme_input, made as a metal-only ECO on the routed
database of 1.2 with one of its spare cells. At commit bf4df36 the RTL and
bench changes were the patches eco/rtl.patch and eco/bench.patch, which make
applied to a copy in build/eco, so that 1.2's own sources, constraints and
scripts still rebuilt 1.2's final DEF. From release 2.0 the sources carry
both changes, and the ECO's scripts remain in the history at bf4df36.

Restarts at every distance
~~~~~~~~~~~~~~~~~~~~~~~~~~

We first check that a restart at any distance from the previous sample of
its well loses nothing and meets no port of a macro. Sample R has
smp_restart set and follows sample A of the same well by d cycles. R's
select at P1 is the initial record whatever else matches, and its macro
read is never issued (read_enable is low for a restart), so R adds no read
to any cycle and its read registers do not load. Its P11 and P12 copies are
never asked for, because p11_load and p12_load follow a select that a
restart does not make. Every valid sample writes back once, at its P11
edge, so A writes at t + 11 and R at t + d + 11, and R's record is the one
left in the macros, which is what a restart asks for. Nothing that a later
sample needs is lost: a sample C at 8 to 10 cycles after R takes R's wide
record, and one at 11 or more reads R's write-back.

=====================================  ==============  ==========  ==============  ==============
Case                                   B's record      B's read    Bit, 1.0-1.2    Bit, 1.3
=====================================  ==============  ==========  ==============  ==============
B restart, A at d = 1 to 7             initial         none        set             not set
B restart, A at d = 8, 9, 10           initial         none        not set         not set
B restart, A at d = 11 and up          initial         none        not set         not set
B restart, A at 1 to 7, A' at 8 to 10  initial         none        set             not set
B plain, A restart at d = 1 to 7       macro, stale    at P1       set             set
B plain, A restart at d = 8, 9, 10     A's wide        none        not set         not set
B plain, A at 1 to 7, A' at 8 to 10    A' forwarded    none        set             set
=====================================  ==============  ==========  ==============  ==============

A and A' are earlier samples of B's well, and B's write-back replaces theirs
in every row. The only macro read is that of a plain B with no match at 8 to
10, and it never meets a write-back on its address, because a write at the
same edge (d = 10) always comes with a forwarded record. A stale record
(the macro read before A's write-back) is what the bit reports, and it only
happens for a plain sample.

Gate change
~~~~~~~~~~~

The register is u_input.illegal_event (sg13g2_sdfrbpq_1), and its D net
(_060534_ in 1.2's database) is driven by an sg13g2_nor2b_1 that computes
valid[0] & configured & |match[7:1] and has the register as its only load.
The new term is ~restart_p0, so the new D is the old D while restart_p0 is
low and 0 while it is high. One sg13g2_mux2_1 of u_input's spare group does
exactly that: S takes the restart, A0 the old D net, A1 stays on the spare's
own tie-low net, and X drives the register's D on a new net. A nand2b and an
inverter, or an inverter and a nor2, would do the same with two spares and
one more net.

The restart register u_input.restart_p0 sits at the west edge (x = 407 um),
near the sample pins, while the illegal-repeat register and the input group
of spares are at about x = 1,670 to 1,760 um. Its Q reaches the banks' select
registers and the read-enable logic through three buffers (load_slew2733,
rebuffer17033, rebuffer17034), and every net of that tree carries the same
value. The spare's S therefore joins the tree's last net (net17034), whose
trunk passes about 120 um south of the spare, rather than run 1.3 mm from the
register.

=============================  ===========================================================
Object                         In 1.2's final database
=============================  ===========================================================
register                       u_input.illegal_event$_DFF_PP0_ at 1,756.8, 1,251.2 um
old D net and driver           _060534_ from _152149_ (sg13g2_nor2b_1) at 1,759.2, 1,183.1 um
restart net                    net17034 from rebuffer17034 (sg13g2_buf_4), 7 loads
spare                          spare_input_mux2_0 (sg13g2_mux2_1) at 1,668.0, 1,232.3 um
distance from the spare        139.5 um to the driver, 105.9 um to the register D pin,
                               280.0 um to the nearest pin of net17034 (_102961_ A)
=============================  ===========================================================

The other mux2 of the group (spare_input_mux2_1) lies 12 um further from the
three pins in all, so the script takes spare_input_mux2_0. It finds each of
these objects by query, and it stops if the D net has other loads, if the
spare is not free (an input off its own tie net or an output in use), or if
the tie net has another driver.

Four nets change, and these are the only ones routed again:

=============================  ===========================================================
Net                            Change
=============================  ===========================================================
_060534_                       loses the register's D pin, gains the spare's A0
net17034                       gains the spare's S
spare_input_mux2_0_tie_lo      loses A0 and S, keeps the tie cell and A1
u_input.illegal_event_next     new: the spare's X to the register's D
=============================  ===========================================================

No cell is added, removed, moved or resized, fillers and tie cells
included, so the sign-off goals for cells_added, cells_removed, cells_moved
and cells_resized are 0 and nets_rerouted is at most 4. The spare's timing
is far from any limit. Through A0 the worst path has 4.35 ns of setup slack
at the slow corner and 0.43 ns of hold slack at the fast one, and through S
(from restart_p0 over three buffers) 6.33 ns and 0.78 ns, by the ECO's own
timing reports (eco_setup.rpt and eco_hold.rpt in build/eco/layout).

Routing
~~~~~~~

The router moves other nets' wires to make way, fixed or dont_touch ones
too, and it would then reroute more than the four nets. The ECO therefore
routes in a scratch session from the edited DEF, in which every other net
becomes a special net with its wires as special shapes of the same size, so
that the router sees them only as obstructions. The four nets are routed on
Metal2 to Metal5 with pin access on Metal1, with the flow's global-route
settings. An antenna violation may only be mended by wire, so antenna repair
runs with jumpers alone, and the detailed router's own repair put one jumper
(a short hop up to Metal5) on one net. flow/eco_splice.py then copies the
four nets' new wiring into the edited DEF and stops if any cell or any other
net differs from 1.2's final DEF. The result keeps every mask below Metal1
and above Metal5 and changes Metal1 (via enclosures only) to Metal5 and
Via1 to Via4.

=============================  ==========  ==========  ===============================
Net                            1.2 (um)    1.3 (um)    Layers in 1.3
=============================  ==========  ==========  ===============================
_060534_                       72.7        149.5       Metal3 to Metal5
net17034                       1,509.6     1,574.6     Metal2 to Metal5
spare_input_mux2_0_tie_lo      7.0         3.8         Metal2, Metal3
u_input.illegal_event_next     (new)       105.8       Metal3 to Metal5
=============================  ==========  ==========  ===============================

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

signoff/granite_eme_eco.toml includes the same locked limits and 1.2's feed
points, keeps the power goal of 180 mW, and has a [frozen] table on 1.2's
final DEF that keeps ports, pins, pin order, outline, clock tree, placement
and base layers. The table's layers key names the layers that must stay
unchanged, so it lists TopVia1, TopMetal1, TopVia2 and TopMetal2, and the
signal layers Metal1 to Metal5 with Via1 to Via4 are the ones left free.
Sign-off's equivalence compares the ECO's final netlist with the synthesized
patched RTL, and its RTL check with the patched RTL. The project's own
equivalence job proves the final netlist equal to the patched RTL.

Compact derivative (release 2.0)
--------------------------------

The next chip carries 32 slices, and the 1.x slice takes 8.0 mm2. Release 2.0
is the same block in a slot of at most 6.4 mm2, still 3:2 with the long side
west to east, with the same ports on the same edges, in the same order and
with the same shapes. Its function, ports, registers and timing targets are
exactly those of 1.3, and only the outline, the pin positions and the layout
change. In 1.3 (run 17) the core of 7.90 mm2 holds 2.64 mm2 of SRAMs and
1.84 mm2 of placed and routed cells, so 43% of it is empty, mostly in the
corners and in the band round bank 4.

Outline
~~~~~~~

A 3:2 rectangle of 6.4 mm2 is 3,098.39 by 2,065.59 um. The largest die of
whole sites and rows, with 1.x's margins, that fits inside it in both
directions is:

==============  ==============================================================
Die             3,097.92 by 2,063.88 um, 6,393,735 um2 (goal at most 6,400,000)
Core            3,074.88 by 2,048.76 um: 6,406 sites of 0.48 um, 542 rows of 3.78 um
Margins         11.52 um west and east (24 sites), 7.56 um south and north (2 rows)
Aspect          1.501
Utilization     65.7% at floorplan (floorplan check: 66% within 2 points)
==============  ==============================================================

The utilization is the measure of 1.x's 52%: the synthesized cells and the
macros (4,140,354 um2, 104,322 cells and 10 SRAMs) over the core
(6,299,691 um2). The architecture sized 1.x's outline from the netlist at
52%, and at 52% these cells would need a core of 7.96 mm2. For 2.0 the slot
sets the outline, and the utilization follows from it.

Area budget
~~~~~~~~~~~

=========================================================  ============  =========
Item                                                       um2           of core
=========================================================  ============  =========
SRAMs, ten of 685.49 by 385.37 um                          2,641,673     41.9%
SRAM halos, 20 um round and 40 um on the pin edge,         405,302       6.4%
clipped to the core
Free rows outside the SRAMs and halos                      3,252,716     51.6%
Standard cells as synthesized                              1,498,681     23.8%
Standard cells placed and routed, 1.3 (run 17), no fill    1,838,000     29.2%
Standard cells placed and routed, 2.0 (run 18), no fill    1,831,742     29.1%
Of these, spare cells and their ties (494 cells)           6,171         0.1%
=========================================================  ============  =========

1.3's placed and routed cells would fill 56.5% of the free rows, against 38%
in 1.x's core. Placement, the trees and repair add about 22% to the
synthesized area (scan flops, buffers, hold buffers and ties). The placer's
density target stays at 0.60, so the cells are spread evenly over the free
rows, at about 50% before the trees and 56% once routed.

The units cannot be budgeted one by one from the netlist, because synthesis
is flat and only the registers keep their units' names. The registers alone
give a lower bound: the ring unit holds 2,866 flops (179,083 um2), which at
the density target need 0.30 mm2, nearly three times the gap between the
north pairs. The ring unit therefore spreads from that gap down the centre
column, and the lanes share their bands with it and with the buffers.

Macro arrangement
~~~~~~~~~~~~~~~~~

The data flow sets the arrangement, and it is 1.x's but for bank 4's
direction. Samples enter in the west and results leave in the east, about 50
bits a cycle each way along the middle row. The ring enters in the north
centre at 20 MHz. Each bank moves 64 bits read and 64 bits written a cycle
with its lanes, 320 bits each way over the five banks, so every bank faces
its own lanes. Banks 0 and 1 stand against the north edge with their pins
facing south, banks 2 and 3 against the south edge facing north, each pair
with its two macros one halo (20 um) apart. Bank 4's macros stand in the
middle row, 567.97 um apart, with the crossroads between them, so lane 4
gathers the two halves of its records across the centre span, as in 1.x.

In 1.x bank 4 faced south, with lane 4 in the south band beside lanes 2 and
3. The architecture allowed it to face north if the south band turned out the
more crowded, and at 6.4 mm2 it did: facing south, global routing overflowed
at bank 4's pin channel and at the crossroads below it, while facing north it
passed and gave 0.15 ns more setup slack after routing (run 18). Bank 4 as
one pair in the middle of the row, the third arrangement tried, overflowed on
13 edges and had 0.2 ns less setup slack at placement. So in 2.0 bank 4 faces north, and lane 4 joins
lanes 0 and 1 in the north band. Otherwise only the widths change:

==================================  ==========  ==========  =====================================
Span                                1.x (um)    2.0 (um)    Holds
==================================  ==========  ==========  =====================================
pair of macros with its gap         1,390.98    1,390.98    one bank
gap between the pairs, north        659.64      292.92      ring pins, part of the ring unit
gap between the pairs, south        659.64      292.92      scan pins, logic
middle row, each of three spans     690.21      567.97      input port, crossroads, result
pin channel of a macro              40          40          pin escape
free height above bank 4            399.34      451.59      1.x lanes 0, 1; 2.0 lanes 0, 1, 4
free height below bank 4            599.01      301.06      1.x lanes 2, 3, 4; 2.0 lanes 2, 3
==================================  ==========  ==========  =====================================

The free height between the macro rows is shared 3:2 between the bands, one
share a lane, so the five lanes have equal areas, each about a third smaller
than in 1.x.

Channels
~~~~~~~~

Each SRAM has 380 signal pins, all on its pin edge on Metal2. 90 of them are
wired to the logic: two addresses of 10, 32 read data, 32 write data, four
controls and the two clocks. The other 258 inputs are tied, each to a tie
cell beside it, and the write port's 32 outputs are left open. The read
registers sit under the data pins, so most wires leave the edge straight on
Metal2 and Metal4, which offer 1,428 tracks each along the 685 um edge. The
wires that turn along the edge run on Metal3 and Metal5. A 40 um channel
holds 95 Metal3 tracks and about 86 Metal5 tracks between the grid's
straps, 181 in all, twice the 90 wired pins even if each ran along the edge,
and the tie wires are a few microns long. The pin channel therefore keeps
1.x's 40 um, which run 18 routed without a violation.

The middle row is the one place where wires cross between the north and the
south band. Its three spans leave 1,624 um of width outside the halos, 3,383
tracks on Metal2 and as many on Metal4. On the placed block of run 18, 802
nets (13 of them clock nets) have pins both above and below bank 4: the ring's
configuration to the south lanes, the north lanes' results to the
responsibility unit and back, and the input port's controls. That is a
quarter of the capacity, but the nets converge on the crossroads, where the
responsibility unit, the input port's tracker and part of the ring unit are
placed. The crossroads and the corners of bank 4 are the tightest places of
the block (run 18).

Between the north pairs, 252.92 um outside the halos holds the 20 ring and
clock pins (55 um of edge at their 2.88 um pitch). The south gap holds the
18 scan and test pins, and the west and east edges take their 42 and 54 pins
at 2.52 um in 103 and 134 um, well within the 1,198 um between the corner
macros' pin channels.

Grid and drop
~~~~~~~~~~~~~

The grid keeps its layers, widths and pitches (section Power): Metal1 rails,
Metal5 straps every 41.58 um over the whole core and TopMetal1 straps every
100.8 um, which are the supply pins. On the smaller core the same power
draws 1.25 times the current per area. 1.3 dropped 0.103% on VDD and 0.075%
on VSS with the chip's TopMetal2 feed every 200 um, so 2.0 should drop about
0.13% and 0.10%, far inside the 3% per rail. The feed points follow the new
TopMetal1 straps (scripts/power_sources.py), and sign-off's drop and the
project's current-density check judge the routed block.

Clock trees
~~~~~~~~~~~

Both trees are built as in 1.x: clusters of at most 8 sinks, a slew aim of
0.15 ns and a skew bound of 0.05 ns at the slow corner, with clk_ring's 1,422
sinks on their own tree from the north pin. In scan shift both clocks run at
20 MHz, and test_mode holds the clock gates open, so the same trees serve.

In 1.2 and 1.3 the SRAMs' clock pins were hung on taps added to register
leaves after the tree. Three such leaves also drove clock gates, and the 126
registers behind them came late, so the register skew at slow rose from
0.197 ns (1.1) to 0.468 ns (design review DR-36). In 2.0 the SRAM clock pins
are off the tree while it is built, and each SRAM then gets buffers of its
own: a chain from a tree net that drives only tree buffers, never a leaf,
with one buffer beside the net's driver, one beside the SRAM's two clock
pins and one more for every started 400 um between, so that the tree net
takes a single buffer input and no long wire. The chain is aimed at 0.6 ns
ahead of the registers' mean latency at the slow corner. The SRAM's address,
data and mask inputs need 0.85 to 0.98 ns of hold at slow, where a register
gives about 0.35 ns of clock to output, so the SRAM clock must lead by about
0.6 ns to need no hold buffers there. The lead also gives the read path, with
its 7.4 to 7.6 ns access, 0.6 ns more. At the fast corner the lead shrinks
with the tree, to about 0.3 ns.

The register skew aim is 0.30 ns at the slow corner. It comes from hold,
which sign-off checks at both corners but which binds at the fast one. There
the skew is about half of that at slow. A flop that drives a flop directly
gives 0.16 to 0.19 ns of clock to output at fast against a hold time of about
-0.1 ns and the 0.05 ns hold uncertainty, so such a path tolerates about
0.2 ns of skew. 0.30 ns at slow keeps the fast skew near 0.15 ns, below that,
and costs at most 0.30 ns of setup between branches, where sign-off finds
about 1 ns of slack. 1.1 came to 0.197 ns on a larger core and 1.2 and 1.3 to
0.468 ns. Every register clock pin and every clock gate's clock pin must see
an edge within 150 ps at the typical corner. Sign-off reads the register
pins, and the project's clock report (``make clock-report``) reads both and
checks the skew aim.

Spare cells
~~~~~~~~~~~

The 19 groups keep their kinds and counts (three nand2b, two each of nand2,
nor2, inv, mux2 and scan flop, each with a tie cell of its own). Each group
is placed by query right after the global placement, next to the densest
cluster of its unit's registers, and legalized with the other cells. The
placement stage records how far each group lies from its unit's registers,
and run 18 gives the figures. When the trees are built, each spare flop
takes the clock of the nearest register of its group from that clock's root
net, so that the builder puts it on a nearby leaf ahead of any clock gate,
and RESET_B from the nearest net of that clock's reset tree. D, SCD and SCE
stay on the flop's own tie cell. A later metal-only change can then use a
spare flop without adding a sink to the tree, which 1.2's unclocked flops
would have needed (DR-37). The spare flops stay out of the scan chains:
their D is tied until a change uses them, so a chain through them would test
nothing that scan does not already reach, and a metal-only change that takes
one would have to restitch its chain on the same layers.

What moves from 1.x
~~~~~~~~~~~~~~~~~~~

================================  ===========================================================
Item                              Change and reason
================================  ===========================================================
outline                           8.00 to 6.39 mm2, the slot of the next chip, so the
                                  utilization at floorplan rises from 52% to 66%
macros                            same arrangement, moved with the narrower spans and bands
                                  above; bank 4 faces north (MX), with lane 4 above it
pins                              same edges, order, layers, pitch and shapes, centred on the
                                  new edges (integration notes, section Pins)
grid                              same layers and pitches over the smaller core
placement                         routability-driven as well as timing-driven, aimed at 90%
                                  of the routing capacity (run 18)
spare groups                      placed after the global placement instead of before it
SRAM clocks                       buffers of their own from the upper tree in place of taps
                                  on register leaves (DR-36)
spare flops                       clocked and reset when the trees are built (DR-37)
================================  ===========================================================

Speed grade (release 3.0)
-------------------------

Release 3.0 runs clk_core at 120 MHz (8.333 ns) and takes 120 M samples/s,
on 2.0's outline of 3,097.92 by 2,063.88 um, with 2.0's function, ports,
edges, pin order, layers and shapes. For the chip team only the timing views
and the power change. Everything else of 2.0 holds: clk_ring and scan shift
at 20 MHz, the port budgets (4.5 ns in, 4.0 ns out, 20 ns ring), latency 11
and the 8-cycle repeat, and the layers, grid, spares, scan and checks.

=====================================  =====================================================
Target                                 3.0
=====================================  =====================================================
clk_core                               8.333 ns at slow, 1.08 V, 125 C, 5% OCV, 0.30 ns setup
                                       uncertainty; hold at slow and fast with 0.05 ns
throughput                             120 M samples/s
power over the workload's window       at most 216 mW (1.80 nJ a sample, 1.2's goal at the
                                       new rate)
outline                                2.0's, at most 6,400,000 um2
cell libraries                         setup and hold met with the flow platform's Liberty
                                       (revision 0.1.3), which sign-off reads, and with the
                                       kit's (0.1.4), which the layout reads (DR-59)
=====================================  =====================================================

Run 22 timed 2.0's layout at 8.333 ns: -0.840 ns with the kit's library and
-0.543 ns with sign-off's, 996 and 685 failing endpoints, every stage from P3
to P10 about 0.8 ns short. That layout was synthesized for 10 ns. This
section plans each class of run 22's short paths, the core reset as a tree
(DR-55), the clock tree and the power. Run 26 holds the trials that tested
the plan.

Budget of a register stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

A register-to-register path at the slow corner with the kit's library, from
the launching clock pin to the capturing one. The figures are those of run
26's first routed trial, whose worst path runs from u_lik reciprocal_p5 to
ll_p6 between scan flops (sg13g2_sdfrbpq):

========================================================  ==========
Item                                                      ns
========================================================  ==========
period                                                    8.333
setup uncertainty                                         -0.300
library setup time of a scan flop at slow                 -0.34
clock to output of the launching scan flop                -0.48
clock skew lost, launch on a later leaf than the capture  -0.32
(0.43 ns on that path, of which the common path's
pessimism gives back 0.11)
left for logic and wires, late derate of 5% included      6.89
========================================================  ==========

Run 22's worst path of each stage from P3 to P10 spent 7.7 to 8.0 ns in
logic and wires after the launching register's output, on 39 to 46 cells,
with 0.2 to 0.3 ns of skew after the pessimism is given back, so each was
about 0.8 ns over. The stage boundaries
are fixed by the latency of 11 and the 8-cycle repeat, and every stage was
short by the same amount, so no stage can lend time to another.

The classes of run 22 and their fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist of 2.0 was synthesized against the 10 ns constraints, and
synthesis stops building for speed once the estimate meets the clock: its
estimate for 2.0 met 10 ns with 0.06 ns to spare. Synthesized against the
8.333 ns constraints, the same RTL maps its adders and multipliers for the
shorter clock. This is the first lever for every class that logic depth sets.
RTL restructuring (operands prepared in the update lanes' slots, work moved
between P4 and P9 inside a unit) is held in reserve for a class that stays
short after it, and the trials below found none, so the RTL is unchanged.

=================================  ===========================  ==============================  ==================================
Class (run 22, kit library)        Cause                        Fix                             Expected, and found (run 26)
=================================  ===========================  ==============================  ==================================
P3 to P9, likelihood lanes and     logic depth, 39 to 46        synthesis at 8.333 ns           0.8 to 1.1 ns a stage. Found:
u_resp (428 endpoints, -0.840)     cells, 7.7 to 8.0 ns                                         the synthesis estimate meets
                                                                                                8.333 ns at 110,975 cells (+6.4%);
                                                                                                the stage paths pass after routing
P9 to P10 into the update lanes    multiply, add and            synthesis at 8.333 ns; the      0.8 ns; found passing
(440, -0.833)                      saturation; three buffers    placement's repair sizes the
                                   to lane 0 (0.81 ns)          responsibility drivers
P6 to P7 and P8 to P9 wires        1.9 and 1.1 mm, six repair   synthesis; timing-driven        0.5 ns from sized drivers;
(20 and 37 endpoints)              buffers (1.25 ns)            placement and repair at         found passing
                                                                placement
SRAM read, P1 to P2 (13, -0.193)   macro access 7.82 ns late,   the 0.6 ns SRAM clock lead;     0.4 ns; found passing
                                   a repair buf_1 on 951 um     repair at placement sizes the
                                                                read data's driver
SRAM write data, P10 to P11        encoder, 1.7 mm, the 0.6 ns  synthesis of the encoder;       0.6 ns; found passing
(20, -0.608)                       lead lost in full            placement
forwarding select P2 to P3 (33,    1.2 mm and seven buffers     synthesis and repair            0.2 ns; found passing
-0.153); P4 to the slots (62,
-0.178)
core reset (DR-55)                 chains of 4 to 19 repair     the reset trees below           recovery and the reset
                                   buffers                                                      assertion check pass
=================================  ===========================  ==============================  ==================================

Synthesis at 8.333 ns gives 110,975 cells against 2.0's 104,322, and 1.8%
more cell area, within the cell ceiling of 200,000 and the outline's room.
Two other settings of the synthesis were tried. The higher effort met the
clock by the estimate with 0.006 ns less, and an aim of 92% or 85% of the
period (115,118 and 116,774 cells) gave 0.65 and 0.82 ns more by the
estimate for 4% and 5% more cells. Each also dropped one to four bits of
det_p4 that no logic reads (bit 4 of the lanes' determinant register, below
the table index). The sign-off comparison of the netlist's registers with
the RTL follows the register policy that keeps them, so the release keeps
the default effort and aim, where every register of the RTL stays. Those
unread bits are a weakness of the RTL since 1.0, not of this grade.

Reset trees
~~~~~~~~~~~

The core reset leaves u_core_reset_sync.stage2 and its test-mode mux and
reaches 1,876 RESET_B pins in the synthesized netlist, and the 37 spare flops
at the clock-tree stage; the ring reset reaches 71. In 2.0 repair made these
nets into chains. In 3.0 the placement stage builds each as a tree of sized
buffers (flow/reset_tree.tcl), from the sinks' global placement, before
legalization. The placement stage runs no repair, and every later stage
marks the tree's buffers and nets dont_touch before its first repair, so
that no repair sizes, moves or rebuffers them. Sign-off's electrical check
holds the tree's nets to the slew, capacitance and fanout limits like any
other net.

* The sinks are split by recursive bisection along the longer side of their
  spread into groups of at most 7 pins, one less than the fanout limit of 8,
  so that a spare flop finds a leaf with room. Each split halves the number
  of groups still to make (ceil(n / 7) at the start), not the pins, so the
  groups come out with 6 or 7 pins. Each group gets an sg13g2_buf_4 at its
  centre. The buffers are grouped in the same way, at
  most 8 to a group, under an sg13g2_buf_8 and then sg13g2_buf_16, until one
  root remains. The root stands beside the mux, so that the mux drives a
  short wire.
* The registers whose output reaches a result port or an SRAM enable pin
  (B_MEN, B_WEN, A_MEN, A_REN) through logic alone, 58 of them, get a branch
  of their own from the mux, one level shorter than the main one: the
  result registers, the valid bits that enable the macros, and their
  neighbours in that logic.
* On run 26's last trial the main branch takes 1,818 pins in four levels
  (260, 33, 5 and 1 buffers), the fast branch 58 in three (9, 2, 1) and
  the ring tree 71 in three (11, 2, 1). 28 spare flops join leaves of the
  main branch and 9 join the fast branch at the clock-tree stage.

The aim of the tree comes from the reset assertion. The synchronizer asserts
the reset on a clock edge, and the interface gives no result for samples in
flight, so the result pins must reach their reset value within the output
budget of the cycle after that edge, and the macros' enables must be low
before the next edge, or a write of a record that the reset must keep may
happen. The synchronizer is a register like any other, clocked by a leaf of
the tree at about the registers' mean latency (the SRAM clock lead concerns
the macros' clock pins only), and the output budget counts from that mean
latency too:

==========================================================  ==========
res_valid, res_state, res_resp, res_well                    ns
==========================================================  ==========
period less the output budget (8.333 - 4.0)                 4.333
setup uncertainty                                           -0.30
reset pin to output of the cleared register                 -0.44
register to port, output buffer included                    -0.4 to -1.6
left for the tree, from the synchronizer's clock pin        2.0 to 3.2
(its clock to output, the mux and the buffers)
==========================================================  ==========

So the tree must reach every reset pin within 3.0 ns of the synchronizer's
clock pin at slow, and the fast branch, which reaches its 58 registers in
about 1.4 to 1.6 ns, leaves the result paths 1.6 ns or more from the
register to the port. The SRAM enables have the whole period less the lead:
the valid bit's clear must reach the macros within 8.333 - 0.6 - 0.3 - 0.6
(the macro's setup) = 6.8 ns of the synchronizer's clock, which leaves 4.8
ns after the fast branch and the register's reset to output. Recovery at
slow allows a tree of up to about 7 ns, and removal at fast is met once the
tree's delay exceeds the removal time, the hold uncertainty and the skew
between the synchronizer's leaf and the sinks' leaves, about 0.3 ns in all
against a tree of 0.6 ns or more at fast. So neither bounds the skew of the
tree, and no skew aim is set for it.

``make check-reset-assertion`` times the assertion itself, in the sign-off
target, with both cell libraries at slow. With the registers' clear arcs on,
it times every path from the synchronizer's clock edge at the clk_core port
through a cleared register to the result ports, against the SDC's 4.0 ns
output budget, and to the SRAM enables, write address and data, against the
macros' setup at the next edge, each of these seven classes with at least
one path and no negative slack. It also fails where the tree reaches a pin
later than the 3.0 ns aim. On release 2.0's layout it fails on every class
(res_valid -0.709 ns, bank 1's write enables -0.271 ns, kit library).

The layout tool times no clear arcs, so its repair sees the normal clock
launch of a result register, which comes about 1.6 ns before its clear.
Run 26 found a result register whose path to the port repair had left at
2.3 ns through two weak inverters, which a clock launch meets and the clear
does not. The layout stages, the routed repair included, therefore time the
result ports against an output budget of 5.8 ns, 1.8 ns more than the
SDC's, so that repair leaves the clear its time. Sign-off, the views and the
integration notes keep the SDC's 4.0 ns. The SRAM enables get no such
reserve in the layout: their normal paths already leave the clear about 0.6
ns (run 26), and the check above guards them.

The reset input's timing at the ports, the synchronizers and the edges at
which the reset acts and releases do not change: the tree replaces the
chains between the mux and the pins and adds no stage.

Clock tree and the SRAM clock lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register skew aim stays 0.30 ns at slow. It comes from hold at the fast
corner, where a flop that drives a flop directly tolerates about 0.2 ns of
skew (section Compact derivative); hold does not depend on the period. On the
setup side the stage budget above counts the 0.30 ns, and the trials close
with it, so a smaller aim would only be needed if a stage stayed short. The
register and clock gate clock pins must still see an edge within 150 ps at
typical. The tree is built as in 2.0.

The SRAM clock lead stays 0.6 ns at slow. The read path takes 7.82 ns of
access with the late derate, about 0.1 ns of setup at the read register,
0.30 ns of uncertainty and 0.4 to 0.5 ns of wire and buffer to a read
register that placement could not put under its pin (run 22: 0.41 ns on
951 um), so it needs about 0.3 ns of lead against the 8.333 ns period. The
write path loses the lead and keeps 8.333 - 0.6 - 0.48 - 0.3 - 0.6 (the
macro's setup) = 6.35 ns for the encoder and its wires. The SRAM inputs
need 0.85 to 0.98 ns of hold at slow, and a register's clock to output and
the wire give 0.35 to 0.45 ns, so a lead of 0.6 ns leaves the 0.98 ns pins
short by up to 0.1 ns, which hold repair mends with a few buffers, and a
shorter lead would need more. At fast the lead is about 0.26 ns, and the
SRAM inputs had +0.068 ns of hold in run 22 with the kit's library.

Power
~~~~~

At 120 MHz the same workload draws 1.2 times the switching power of 2.0 in
the same time, and the synthesis for the shorter clock adds cells. The
budget of 216 mW is 1.80 nJ a sample. It divides as the breakdown before
routing (``make power-placed``) gives it: the layout after the clock-tree
stage, with its clock trees, repair and hold buffers but no routes, timed
with the placement's wire estimate at typical, with sign-off's typical cell
library and the workload's activity that a sign-off run of the same RTL
recorded. Run 26 took it on trial C with trial A's activity, and run 27 on
the release flow's layout with its own sign-off run's activity:

================  ===========  ===========  ===========
Class             Run 26 (mW)  Run 27 (mW)  Budget (mW)
================  ===========  ===========  ===========
SRAMs             102.54       102.54       106
registers         45.80        45.60        48
clock network     25.09        22.92        27
logic             31.54        31.30        34
spare cells       0.20         0.20         1
total             205.17       202.56       216
================  ===========  ===========  ===========

The SRAMs take half, and their figure follows the workload's reads and
writes at the new rate, so it has no lever. The registers and the clock
include the clock pins and the clock gates of 2.0's power recovery (section
Power recovery), which stay. The margin of about 11 mW covers what routing
adds. In run 26 the routed layout of the first trial came to 199.8 mW at
sign-off, with the same typical library, below the estimate before routing,
because the placement's wire estimate is longer than the routed wires on
the short nets. The release run's sign-off power is the judged figure.

Cell libraries
~~~~~~~~~~~~~~

Sign-off reads the flow platform's standard-cell Liberty (revision 0.1.3),
and the layout stages read the kit's (0.1.4), which is up to 0.42 ns slower
on a path (run 22, DR-59). For setup and recovery the layout is optimized
against the slower one, so the platform's mostly meets when the kit's does.
For hold and removal the faster library is the harder, and sign-off checks
both at the fast corner with the platform's library, while the layout's own
repair reads the kit's. The README gives setup and hold from sign-off
(platform library) and from the layout's own final timing (kit library, on
the layout's own extraction), and the reset assertion check runs with
both.

Memory self-test (release 3.1)
------------------------------

Release 3.1 adds a self-test of the ten macros. A chip of 32 slices carries
320 of them, and its test program needs each one tested at the functional
clock with a pass or fail per macro. Scan reaches the logic round the macros
but not their cells, and the macros' own BIST inputs were tied off in 3.0.
The host starts the test with one ring write, and reads the result from ring
registers when it ends. Ports, pin order, edges, layers, outline, clk_core at
8.333 ns, the port budgets, the latency and the throughput stay as in 3.0.
Only the ring's register map grows.

The test is run by a new unit, ``u_mbist`` (``eme_mbist``), on clk_core in
the functional mode, with no new sign-off mode and no timing exception. Its
addresses and enables join the function's in the input port, its write data
enters through a multiplexer in the SRAM wrapper, and each bank compares its
own read data beside its read registers.

Algorithm
~~~~~~~~~

The test is March C- over every address of every macro, run twice, once
with each data background:

========  ====================  ===============================================
Element   Operations            Order
========  ====================  ===============================================
M0        w0                    up
M1        r0, w1                up
M2        r1, w0                up
M3        r0, w1                down
M4        r1, w0                down
M5        r0                    up
========  ====================  ===============================================

"0" is the background word and "1" its complement. Background 0 is solid
(32'h0000_0000) and background 1 is a checkerboard within the word
(32'h5555_5555), so that neighbouring bits of a word hold different values.
All ten macros run the same operations in the same cycles, and the test
writes the whole word (the write mask stays all ones, as in the function).

The two backgrounds also use two address orders. In background 0 the up
order visits the even addresses in increasing order and then the odd ones:
step i (0 to 1023) of an up element accesses address {i[8:0], i[9]}. In
background 1 the up order is the binary one, and step i accesses address i.
In both, step i of a down element accesses the address of up step 1023 - i.
March C- holds for any address order whose down order is its exact reverse.
An alias between two addresses that share a cycle of the overlap puts a read
and a write of one word into one cycle in that background. The macro has no
collision handling, so the data of that read is undefined: such a macro's
fail bit is set by the other background, but which read is its first failure
is not defined.
The pairs of addresses that the overlap below puts into one cycle are a and
a + 2 in background 0 and a and a + 1 in background 1, so every pair of
addresses that differ in bit 0 or bit 1 gets one background in which their
operations never share a cycle.

Both ports work as the function uses them. In M1 to M4, at step i the read
port A reads the address of step i and the write port B writes the address
of step i - 1, whose read was one cycle earlier. A read on port A and a write
on port B to another address therefore meet in every cycle of those elements,
as they do under the workload, and never on one address. An element takes
1,025 cycles: M0 writes in steps 0 to 1023, M5 reads in steps 0 to 1023, and
M1 to M4 read in steps 0 to 1023 and write in steps 1 to 1024.

Faults detected and missed
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================================  ==========================================
Fault class                                        Detected
=================================================  ==========================================
stuck-at 0 or 1 of a cell                          yes, in both backgrounds
transition fault, up or down                       yes (M1 and M3 write 1 over 0 and read it
                                                   back in M2 and M4; M2 and M4 write 0 over
                                                   1 and read it in M3 and M5)
address decoder faults: an address that reaches    yes, all four classes. An alias between
no cell, a cell reached by no address, two         addresses that differ in bit 0 is found in
addresses that reach one cell (alias), an address  background 0, in bit 1 in background 1,
that reaches two cells                             and in a higher bit in both
coupling between a and a + 1 (aggressor and        yes, inversion, idempotent and state
victim either way)                                 coupling, in background 0, where their
                                                   operations never share a cycle
coupling between a and a + 2                       yes, in background 1, where their
                                                   operations never share a cycle
coupling between other pairs of addresses          yes, in both backgrounds
coupling between the two addresses that one cycle  not guaranteed in that background: the
of the overlap holds                               victim is read in the cycle in which the
                                                   aggressor is written, and then rewritten
                                                   by its own write
state coupling (bridge) between neighbouring bits  yes, in the checkerboard background only,
of a word (bits j and j + 1)                       where the two bits differ
coupling between bits of a word at an even         no, both backgrounds give them equal values
distance (bits j and j + 2)
data retention                                     no, the test has no pause
read disturb over many reads, and faults that      no
need more than two operations on one cell
=================================================  ==========================================

Length
~~~~~~

Count clk_core edges from edge s, the first edge of the test (section
Control below). The operation of background b, element e and step i is
captured by the macros at edge

.. code-block:: text

   s + 12 + 1025 (6 b + e) + i

so the first write (background 0, M0, step 0) is at edge s + 12 and the last
read (background 1, M5, step 1023) at edge s + 12,310. Each macro sees
exactly 10,240 reads and 10,240 writes in that span, and nothing else from
edge s + 11 until the test ends. The test ends at edge s + 12,314, when the
acknowledge rises: 12,314 cycles, 102.6 us at 120 MHz and 123.1 us at 100 MHz.

Entry point
~~~~~~~~~~~

The test reaches the macros on the function's own signals. While the
select is high, the read address and the write address come from the test.
They are chosen in the input port, where the function's address of each
port leaves for all ten macros, and the write data is chosen in the SRAM
wrapper, ``eme_sram_1024x32``, because each bank writes its own. The
enables are not chosen but added: the function reads (A_MEN and A_REN) only
while the core is configured, which it is not from edge s, and writes (B_MEN
and B_WEN) only at a valid P10, of which there is none from s + 11, so the
test's enables are ORed with the function's. This keeps the select, which
drives 342 multiplexers, off the enables, which a core reset must clear
within the cycle (section Speed grade, Reset trees). With the select on the
enables, the reset assertion check found bank 1 hi's B_MEN 0.121 ns late
(run 32). The macros' BIST inputs stay tied off, A_BIST_EN and
B_BIST_EN at 0, so the macro clock never switches.

The choice was made from the paths that each entry point lengthens, with
their slack on release 3.0's routed layout (run 30, kit library at slow):

==============================================  ==========  =================================
Path                                            Slack (ns)  With the multiplexers
==============================================  ==========  =================================
P0 to A_ADDR (up to 3 mm from the west edge)    +2.101      one mux more
P0 to A_MEN, A_REN                              +1.615      one mux more
                                                +1.938
P10 to P11, the write data B_DIN                +0.445      one mux more, about 0.2 ns
P10 to B_ADDR, B_MEN, B_WEN                     +3.360      one mux more
                                                +2.257
macro read data into the P2 registers           +0.082      unchanged
from the P2 registers                           +0.667      one comparator input more
==============================================  ==========  =================================

The BIST inputs would lengthen no function path, but a macro's BIST enable
also moves its clock from A_CLK to A_BIST_CLK inside the macro, and the
macro's Liberty has no timing arc for A_BIST_EN or B_BIST_EN. Sign-off could
then not show that each switch lands while both clocks are low, and a switch
while the clock is high could clip a pulse or add an edge in the middle of
an access. Making that safe needs a register on the falling edge, or a stop
of the macro clock, and 20 more clock pins on the macros' tree. The
multiplexers cost about 0.2 ns on the write data, whose +0.445 ns is the
smallest of the lengthened paths, and 342 two-input muxes (about 6,000 um2,
0.1% of the core): 22 in the input port and 32 in each wrapper.

The addresses and enables leave the input port for all ten macros anyway,
so choosing them there adds no bus of its own, and only the write data's two
pattern bits and the select go to every macro. A first version had all 56
multiplexers of each macro in its wrapper, and flat synthesis merged the ten
equal sets of address and enable multiplexers into one, to the same netlist
cell for cell (run 32). The RTL now says what synthesis made of it.

The comparison taps the P2 read registers rather than the macro outputs,
because the macro's read data has only +0.082 ns into those registers,
while their outputs have +0.667 ns. During the test the read registers load
in the cycle after each test read, through their own clock gate.

Comparison and controller
~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank compares its two read registers with the expected word, which
``u_mbist`` sends a cycle ahead as two bits (the value of the even bits and
of the odd bits) with a compare flag, and which the bank registers beside
its read registers. It then registers one fail flag for each macro. The comparison therefore
sits next to each pair, where the read registers are, and only 10 fail flags
cross the die to ``u_mbist``. One shared comparison would bring 640 bits of
read data from the north and south rows through the crossroads, the most
crowded place of the block (section Compact derivative, Channels), for
about 400 cells less.

``u_mbist`` holds the step counter, the element and background, the
registers that drive the wrapper multiplexers, the expected value, the fail
bits and the first failure. It broadcasts one set of test signals to all
five banks. Its registers except the synchronizer, the acknowledge, the
request edge detector and the select sit behind one clock gate, which is
open only while the test runs. The select has no reset pin: it follows the
running bit one edge later, so that a core reset clears the macros' enables
within the cycle but turns the 342 multiplexers only at the next edge, as a
normal timed path. With the select cleared at once, the reset assertion
check found bank 3 hi's B_DIN 0.226 ns late (run 32).

Pipeline of one read, whose operation edge is E:

=====  ===========================================================================
Edge   Event
=====  ===========================================================================
E - 1  u_mbist registers the address and enables of the operation
E      the macros capture them, and u_mbist registers the read registers' load,
       the expected bits and the compare flag
E + 1  the read registers capture the read data, and each bank registers the
       expected bits and the compare flag
E + 2  each bank registers its two fail flags
E + 3  u_mbist adds the flags to its fail bits and, if none was set before,
       records the first failure
=====  ===========================================================================

The first failure is the earliest read with a mismatch in any macro. Where
several macros fail on that read, the lowest macro number is recorded. Macro
m is bank m / 2, lo for an even m and hi for an odd one. The record holds the
macro, the address of the read, the element (1 to 5) and the background.
Faults in several macros found by the same read, or later ones, show only
as fail bits, so one test run gives exactly one first failure.

Control
~~~~~~~

A write to MBIST raises the ring's test request. It crosses into clk_core
through a two-flop synchronizer, and edge s is the third rising edge of
clk_core at which the request is high at the synchronizer's input, the edge
at which the synchronized request is first seen high while u_mbist is idle
and its acknowledge is low.
At edge s:

* u_mbist starts and clears its completed bit;
* the configured bit clears.

The update lanes' dither generators keep their state through the test, as
they do through anything but a core reset.

At edge s + 4 u_mbist clears its fail bits and first failure. At edge
s + 11 the illegal-repeat and clamp bits clear, after the last accepted
sample (P1 at s) has passed the stages that can set them (P1 and P6).

A sample whose P1 edge is s or earlier is accepted as before; it gives its
result and writes back at its P11 edge, s + 10 at the latest. Samples whose
P1 edge comes after s are dropped, as in any unconfigured state. The select
of the wrapper multiplexers rises at edge s + 11, so the last write-back is
done before the test owns the macros, and the first test write is at s + 12.
Functional reads that samples issue after s reach the macros until s + 11
and are ignored from then on; their samples are dropped.

At edge s + 12,314 the select falls, u_mbist stops, sets its completed bit
and raises its acknowledge if the synchronized request is high. The results
are final from s + 12,313. The acknowledge stays high until the synchronized
request falls. The request's synchronizer and the acknowledge are reset by
the ring reset, through a reset synchronizer of rst_ring_n on clk_core
(u_handshake_reset_sync), and not by the core reset. It crosses back through a synchronizer, and at the first
clk_ring edge at which the ring sees it high, the ring copies the completed
bit and the results into its own registers and drops the request. When the
ring sees the acknowledge low again, MBIST reads done and busy clears.

Counted from the first clk_ring edge after the acknowledge rises, the ring
copies the results at its third edge and reads done from its sixth, as long
as three clk_core periods fit in one clk_ring period (clk_core slower than
16.6 ns breaks this). From the edge at which the MBIST write takes effect,
MBIST therefore reads busy for about 12,317 clk_core periods and five to six
clk_ring cycles: about 2,058 ring cycles at 8.333 ns and 2,469 at 10 ns. On
silicon each crossing may add one cycle of its receiving clock. A host reads
MBIST until busy clears rather than timing it.

Only the request and the acknowledge are synchronized. The results cross as
data qualified by the acknowledge and by the completed bit. The results and
the completed bit have no reset, so a core reset leaves them as they are.
They change only at a start: the completed bit clears at edge s and the
results four edges later, at s + 4. A ring copy that took the completed bit
as 1 was therefore made before the clear of the results could reach the
ring (33 ns later at 8.333 ns, against the crossings' bound of 10 ns), so
it holds one whole result. A copy that took it as 0 is reported as aborted,
and the ring then shows no result bits. No functional sequence leads to such
a copy, because the ring copies only while the acknowledge is up, and no
start can clear the completed bit then.

A core reset after the acknowledge has risen leaves the acknowledge up until
the ring has seen it and the request has fallen. The core does not take the
answered request as a new one, and the ring copies the finished result,
also when it sees the acknowledge only after the reset.

A start needs the synchronized request high and the acknowledge low while
u_mbist is idle. A request that rises while a test runs (possible only after a ring
reset) is answered by that test's acknowledge when it ends. A request that
has fallen by then gets no acknowledge, and a later one starts a new test.

While the test runs, the core holds the configured bit low. A commit that
reaches the core then (possible only after a ring reset during the test)
copies the configuration but leaves the core unconfigured, so COMMIT reads
failed.

State after the test
~~~~~~~~~~~~~~~~~~~~

The test leaves the core unconfigured, as after a core reset: the configured
bit is 0 and the illegal-repeat and clamp bits are clear. The copy registers
keep their last values, which no sample uses until the next commit replaces
them. Every word of every macro holds background 1's "0",
32'h5555_5555, so every well's record in every state is
64'h5555_5555_5555_5555. The chip must commit again, and the front end must
send each well's first sample with smp_restart, as after power-up. The ring
cannot restart a well. A well whose first sample has no restart runs on that
record: m0 = m1 = 21,845, v0 = v1 = the code 8'h55 (336 counts squared),
c = -336 (the sign bit 56 is 1), w = 42. The determinant v0 v1 - c^2 is
zero, so every lane drops the cross term and the sample sets the clamp bit
of STATUS. Its result is otherwise that of the arithmetic on this record.

A test that stops before its end (a core reset after a ring reset took the
request away, or scan) leaves the records as a mix of the test's patterns.
After any test, finished or not, every well must start with smp_restart.

Mode changes
~~~~~~~~~~~~

=============================================  =========================================================
Event                                          Outcome
=============================================  =========================================================
samples in flight at the start                 those with P1 at or before edge s give their results and
                                               write back, all before the first test access
samples during the test and after it           dropped at P1 (no result, no write-back) until a commit
                                               completes
MBIST write while a commit is busy             refused
COMMIT, configuration or MBIST write while     refused: every write is refused while a commit or a test
the test is busy                               is busy, so a second start is refused
core reset alone during the test               the test stops at once, the multiplexers return to the
                                               function, whose enables the reset holds low, and the core
                                               resets as usual. The ring keeps its request up, so the
                                               test starts again from its beginning once the reset ends
                                               (edge s is then the third edge after the release at which
                                               the request is high at the synchronizer's input), and
                                               MBIST reads done with that run's result
core reset after the acknowledge has risen     MBIST reads done with the finished test's result, and
                                               the test does not run again. A COMMIT written once MBIST
                                               reads done reads done
ring reset alone during the test               the ring's request, busy, done and result registers
                                               clear, so MBIST and its results read 0. The core
                                               finishes the test, with the records overwritten and the
                                               core unconfigured, and raises no acknowledge, since no
                                               request is up. A start written after the
                                               ring reset while that test still runs is answered by
                                               that test when it ends. A core reset after the ring
                                               reset stops the test for good, and MBIST reads 0
commit reaching the core during the test       configuration copied, configured stays 0, COMMIT reads
                                               failed
scan_en or test_mode raised during the test    outside the functional mode: the test's state, its result
                                               and the macros' contents are undefined. Once both are 0
                                               again, a core reset and a ring reset return the slice to
                                               the state after power-up, and the test can be run again
=============================================  =========================================================

After the test ends, the ring accepts a frame whose first byte follows the
idle cycle in which MBIST first reads done, and a COMMIT then completes as
from any unconfigured state: the first sample accepted is the one captured
at the commit's edge c + 2 (section Commit). After a core reset the core's first edges are those of
section Clocks, resets and modes, and a test request that is still up
starts the test at the third edge after the release at which the request is
high at the synchronizer's input, as edge s is counted above. After a ring reset
the first frame is accepted as for any ring reset.

Registers
~~~~~~~~~

=============  ==============  ======  ===================================================
Address        Name            Access  Contents
=============  ==============  ======  ===================================================
8'h03          MBIST           r/w     a write (any data) starts the test; a read returns
                                       bit 0 busy, bit 1 done, bit 2 fail (a fail bit set),
                                       bit 3 aborted
8'h04          MBIST_FAIL      r       bits 9:0, fail bit of macro m in bit m
8'h05          MBIST_ADDRESS   r       bits 9:0, address of the first failure
8'h06          MBIST_FIRST     r       bits 3:0 macro, bits 6:4 element (1 to 5), bit 7
                                       background of the first failure
=============  ==============  ======  ===================================================

A write to MBIST clears done, fail, aborted and the result registers, which
read 0 while the test is busy and after a ring reset. Without a fail bit, and
after an aborted test, MBIST_FAIL, MBIST_ADDRESS and MBIST_FIRST read 0.
A write to 8'h04, 8'h05 or 8'h06 is refused, as for STATUS.

Size, power and timing
~~~~~~~~~~~~~~~~~~~~~~

By estimate the test adds about 1,500 cells: 342 multiplexers, ten
32-bit comparisons with their flags (about 450), u_mbist (about 450, 100 of
them flops) and the ring's registers and decode (about 250). The synthesized
total stays near 112,500 against the ceiling of 200,000. Synthesis gave
111,621 cells (run 33), 646 more than 3.0's 110,975 and fewer than the
estimate, because flat synthesis restructures the whole netlist with each
change. Sign-off counts 106,010 without buffers and ties.

During the test every macro is read and written in each cycle of M1 to M4,
only written in M0 and only read in M5. With the macros' access energies
at typical (48.3 pJ a read, 58.9 pJ a write), that is 107 mW on average over
the test (129 mW in M1 to M4) for the ten macros at 120 MHz, against the
workload's 102.5 mW for the SRAMs (section Speed grade, Power). The lanes
are idle and their clock gates closed, so the clock network draws at most
its workload figure of 22.9 mW. The test's power is therefore at most about
135 mW on average, below the workload's 200 mW. This is our own estimate
from the Liberty figures, not a sign-off figure. The macro strips draw up to
26% more than under the workload in M1 to M4, against a static drop of
0.082% at most under the workload (run 30) and the limit of 3%.

Every new path is inside clk_core, from a register to a register or to a
macro pin, with no exception:

=============================================  =============================================
Path                                           Budget (section Speed grade)
=============================================  =============================================
u_mbist to the macro pins through the          a whole cycle less the 0.6 ns SRAM lead and
multiplexers                                   the macro's setup, as P0 to the macros
P2 read registers to the bank's fail flags     a register stage (6.89 ns of logic and wire)
fail flags to u_mbist, u_mbist to the banks'   a register stage, over up to about 2 mm
expected bits and compare flag
u_mbist to the read registers' clock gate      a gate enable, as read_load
=============================================  =============================================

The new flops join the eight scan chains, balanced within 10% inside each
clock domain, and the core and ring reset trees take their reset pins. The
register policy of equivalence and sign-off stays as it is, and release 3.1
also removes the unread low bits of the lanes' det_p4 register (DR-69), so
that every register serves the function.

Release 3.2 ECO
---------------

This section describes release 3.2 as built at commit b50204f, where make
runs the ECO and its checks (make eco, make test-eco-bench). From release 3.3
rtl/, tb/ and design.json hold the change, the layout is made by the flow,
and make test-power-up-bench shows the bench's power-up runs failing without
the gate.

Up to release 3.1 the core reset must end after the ring reset has acted at
power-up. The ring's two request registers, u_ring.request (COMMIT) and
u_ring.test_request (MBIST), are undefined until then, and the core takes a
request that is high at its synchronizer's input when it leaves reset as a
new one. From release 3.2 the two resets may end in either order, at any
distance, also when clk_ring starts long after clk_core. The change is made
as a metal-only ECO on 3.1's routed database with two spare cells, and the
patches eco/rtl.patch and eco/bench.patch carry it in the RTL and the bench,
which make applies to a copy in build/eco. 3.1's own sources, constraints
and scripts are unchanged and still rebuild 3.1's final DEF.

What 3.1 does
~~~~~~~~~~~~~

The earlier text of this specification called the COMMIT case one harmless
copy. It is not. If the COMMIT request is undefined and reads 1 when the
core leaves reset, the core copies the undefined enables and step at edge c,
copies the undefined initial records and sets the configured bit at c + 2,
and raises its acknowledge at c + 3. The ring reset clears the request,
busy and done when it acts, so COMMIT reads 0 and nothing at the ring tells
that a copy happened, but STATUS reads configured. From then on the core
takes samples of every well whose undefined enable bit is 1, gives results
on res_*, and writes records to the macros, although the interface says
that samples are ignored until a commit. If the MBIST request reads 1, the
core starts the self-test: 12,314 cycles in which every sample is dropped and
a COMMIT reads failed (section Memory self-test, Mode changes), after which
the records hold the March pattern and the core is unconfigured. The ring
never takes that test's acknowledge, since its own request has been cleared.

Mechanism
~~~~~~~~~

What the core could use to tell a request written after the ring reset from
an undefined one:

* The core's request synchronizers and edge detectors (u_ring.u_core and
  u_mbist) are reset by the core reset to 0. An undefined 1 at the input is
  therefore a rising edge for them.
* A reset value of 1 for the edge detectors would ignore a request that is
  already high when the core leaves reset. It would also break DR-56: a
  COMMIT requested during a core reset must complete when the reset ends.
  It needs set flops, of which the spares have none.
* The acknowledges come from the core and tell nothing about the ring.
* The ring's synchronized reset acts only after two clk_ring edges. Before
  that, nothing in clk_ring is defined, and with clk_ring stopped nothing
  there ever changes.
* The reset pin rst_ring_n is low from power-up and needs no clock. It rises
  only after the ring reset has acted, because each reset is held low for at
  least four cycles of its running clock, and by then both request
  registers are 0.

So from 3.2 each request reaches the core's synchronizer only while the pin
is high: the synchronizer's input is the AND of the request register and
rst_ring_n. Until the pin rises the core sees 0 whatever the registers
hold, with or without clk_ring, and once it has risen the registers hold 0
until the host writes COMMIT or MBIST, which the ring accepts only after its
reset has ended. The request registers, the ring's handshakes and all of
the core's side stay exactly as in 3.1.

Clearing the registers themselves from the pin was considered first. It
lets a ring reset during a self-test clear the test's busy bit one clk_ring
edge before the rest of the ring is reset, and a configuration write that
3.1 refuses could then be taken in that edge. Gating the requests on their
way to the core leaves every register of the ring as in 3.1.

The pin now reaches two clk_core synchronizers through the gates, a new
crossing from an asynchronous input. It is bounded like the existing ones:
the set_max_delay of 10 ns with set_false_path -hold from both reset ports
already covers it, so the constraints do not change, and the synchronizers
are those of the requests, whose crossing entries stand. Because the pin now
acts on the core's view directly, a low pulse on rst_ring_n shorter than the
rule's four running clk_ring cycles must never occur. It would drop a
request that the core sees for a moment and raise it again, which the core
takes as a second request.

Power-up cases
~~~~~~~~~~~~~~

The cases are counted from two events. The ring reset acts at edge A, the
second rising clk_ring edge with rst_ring_n low. The core's first edge out of
reset is edge E, the third rising clk_core edge with rst_core_n high, at which
the core's request synchronizers first sample the requests. T is the
clk_core period (8.333 ns) and R the clk_ring period (50 ns). A register
starts at 1 in the worst case of an undefined one.

=================================  =========================================  ====================
Case                               3.1 (request registers start at 1)         3.2
=================================  =========================================  ====================
core first, E = A - T              synchronizer takes 1 at E, copy or test    the core sees 0 at E
                                   start from E + 2                           and later, nothing
                                                                              starts
core first, E = A - 2 T            as above                                   as above
core first, E = A - 10 T           as above                                   as above
clk_ring not yet running at E      as above, and the request stays 1 until    as above
                                   clk_ring has made two edges
ring first, A before E             requests are 0 from A, nothing starts      as 3.1
both within one core cycle,        before A: as core first. After A: as ring  as ring first
abs(E - A) < T                     first. Within the request register's
                                   clock-to-output of A: either
=================================  =========================================  ====================

In 3.1 the copy of a core-first case falls before A only when E is at least
five core cycles before A. Later the copy still happens, after A, since the
synchronizer has already taken the request. In 3.2, in every case, the first
COMMIT written after the ring's release completes as from any unconfigured
state and reads done, the first MBIST write runs the test from its start
with its exact cycle count, and every sample before the first commit is
dropped at P1 (no result and no write).

A core reset alone, with the ring running, does not touch the pin or the
requests, so all of 3.1's outcomes stay: a COMMIT requested during a core
reset completes when it ends (DR-56, DR-57, section Commit and core reset),
and a core reset during or just after a self-test ends as section Memory
self-test, Mode changes gives. A ring reset alone resets the ring exactly as
in 3.1, and the core's view of the requests falls when rst_ring_n falls,
up to two clk_ring edges before the registers do. A commit in progress still
leaves the core with the old or the new configuration, never a mix, and a
test request that the core has not yet taken is withdrawn, as in 3.1.

Gate change
~~~~~~~~~~~

In 3.1's final database both request registers and both synchronizers lie in
the middle of the die, beside u_input, and the pin's value reaches only the
north edge: rst_ring_n drives the input buffer input16, whose net feeds the
first synchronizer stage and rebuffer5245, an sg13g2_buf_2 whose net5245
feeds the synchronizer's test-mode mux. Each AND is one sg13g2_mux2_1: S
takes the pin's value, A1 the request register's output, A0 stays on the
spare's own tie-low net, and X drives the synchronizer's first stage on a
new net. The ring's spare group lies beside the ring's configuration words,
about 900 um from the registers, and u_mbist has no group. The two mux2 of
u_input's group are the nearest:

=============================  ===============================================================
Object                         In 3.1's final database (run 37, DEF sha256 1007d334)
=============================  ===============================================================
COMMIT request                 u_ring.request$_DFFE_PP0P_, net u_ring.request, to
                               u_ring.u_core.u_request_sync.stage1$_DFF_PP0_ D at 1,353, 996 um
MBIST request                  u_ring.test_request$_DFFE_PP0P_, net u_ring.test_request, to
                               u_mbist.u_request_sync.stage1$_DFF_PP0_ D at 1,336, 1,030 um
pin's value                    net5245 from rebuffer5245 (sg13g2_buf_2) at 1,495, 2,035 um;
                               its other load is the test-mode mux _103025_ A1
spares                         spare_input_mux2_0 (COMMIT) at 1,389, 837 um and
                               spare_input_mux2_1 (MBIST) at 1,386, 818 um
distances                      mux2_0: 195 um to its D pin, 177 um to u_ring.request,
                               1,234 um to net5245. mux2_1: 262 um, 260 um, 1,256 um
=============================  ===============================================================

The ECO script (flow/eco_powerup.tcl) finds each object by query and stops if
it does not find exactly this structure: the two registers by name and kind,
each with exactly one load that is the D pin of its clk_core synchronizer's
first stage, the nets that carry the pin's value through buffers from the
port with the ring reset synchronizer's first stage and test-mode mux as
their only other loads, and two free spares (every input on the spare's own
tie net, the output open, the tie net driven by one sg13g2_tielo). Among the
free mux2 it takes the pair with the least wire to the two D pins, the
nearest pins of the two Q nets and the nearest pins of the pin's nets. S
joins the pin's net whose nearest pin is closest, which is net5245, whose
buf_2 drives the long wire better than input16's buf_1. The new wire on
net5245 is about 1.3 mm, and the net's 0.29 pF and 0.93 ns edge at slow are
within the kit's Liberty limits.

No flop is used, so no clock or reset tree gains or loses a sink, no scan
chain changes and no name map for a spare flop is needed. Seven nets change,
and only these are routed again:

=============================  ===========================================================
Net                            Change
=============================  ===========================================================
net5245                        gains both spares' S
u_ring.request                 loses the synchronizer's D, gains spare_input_mux2_0 A1
u_ring.test_request            loses the synchronizer's D, gains spare_input_mux2_1 A1
spare_input_mux2_0_tie_lo      loses S and A1, keeps the tie cell and A0
spare_input_mux2_1_tie_lo      loses S and A1, keeps the tie cell and A0
u_ring.request_core            new: spare_input_mux2_0 X to the COMMIT synchronizer's D
u_ring.test_request_core       new: spare_input_mux2_1 X to the MBIST synchronizer's D
=============================  ===========================================================

No cell is added, removed, moved or resized, fillers and tie cells
included, so the ECO's goals are cells_added, cells_removed, cells_moved
and cells_resized 0 and nets_rerouted at most 7.

The same script makes the same change on 3.1's placed database, with the
spares that the final database's edit took, and its netlist is written as
the placed netlist of 3.2. The synthesized netlist has no spares, no input
buffer and no reset tree, so there the script takes the port's own net as
the pin's value and adds the two sg13g2_mux2_1 and their sg13g2_tielo under
the spares' names. These two netlists exist only for the equivalence proofs.

Routing and layers
~~~~~~~~~~~~~~~~~~

The router moves other nets' wires to make way, so the seven nets are routed
in a scratch session in which every other net is a special net, as in 1.3's
ECO (history at bf4df36): its wires become obstructions. The nets are routed
on Metal2 to Metal5 with pin access on Metal1, with the routing stage's
layer adjustments. An antenna is mended by wire alone (jumpers), never by a
diode, and a slew or hold fix may only take further spares or another
route. The new wiring is then copied into the edited DEF, which must equal
3.1's final DEF in every cell and every other net (flow/eco_splice.py).
Every mask below Metal1 and every layer above Metal5 stays as it was.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

signoff/granite_eme_eco.toml includes the same locked limits and 3.1's feed
points, keeps 3.1's goals (period_ns 8.333, bench_throughput_msps 120,
power_mw at most 216, die_area_um2 at most 6,400,000), adds the ECO's goals
above, and has a [frozen] table on 3.1's final DEF that keeps ports, pins,
pin order, outline, clock tree, placement and base layers. Its layers key
names the layers that must not change, TopVia1, TopMetal1, TopVia2 and
TopMetal2. The clock tree has no except entry.

The direct proof of a final netlist against the RTL stays undecided on the
multipliers' cones (DR-76), and 3.2 has no placed netlist of its own.
Sign-off's equiv and rtl therefore take the edited synthesized netlist and
the patched RTL. make equiv-final proves the edited placed netlist against
the patched RTL, with 3.1's synthesis stages as hints, then the ECO's final
netlist against the edited placed netlist, each to a decided proof, and its
bad case (one NAND2 made a NOR2) must fail.

Bench
~~~~~

The bench of 3.2 (eco/bench.patch) keeps its twelve runs and gives each a
power-up order, +power_up=core_first_1, core_first_2, core_first_10,
ring_late, ring_first or together, as the cases above name them. rst_ring_n
is low from 1 ps, before any clock edge, so that the ring's registers stay
at their start values until the ring reset acts. rst_core_n is high for the
first two clk_core edges and then low for six, because a reset held low
from time 0 gives the simulator no falling edge at the synchronizer's
output, and from a random start a register with a gated clock would then
keep its start value while the core is in reset. In ring_first the ring pin
also falls after two clk_ring edges, for the same reason at the ring's
self-test result registers, which the ring run reads right after power-up.
The bench measures E and A at the pins and fails a run whose order did not
happen. At 8.333 ns the core-first orders put A 1.25, 2.25 and 10.25 core
cycles after E, together 0.25 cycles before it, ring_late starts clk_ring
48.5 core cycles after E, and ring_first puts A 4.22 cycles before E.

Samples go in from the core's release on and ring frames only after the
ring's release. Until the host's first MBIST or COMMIT write no result may
appear and no macro may be written. The six runs that carry +power_up_case
then write MBIST, and the test must pass with its exact cycle count, write
the configuration, and their first COMMIT must read done. The run's own
stimulus follows, with every well's first sample restarted, since the test
has left the March pattern in the records. The workload run prints the
self-test's window as FIGURE lines (mbist_rw_start_ns and mbist_rw_end_ns
for M1 to M4 of the solid background).

On 3.1's RTL (make test-eco-bench, in CI), from all ones, the core_first_10
and ring_late runs fail: the core copies or starts a test before the first
commit, and a macro is written. The core_first_1 and core_first_2 runs pass
on 3.1 from all ones, because that start has the ring's acknowledge
synchronizer at 1, so the ring's first clk_ring edge, one ring cycle before
A, already clears the request. They are shown to fail from two random
starts of the simulator, one in which the core starts a self-test and one
in which it copies an undefined configuration and gives results, and the
same starts pass on 3.2's RTL. Random starts 2 and 5 (of 1 to 6 tried) trip
the update lanes' range assertion at the first clk_core edge, on 3.1's RTL
and bench as well, because the flag that holds the assertion off until a
reset has been seen can itself start set. That is a limit of the
assertion's guard in a random start, not of the power-up.
