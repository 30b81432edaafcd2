=========================
MORESCA-DPD specification
=========================

MORESCA-DPD is a widely-linear digital predistorter with on-chip least-squares
adaptation, hardened as one ASAP7 macro that runs at 1.125 GHz. The D-band
backhaul transmitter it serves has eight transmit chains. One instance sits in
each chain, and the eight instances are abutted in a row. Each corrects the IQ
imbalance and LO leakage of the modulator in its chain and the nonlinearity with
memory of the PA.

In normal operation an instance takes one complex sample per cycle from the
baseband on its south edge, predistorts it with the active coefficient set and
drives the DAC on its north edge. The shared feedback receiver puts its samples
on the observation bus, which enters the westmost instance, is registered once in
each instance and leaves on the east edge into the next one. Software adapts the
predistorter over AXI4-Lite in three steps. A capture records what the
predistorter sent and what the receiver saw, an update solves for new
coefficients into a shadow set, and a swap, timed by a strobe on the observation
bus, makes the new set active in all eight chains on the same sample.

The top module is ``moresca_dpd``. Its one parameter ``TAPS`` (memory taps, 1 to
3, planned 2) sets the number of direct basis values n = 2 TAPS and the
coefficient count K = 4 TAPS + 1, that is 5, 9 or 13. The first synthesis counts
the cells, and TAPS is then set to whichever value comes nearest the planned
50,000 cells. Figures below are for TAPS = 2 unless a table gives all three.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 50 14

   * - Module
     - Function
     - Cells at TAPS = 2 (estimate)
   * - ``dpd_datapath``
     - basis, tap delay line, coefficient products, combine, round and saturate
     - 26k
   * - ``dpd_coef_bank``
     - active and shadow sets, swap on the delayed sync strobe
     - 2k
   * - ``dpd_obs_port``
     - observation bus register (west to east), pick-off of the local samples and the strobe
     - 0.2k
   * - ``dpd_capture``
     - 1,024 DAC and 1,024 observation samples into four 256x64 SRAMs
     - 1.5k
   * - ``dpd_gram``
     - complex integer MAC that builds the basis and accumulates R and p
     - 6k
   * - ``dpd_solver``
     - FP32 LDL^H with diagonal loading, substitution, conversion to coefficients
     - 10k
   * - ``dpd_regs``
     - registers, status, interrupt, coefficient and memory windows (core domain)
     - 2k
   * - ``dpd_axi_bridge``
     - AXI4-Lite slave (AXI domain), one access at a time carried to ``dpd_regs``
     - 1k
   * - ``sram_sp_256x64``, ``sram_2p_128x64``, ``clock_gate``, ``reset_sync``
     - wrappers for fakeram_256x64, fakeregfile_128x64, ICGx1 and the two-flop synchronizer
     -

Ports and registers are specified in ``doc/interface.rst``.


Adaptation method
=================

We follow the indirect-learning arrangement. Rather than model the PA and invert
the model, we estimate a post-inverse that maps the PA output back to the PA
input, and load a copy of it as the next predistorter (*Digital pre-distortion
algorithms for envelope tracking power amplifiers*, section 4.2.2, and *An
implementation of the redirected learning architecture for digital
pre-distortion*, section 2.2). Here the PA input is the DAC sample z that the
block sent, and the PA output is the observation sample y from the feedback
receiver. Before the basis is built, y is multiplied by the normalization gain
(``GAIN``), which software sets to the inverse of the desired overall loop gain.
With the feedback normalized this way, the solved coefficients can be loaded as
they are (*Digital pre-distortion algorithms for envelope tracking power
amplifiers*, section 4.3). As a check, a loop that is already linear with that
gain returns nearly the identity set.

The model is a memory polynomial with odd orders 1 and 3, that is the diagonal of
a truncated Volterra series (*Digital pre-distortion algorithms for envelope
tracking power amplifiers*, section 2.4.5, and the aligned part of the general
memory polynomial in *An implementation of the redirected learning architecture
for digital pre-distortion*, section 3.2). We add the conjugate of each term,
which covers the image produced by modulator IQ imbalance, and a constant, which
covers LO leakage. The coefficients are the block least-squares solution of the
normal equations R w = p over one capture (*Digital pre-distortion algorithms for
envelope tracking power amplifiers*, sections 3.2 and 3.3, and *An implementation
of the redirected learning architecture for digital pre-distortion*, section 3.5).
We do not invert R. It is loaded on its diagonal and factored as U^H D U, which is
the LDL^H factorization with L = U^H, and the system is solved by forward and
back substitution.


Number formats
==============

Samples on the ports are 12-bit two's complement I and Q in Q1.11 (value = code /
2048). Coefficients and ``GAIN`` are 16-bit two's complement real
and imaginary parts in Q2.14 (16384 is 1.0), packed in one 32-bit word as
{im[15:0], re[15:0]}.

Four functions define all rounding and saturation in the block:

* rnd(v, s) shifts a signed integer v right by s bits, rounding to nearest with
  ties away from zero: rnd(v, s) = sign(v) * floor((\|v\| + 2^(s-1)) / 2^s). In
  hardware this is (v + 2^(s-1) - (v < 0)) >>> s.
* sat12(v) clamps to [-2048, 2047].
* satu12(v) clamps to [0, 4095].
* sat16(v) clamps to [-32768, 32767].

For example rnd(3072, 11) = 2 and rnd(-3072, 11) = -2, because 1.5 rounds away
from zero.

.. list-table:: Rounding and saturation at each step
   :header-rows: 1
   :widths: 22 50 28

   * - Step
     - Rule
     - Format of the result
   * - Squared magnitude of x
     - m = satu12(rnd(x.re^2 + x.im^2, 11))
     - unsigned 12 bits, units of 2^-11
   * - Cubic basis value
     - c = (sat12(rnd(x.re * m, 11)), sat12(rnd(x.im * m, 11)))
     - Q1.11
   * - Constant basis value
     - B = 1024 (0.5), real
     - Q1.11
   * - Transmit output
     - s = sum over k of coef[k] * phi[k], exact, then (sat12(rnd(s.re, 14)), sat12(rnd(s.im, 14)))
     - Q1.11
   * - Gain normalization
     - u = (sat12(rnd(re(y * g), 14)), sat12(rnd(im(y * g), 14))), g = ``GAIN``
     - Q1.11
   * - Gram product
     - prod(a, b) is the complex product with each real part exact, then rnd(., 3)
     - 22 bits, units of 2^-19
   * - Gram accumulation
     - sum of products in 32-bit two's complement
     - 32 bits, units of 2^-19
   * - Solver input
     - int32 to FP32, round to nearest even
     - FP32
   * - Solver output
     - round(w * 2^14) to an integer with ties to even, then sat16
     - Q2.14

The largest squared magnitude is 2, which rounds to 4096 and saturates to 4095, so
only samples near the corners of the constellation saturate. For x = (1024, -512)
we get m = 640 (0.3125) and c = (320, -160), both without rounding error.

The transmit sum is exact. Each real part of a 16-bit by 12-bit complex product
is at most 2^27 in magnitude, and the constant term at most 2^25, so at TAPS = 3
the sum stays below 12 * 2^27 + 2^25 < 2^31 and fits in 32 bits. Note that the
conjugate of a value whose imaginary part is -2048 has +2048, which no 12-bit
code holds. The conjugate is therefore folded into the signs of the partial
products and is not formed as a 12-bit value, in the datapath and in the Gram
engine alike.

The Gram accumulators cannot overflow. A real part of an exact product of two
12-bit complex values is at most 2^23, and after rnd(., 3) at most 2^20, which
fits in 22 bits. At most 1,024 of them are added, which stays within 2^30.
The accumulators therefore need no saturation.

Both coefficient sets reset to the identity set, in which coefficient 0 is
16384 + 0j and all others are 0. The identity passes the signal through
unchanged, because rnd(16384 * x, 14) = x.


Basis and coefficient order
===========================

The datapath, the Gram engine, the solver and the coefficient index share one
basis order. For output sample n, tap t (0 to TAPS - 1) is the sample t cycles
earlier:

* direct values d[2t] = x[n - t] and d[2t + 1] = c[n - t], index 0 to n - 1,
* conjugate values phi[n + k] = conj(d[k]), index n to 2n - 1,
* the constant phi[K - 1] = B.

Coefficient k (``SHADOW[k]``, ``ACTIVE[k]``) multiplies phi[k].

.. list-table:: Coefficient index at TAPS = 2 (n = 4, K = 9)
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - phi[k]
     - x[n]
     - c[n]
     - x[n-1]
     - c[n-1]
     - conj x[n]
     - conj c[n]
     - conj x[n-1]
     - conj c[n-1]
     - B


Transmit datapath
=================

The datapath runs continuously with no stall and no enable. A cycle with
``tx_valid`` low, or any cycle while the core is in reset, enters as a zero
sample, and it occupies a tap position like any other sample. ``dac_valid`` is
``tx_valid`` delayed by the latency, and it is low for samples taken in reset.
``dac_i`` and ``dac_q`` carry the computed value in each cycle, also when
``dac_valid`` is low (a zero sample yields the constant term).

The squared magnitude and the cubic value are computed once per sample and kept
in a register line for the older taps. Neither the older taps nor the conjugate
terms need extra multipliers. Each non-constant term is a
16-bit by 12-bit complex product built from four real multipliers. The constant
term is a coefficient times 1024, which is a shift. All K products of one output
sample are formed in the same stage from the same set, and a swap therefore
changes whole samples.

.. list-table:: Pipeline
   :header-rows: 1
   :widths: 12 60

   * - Stage
     - Work
   * - 0
     - input register at the south pins
   * - 1 to 2
     - squares and their sum, rounded and saturated to m
   * - 3 to 4
     - x times m, rounded and saturated to c, and the Booth digits of x and c
   * - 5 to 7
     - coefficient products of every term and the constant, reduced in carry-save form
   * - 8
     - 32-bit carry-propagate add
   * - 9
     - plain register
   * - 10
     - rounding and saturation
   * - 11
     - output register at the north pins

Stages 0 to 11 are twelve registers in series from pin to pin. A sample that the
stage-0 register takes at edge e leaves stage 11 after edge e + 11 and is taken
by the DAC at edge e + 12. In cycle terms, a sample on ``tx_*`` in cycle n is on
``dac_*`` in cycle n + 12. Counting stage numbers gives 11, one short. The
latency is 12 cycles for all TAPS values, 2 inside the limit of 14, and the
spare cycles may be used only on the evidence of a placed-timing report.

From revision 0x02 on, stage 10 also records whether it saturated. Each
component keeps a flag beside its result that is 1 when the rounded value lay
outside -2048 to 2047, and stage 11 registers the OR of the two flags, qualified
by the sample's valid bit, beside ``dac_*``. That register sets
``STATUS.clipped`` at the next edge, so the flag reads 1 one cycle after the
clipped sample is on the pins (``doc/interface.rst``, STATUS). The flags sit
beside the transmit path and not in it, so latency and throughput are those of
revision 0x01.

A stage holds roughly 650 ps of logic at the SS corner, and an 8 by 8 multiplier
fills about one stage. The products of all terms are therefore reduced together
over the three stages 5 to 7, with at most five adder levels in a stage, and
the sample and cubic value travel down the tap line as Booth digits. The first
placement (runs/place_1.rst) put seven levels into stage 5 behind a tap-line register with about
70 loads and missed by 92 ps, so the tree was spread over stages 5 to 7 and the
tap line, the sample register and the magnitude register are kept in copies of
at most about 20 loads each. Stage 9 is the one plain register left.

.. list-table:: Real multipliers in the transmit path
   :header-rows: 1

   * - TAPS
     - K
     - 12 x 12 (squares, x * m)
     - 16 x 12 (coefficient products)
     - Total
   * - 1
     - 5
     - 4
     - 16
     - 20
   * - 2
     - 9
     - 4
     - 32
     - 36
   * - 3
     - 13
     - 4
     - 48
     - 52

The multiplier array is the main timing risk. Extra pipelining cannot absorb it,
because it runs at full rate inside the fixed latency, and it is where the SLVT
limit (at most 35% of cells) is reached first.


Coefficient bank and swap timing
================================

The bank holds an active set and a shadow set of K words each. Both reset to the
identity set. The shadow set is written either by software through ``dpd_regs``
or by the solver, and it has one writer at a time (see the refusal rules in
``doc/interface.rst``).

An ARM command arms the bank. While it is armed, the first sync strobe starts a
countdown of ``SYNC_DELAY`` cycles. At the end of the countdown the shadow set is
copied into the active set in one cycle, ``armed`` clears and ``swapped`` is set.
Strobes during a countdown are ignored. A DISARM command cancels an armed bank,
including a countdown in progress.

The timing at the pins is fixed. Let ``obs_in_sync`` be high on the pins of this
instance in cycle s while the bank is armed, and let ``SYNC_DELAY`` hold D after
the ``clk`` edge that ends cycle s (edge s). The set is then copied, ``armed``
clears and ``swapped`` is set at edge s + D + 5, the edge that ends cycle
s + D + 5. The sample on ``tx_*`` in cycle s + D is the last one computed with the
old set, and the sample on ``tx_*`` in cycle s + D + 1 is the first computed with
the new set. It appears on ``dac_*`` in cycle s + D + 13.

The strobe travels on the observation bus and is registered once in each
instance. It therefore reaches instance p (0 is the westmost) one cycle per
position later. Software sets ``SYNC_DELAY`` to 7 - p. For a strobe on the
westmost pins in cycle s, instance p sees it in cycle s + p, and its first new
sample is the one on ``tx_*`` in cycle s + p + (7 - p) + 1 = s + 8. All eight
chains switch on that sample.


Capture
=======

A CAPTURE command clears ``capture_valid`` and starts a capture. The window
starts in some cycle a, between 1 and 8 core cycles after the core executes the
command (the exact value is a property of the RTL and is found by reading the
samples back). DAC sample k, for k = 0 to 1023, is the value on ``dac_*`` in
cycle a + k. Observation sample k is the value on the ``obs_in_*`` pins in cycle
a + k + ``OBS_DELAY``, where ``OBS_DELAY`` is 0 to 255.

``OBS_DELAY`` aligns the two streams. It equals the loop delay from the DAC pins
through the PA and the feedback receiver to the ``obs_in`` pins of this
instance, which includes one cycle per instance west of this one. Software can
find it by capturing with ``OBS_DELAY`` = 0 and cross-correlating the two
streams.

The capture is valid when ``dac_valid`` is 1 in all 1,024 DAC cycles and, in all
1,024 observation cycles, ``obs_in_valid`` is 1 and ``obs_in_chain`` equals
``CHAIN``. Otherwise ``capture_error`` is set and ``capture_valid`` stays 0. The
samples are stored either way, as they were on the pins. ``capture_busy`` falls
and the result flag is set at the ``clk`` edge that ends cycle
a + 1026 + ``OBS_DELAY``, three edges after the last observation sample.

A sample is stored as 24 bits {Q[11:0], I[11:0]}. Word w (0 to 511) of a stream
holds sample 2w in bits [23:0] and sample 2w + 1 in bits [55:32], and bits
[31:24] and [63:56] are written 0. Word w lives in SRAM w >> 8 of its stream at
address w & 255. The DAC stream uses SRAMs 0 and 1, the observation stream SRAMs
2 and 3.

The capture SRAMs also have a read port for the Gram engine and a read and write
port for the register window. Read data appears two cycles after the read
request, because it is registered next to the macro.


Gram engine
===========

An UPDATE command runs the Gram engine and then the solver. It needs
``capture_valid`` = 1.

For each captured pair j (0 to 1023), z_j is DAC sample j and y_j is observation
sample j. The engine normalizes the observation to u_j = (sat12(rnd(re(y_j * g),
14)), sat12(rnd(im(y_j * g), 14))), then forms m_j and c_j from u_j as in the
datapath. The direct values of sample j are d[2t] = u_{j-t} and d[2t + 1] =
c_{j-t}. Accumulation runs over j = TAPS - 1 to 1023, that is N = 1025 - TAPS
samples, because the earlier samples have no full history in the window.

R and p are not all independent. The conjugate-conjugate block of R is the
conjugate of the direct block, the direct-conjugate block is symmetric, and the
constant-constant entry is known in advance. The engine accumulates only the
independent entries, with a and b in 0 to n - 1:

.. list-table:: Independent entries
   :header-rows: 1
   :widths: 12 48 20

   * - Block
     - Entry
     - Count
   * - DD
     - R[a][b] = sum prod(conj(d_a), d_b) for a <= b
     - n(n + 1) / 2
   * - DC
     - R[a][n + b] = sum prod(conj(d_a), conj(d_b)) for a <= b
     - n(n + 1) / 2
   * - DK
     - R[a][K - 1] = sum prod(conj(d_a), B)
     - n
   * - P
     - p[i] = sum prod(conj(phi_i), z) for i = 0 to K - 1
     - K

In P, conj(phi_{n+b}) is d_b and phi_{K-1} is B. The total is n(n + 1) + n + K
entries per sample, which is 13 at K = 5, 33 at K = 9 and 61 at K = 13.

The engine has one complex integer MAC (four real multipliers) for the
accumulation. It builds the basis of the next sample (gain, square, cube)
overlapped with the accumulation of the current one, either on the MAC or on a
small separate pipeline, as long as the update budget below holds. Entries are
accumulated by read-modify-write in the Gram SRAM, and the first accumulated
sample writes without reading. Each entry is updated once per sample, and the
read-modify-write loop (read, registered read data two cycles later, add, write)
must therefore close in fewer cycles than the number of entries per sample (13 at
K = 5). Then a read does not meet a pending write to the same word.

The Gram SRAM (fakeregfile_128x64, one read and one write port) holds one complex
entry per 64-bit word as {im[31:0], re[31:0]}. The upper triangle of R is stored
row by row, with entry (i, j), i <= j, at address i * K - i * (i - 1) / 2 + (j - i),
and p[i] at address K * (K + 1) / 2 + i. This takes 20 words at K = 5, 54 at K = 9
and 104 at K = 13 of the 128. After the Gram pass the words of dependent entries
hold nothing defined.

.. list-table:: Gram SRAM at K = 5 (n = 2, N = 1024)
   :header-rows: 1
   :widths: 12 20 30

   * - Address
     - Entry
     - Kind
   * - 0, 1
     - R[0][0], R[0][1]
     - DD
   * - 2, 3
     - R[0][2], R[0][3]
     - DC
   * - 4
     - R[0][4]
     - DK
   * - 5
     - R[1][1]
     - DD
   * - 6
     - R[1][2]
     - dependent, filled from R[0][3]
   * - 7
     - R[1][3]
     - DC
   * - 8
     - R[1][4]
     - DK
   * - 9, 10, 12
     - R[2][2], R[2][3], R[3][3]
     - dependent, filled from the conjugates of R[0][0], R[0][1], R[1][1]
   * - 11, 13
     - R[2][4], R[3][4]
     - dependent, filled from the conjugates of R[0][4], R[1][4]
   * - 14
     - R[4][4]
     - dependent, filled with N * 131072
   * - 15 to 19
     - p[0] to p[4]
     - P


Solver
======

The solver works in FP32 on one shared unit that computes fma(a, b, c) with a
single rounding of a * b + c, plus a reciprocal unit. The rules below are binding,
because the reference model reproduces the solver bit for bit.

* A subnormal input is read as +0, with its sign dropped.
* The exact result is rounded to 24 significant bits, to nearest even, with an
  unbounded exponent. A rounded result below 2^-126 in magnitude becomes +0, and
  one above the largest finite value becomes +inf or -inf. An exact zero result is
  also +0, which makes all zero results +0.
* A NaN input, inf times 0 and inf - inf give the canonical NaN 0x7FC00000.
  Otherwise infinities propagate as in IEEE 754.
* mul(a, b) is fma(a, b, +0). Negation is an exact sign flip and costs nothing.
* recip(d) for a positive normal d is 1 / d rounded as above.
* int32 to FP32 rounds to nearest even. FP32 to coefficient is round(w * 2^14) to
  an integer with ties to even, then sat16. A NaN or an infinity is an error.

R, U, D, r, p, z, y and w all live in the Gram SRAM, in place. The vector t of
step 4 is kept with t[k] in Gram word 112 + k, that is in words 112 to 110 + K
outside the address map, and an update overwrites these words. The steps run in
this order:

1. Convert the independent entries and p from int32 to FP32 in place.
2. Fill the dependent entries: R[n+a][n+b] = conj(R[a][b]) for a <= b,
   R[a][n+b] = R[b][n+a] for a > b, R[n+a][K-1] = conj(R[a][K-1]), and
   R[K-1][K-1] = N * 131072 + 0j, which is exact in FP32.
3. Load the diagonal: R[i][i].re = fma(R[i][i].re, 1.0, LOADING) for each i.
   The imaginary part of a diagonal entry is 0.
4. Factor R = U^H D U, with U unit upper triangular, row by row::

     for j in 0 .. K-1:
       for k in 0 .. j-1:
         t[k].re = mul( U[k][j].re, D[k])
         t[k].im = mul(-U[k][j].im, D[k])
       for i in j .. K-1:
         a = R[j][i]
         for k in 0 .. j-1:
           a.re = fma(-t[k].re, U[k][i].re, a.re)
           a.re = fma( t[k].im, U[k][i].im, a.re)
           if i != j: a.im = fma(-t[k].re, U[k][i].im, a.im)
           if i != j: a.im = fma(-t[k].im, U[k][i].re, a.im)
         if i == j:
           D[j] = a.re
           error unless D[j] > 0 and finite
           r[j] = recip(D[j])
           word (j, j) = {im: r[j], re: D[j]}
         else:
           U[j][i] = (mul(a.re, r[j]), mul(a.im, r[j]))    # stored at (j, i)

5. Forward substitution U^H z = p, in place at p::

     for i in 0 .. K-1:
       a = p[i]
       for k in 0 .. i-1:
         a.re = fma(-U[k][i].re, z[k].re, a.re)
         a.re = fma(-U[k][i].im, z[k].im, a.re)
         a.im = fma(-U[k][i].re, z[k].im, a.im)
         a.im = fma( U[k][i].im, z[k].re, a.im)
       z[i] = a

6. Scale: y[i] = (mul(z[i].re, r[i]), mul(z[i].im, r[i])) for each i.
7. Back substitution U w = y, in place::

     for i in K-1 down to 0:
       a = y[i]
       for k in i+1 .. K-1:
         a.re = fma(-U[i][k].re, w[k].re, a.re)
         a.re = fma( U[i][k].im, w[k].im, a.re)
         a.im = fma(-U[i][k].re, w[k].im, a.im)
         a.im = fma(-U[i][k].im, w[k].re, a.im)
       w[i] = a

8. Check that each w[k] converts (no NaN, no infinity). Only then write all K
   coefficients to the shadow set, w[k] to index k.

Only the sequence of fma operations into one accumulator is binding. Independent
operations, such as the real and imaginary chains, may run in any order or
interleaved, because each operation is rounded separately.

On an error (a pivot that is not positive and finite, or a w[k] that does not
convert) ``update_error`` is set, the shadow set is left as it was and the update
ends. After a successful update the Gram SRAM holds {r, D} in the diagonal words,
U in the other upper-triangle words and w in the p words. After an error it holds
whatever the steps had reached.

``LOADING`` is added in the units of R, which are 2^-19 of a squared sample
value. For example, an observation with an rms magnitude of 0.25 (code 512) gives
diagonal entries near 1023 * 32768, about 3.4e7. A loading of 4096.0
(0x45800000) is then about 1.2e-4 of the diagonal.


Update sequence and budget
==========================

1. Software sets ``CHAIN``, ``OBS_DELAY``, ``SYNC_DELAY``, ``GAIN`` and
   ``LOADING``.
2. A CAPTURE command records a window as above. Software waits for
   ``capture_busy`` to fall and checks ``capture_valid``.
3. An UPDATE command runs the Gram pass and the solver. On success the solver
   writes the shadow set and ``update_done`` is set, which raises ``irq`` when
   enabled. On failure ``update_error`` is set instead.
4. An ARM command arms the bank, and the next sync strobe, delayed by
   ``SYNC_DELAY``, copies the shadow set into the active set.

An update, from the UPDATE command to ``update_done``, may take at most 80,000
cycles at K = 9, and the limit scales with K^2 (24,691 at K = 5 and 166,913 at
K = 13). The sign-off goal checks the ratio of update cycles to K^2 against
987.655, which admits exactly 80,000 cycles at K = 9 (80,000 / 81 is
987.654...).

The Gram pass needs one MAC cycle per independent entry per sample. We also
count three MAC cycles per sample for the basis (gain, square, cube) in case it
shares the MAC. The solver needs about 900 FP32 operations at K = 9. Even if each
of them waited 8 cycles for its operands and for the operation before it, the
update stays well inside the limit at all three TAPS values. Interleaving solver
rows is margin rather than a necessity.

.. list-table:: Update cycles (estimate)
   :header-rows: 1

   * - TAPS
     - K
     - N
     - Entries per sample
     - Gram pass, basis shared (N * (entries + 3))
     - FP32 operations
     - Solver at 8 cycles per operation
     - Total
     - Limit
   * - 1
     - 5
     - 1,024
     - 13
     - 16,384
     - 221
     - 1,768
     - 18,152
     - 24,691
   * - 2
     - 9
     - 1,023
     - 33
     - 36,828
     - 933
     - 7,464
     - 44,292
     - 80,000
   * - 3
     - 13
     - 1,022
     - 61
     - 65,408
     - 2,397
     - 19,176
     - 84,584
     - 166,913

The FP32 operations are counted from the steps above (conversions, loading,
factorization, substitution and scaling). The K reciprocals and the copies of
dependent entries, fewer than 60 at K = 13, are left out. The bench measures the
update cycles at the chosen TAPS, and a separate test measures them at the other
two values.


Clocks and crossings
====================

``clk`` (0.889 ns) clocks the core, and ``axi_clk`` (1.778 ns) clocks the AXI
domain. Both come from one source, with ``axi_clk`` divided 2:1 and rising edges
aligned, and they enter on separate pins on the south edge. The constraints
define both clocks with aligned edges and no clock groups, and each crossing is
timed as an ordinary path of one ``clk`` period. The AXI ports are timed against
``axi_clk``, the clock that the logic behind them uses.

All registers, both coefficient sets and the status live in the core domain. The
AXI domain holds only the channel handshakes, one request and its response, and
the ``irq`` register. Since the clocks are synchronous and all flops, the
reset synchronizer outputs included, are launched by a clock edge, the crossings
need no synchronizer. Two effects remain. A one-cycle core event can fall between
two AXI edges, and an AXI level is seen by two core edges. The bridge therefore
talks to the core with a four-phase handshake of levels, and the core acts once
on each rising request.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 40 18 42

   * - Signals
     - Direction
     - Why it is safe
   * - ``req``, ``req_write``, ``req_addr``, ``req_wdata``, ``req_wstrb``
     - AXI to core
     - fields are held while ``req`` is high, and the core acts on the rising edge of ``req``
   * - ``ack``, ``ack_rdata``, ``ack_resp``
     - core to AXI
     - ``ack`` is a level held until ``req`` falls, and the data is held with it
   * - ``irq_level``
     - core to AXI
     - a level, sampled into the ``irq`` register
   * - synchronized ``axi_rst_n``
     - AXI to core
     - a level, seen by the core to clear ``ack``
   * - synchronized ``rst_n``
     - core to AXI
     - a level, seen by the bridge to stop accepting and to cut a pending request

Each clock enters on the south edge and is carried by a trunk to the centre of
the block, where its tree fans out. Insertion delay is at most 350 ps and skew at
most 80 ps on both clocks, including between ``clk`` and ``axi_clk`` registers
that exchange data.

The tree builder makes an H-tree of BUFx12 (LVT) from a root buffer at the pin,
with the clock wire estimated at M5. Two steps around it keep the arrivals
together:

* The SRAM clock pins are taken off before the tree is built, because the tree
  builder would put the macros on a short tree of their own. Afterwards each macro
  gets a BUFx12 beside its clock pins, fed by the net that feeds the nearest leaf
  buffer, so the macro arrives with the registers around it. A leaf is a net that
  clocks a register: the search walks down through the tree builder's buffers,
  its delay buffers included, and a net whose only other loads are clock gates is
  no leaf, since it lies one buffer below the root and arrives well before the
  registers.
* The AXI tree has under a hundred sinks and comes out about 150 ps shorter than
  the core tree. BUFx4 stages are added at its root until its mean register
  arrival is within 15 ps of the core tree's (eight stages in the first runs).

The chip may bring ``axi_clk`` to its pin up to 25 ps before or after ``clk``.
The constraints add this offset to the uncertainty of every path between the two
clocks (52 ps for setup, 33 ps for hold), and the interface makes the offset an
integration rule.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and
``scan_en`` is 1.


Resets
======

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are active
low and asynchronous at the pins. Each passes a two-flop ``reset_sync`` clocked
in its domain, and the registers that reset do so synchronously from that output. No
flop has an asynchronous reset. Datapath pipeline registers have no reset, while
control and valid registers do. Each domain sees the synchronized reset of the
other as an ordinary timed signal.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 20 40 40

   * - Held in reset
     - Stops or clears
     - Carries on
   * - Core (``rst_n``)
     - all core control state, both coefficient sets (identity), status (0),
       registers (reset values), a running capture or update, ``dac_valid`` (low),
       transmit samples (dropped), the core handshake (``ack`` low), the local
       pick-off and strobe. The bridge accepts no request, and an access it has
       already accepted is answered with SLVERR.
     - the observation pass-through (``obs_out_*`` follows ``obs_in_*``), the AXI
       domain. SRAM contents are kept but are not defined for software.
   * - AXI (``axi_rst_n``)
     - the bridge (idle, no ``*READY`` or ``*VALID``), ``irq`` (low), the core
       handshake (``ack`` cleared while the AXI reset is seen)
     - transmit, capture, update, swap countdown and all registers. A request the
       core has already executed stays executed, and nothing is replayed.

Because the observation pass-through flops have no reset, a core reset in one
instance does not cut the bus for the instances east of it. While either domain
is in reset, both sides clear their handshake registers, and no request is
replayed or invented after release.

A clean start needs both resets asserted for at least 16 ``clk`` cycles with both
clocks running. Two cycles pass the synchronizer, and while the core is in reset
zero samples flush the twelve pipeline registers through the identity set, so
after that ``dac_i`` and ``dac_q`` are defined (0). The first transfer after a
release follows from the synchronizers:

* If ``rst_n`` is first sampled high at ``clk`` edge k, the core leaves reset after
  edge k + 1. The first transmit sample taken is the one at edge k + 2, so
  ``dac_valid`` is high at the earliest in the cycle that ends at edge k + 14.
* If ``axi_rst_n`` is first sampled high at ``axi_clk`` edge j, the bridge first
  sees its reset inactive at edge j + 2.
* The bridge raises a ready only from an ``axi_clk`` edge at which it sees neither
  reset active. The first AXI transfer then completes one ``axi_clk`` edge later,
  at edge j + 3 at the earliest after an AXI reset. After a core reset it is the
  second ``axi_clk`` edge after ``clk`` edge k + 1.


Scan and clock gating
=====================

Scan uses eight chains, each within one clock domain: chains 0 to 6 hold the
6,312 core flops (901 or 902 each) and chain 7 the 93 AXI flops. After floorplan
every flop becomes an SDFH of the same drive and threshold. After global placement
the flops of each domain are ordered along a serpentine of columns over the core
and cut into equal pieces, each started at the end nearer its ``scan_in`` pin. A
synchronizer's first stage is placed directly ahead of its second, so it feeds
nothing else and no chain ends on it. The RTL declares ``scan_en``,
``scan_in[7:0]`` and ``scan_out[7:0]``, with the outputs tied low until insertion.
Insertion drives each ``scan_out`` from an AND with ``scan_en`` and a port buffer,
so that in ``func`` mode case analysis holds it constant and its budget is timed
in ``shift`` only. SRAM outputs are registered before any scan logic. The SDFH has
only a QN output, so a chain inverts at every stage.

The SDFH setup check from SI has no condition on SE. In ``func`` the core chains'
``scan_in`` keeps its 889 ps of input delay in an 889 ps period, so that setup
check is declared false in ``func``, hold stays timed, and ``shift`` times both.
The reason is the cell function: with SE at 0 the next state does not depend on
SI. ``tests/check_scan_arcs.py`` evaluates the next-state function of every SDFH
cell in the netlist over all inputs with SE at 0, and checks that every SE pin
follows ``scan_en`` through buffers only.
All registers reset synchronously because the ASAP7 scan flops (SDFH, SDFL) have
no reset. The platform bars SDF and ICG cells, and the scan and clock-gate steps
lift that bar for the cells they use.

Coarse clock gates for the data registers of the capture unit, the Gram engine
and the solver stand behind ``clock_gate`` (ICGx1_ASAP7_75t_R) with their test
enable on ``scan_en``. Control logic that must see commands stays on the free
clock, and the transmit datapath is not gated.


Memories
========

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Organization
   * - Capture, DAC stream
     - fakeram_256x64
     - 2
     - 16.72 x 42.0
     - 512 words of two 24-bit samples
   * - Capture, observation stream
     - fakeram_256x64
     - 2
     - 16.72 x 42.0
     - the same
   * - Gram and solver
     - fakeregfile_128x64
     - 1
     - 8.36 x 33.6
     - 128 complex entries, 104 of the map and 12 solver temporaries used at K = 13

The macros have their pins on the west side in R0 orientation, on M4, and
obstruct M1 to M4 only, and M5 to M7 can route over them. Both wrappers register
the read data next to the macro, for a read latency of two cycles. The
behavioural model of fakeregfile_128x64 in the kit has other ports than its LEF,
and the fakeram_256x64 model ORs writes into the old word, so the testbench uses
models written for the project with the ports of the LEF. The fakeregfile needs
``GDS_ALLOW_EMPTY``.

The macro timing model gives 218 ps from clock to read data, for a single
typical corner. All SRAM figures here are therefore estimates. Of the 889 ps
cycle, 218 ps of access and 27 ps of uncertainty leave about 640 ps before
setup. We spend none of it on logic and register the data next to the macro,
which keeps that time as margin for the slower access the real corner will have
and keeps the load on the macro outputs small.


Floorplan
=========

The outline is a rectangle 1.3 times as tall as it is wide, sized for 54%
utilization. The estimate below gives about 120 um by 156 um. The exact outline
is set from the cell area of the first synthesis and is fixed at RTL freeze, and
the derivation is kept here with the estimate.

.. list-table:: Outline estimate
   :header-rows: 1
   :widths: 50 25

   * - Item
     - Area (um^2)
   * - 50,000 cells at about 0.14 um^2 each
     - 7,000
   * - four fakeram_256x64 (16.72 x 42.0)
     - 2,809
   * - one fakeregfile_128x64 (8.36 x 33.6)
     - 281
   * - total
     - 10,090
   * - outline at 54% utilization
     - 18,685
   * - width sqrt(18,685 / 1.3), height 1.3 times that
     - 119.9 x 155.9

The average cell area assumes a mix of flip-flops (0.29 to 0.36 um^2), full
adders (0.20 um^2) and small gates (below 0.1 um^2). The outline is snapped to
the 0.27 um row height and the 0.054 um site.

At RTL freeze the synthesis of the frozen RTL has 52,375 cells of 7,281.1 um^2
and 3,089.9 um^2 of macros, 10,370.9 um^2 in all. At 54% this asks for
19,205 um^2, which gives 121.546 um by 158.010 um, snapped to 2,251 sites and
585 rows: 121.554 um by 157.95 um, 19,199.5 um^2. The core keeps 0.54 um (two
rows) from the outline on every side, because rails on the outline itself lose
their vias, so it spans 0.54 to 121.014 um in x and 0.54 to 157.41 um in y.

Placement follows the data flow, with the origin at the south-west corner:

* The transmit datapath is a column on the west side, from the ``tx_*`` pins
  (south, centred on the column) to the ``dac_*`` pins (north, over the same
  column). Its width is its share of the cell area at the first synthesis
  (0.51) of the core area left beside the macros and their 2 um halos,
  0.51 * (18,898.8 - 4,277.2) / 156.87, which is 47.5 um. The multiplier array
  sits in the middle of the column, with the coefficient bank on its east side.
* The four capture SRAMs form a 2 by 2 cluster in the north-east corner, the
  upper row flush with the north edge of the core and the east column flush
  with its east edge. The DAC stream is in the west column, next to the
  datapath, and the observation stream in the east column. Both columns face
  their pins west, with a pin channel of 8 um between the columns. The cluster
  spans x = 79.574 to 121.014 um and y = 71.232 to 157.392 um.
* The two macros of a column stand 2.16 um apart (45 M4 tracks). The lowest
  pin of a capture SRAM (``rd_out[0]``) lies 48 nm above its lower edge, and
  with the macros abutted its M4 access breaks the spacing to the macro below.
  The gap lies inside the 2 um halos, so it holds no cells, only wires. The
  hold buffers of the SRAM inputs stand in the rows west of each column, where
  the pins are.
* Every macro origin lies on the 0.048 um M4 pitch, which puts each macro pin
  on an M4 track. The upper row therefore ends 0.018 um below the core edge.
* The Gram SRAM stands below the east column against the east edge, pins west,
  2 um below the cluster (x = 112.654 to 121.014 um, y = 35.616 to 69.216 um).
* The Gram engine and the solver sit south and west of the SRAMs. The AXI bridge
  and the registers sit near the AXI pins in the south-east.
* The observation pins sit in one band of y offsets below the Gram SRAM, at the
  same offsets and in the same bit order on the west and east edges, from
  31.596 um down to 15.468 um at a pitch of 0.576 um. The pass-through
  registers of the bus are held in a region 12 um wide along the east edge
  (x = 108.972 to 121.014 um, y = 13.230 to 33.750 um), next to the east pins.

Channel widths and halos are set in the floorplan script and not left to the
platform. Its default halo of 10 um would close the 8 um channel.

.. list-table:: Pin edges and layers
   :header-rows: 1
   :widths: 40 16 12 12

   * - Ports
     - Edge
     - Layer
     - Pins
   * - ``tx_*``
     - south, under the datapath column
     - M5
     - 25
   * - ``dac_*``
     - north, over the datapath column
     - M5
     - 25
   * - ``obs_in_*``
     - west, band below the Gram SRAM
     - M4
     - 29
   * - ``obs_out_*``
     - east, same offsets as west
     - M4
     - 29
   * - ``s_axi_*``, ``irq``, ``scan_*``
     - south, east half
     - M5
     - 124
   * - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - south, near the centre
     - M5
     - 4

The south edge carries 153 pins. The 124 AXI, interrupt and scan pins are spread
from 2 um east of the clock pins to 2 um short of the east edge, which gives a
pitch of nine M5 tracks (0.432 um) over about 53 um.

Signals route on M1 to M7. The power grid uses straps on M8 and M9, joined to the
M1 and M2 rails by via stacks, and the M9 straps are the supply pins of the
block. Each supply has a 1.6 um M9 strap every 10.8 um, aligned so that one
strap of each supply lies wholly over the Gram SRAM. Every rail is joined to
each M9 strap of its supply that it crosses, by a stack of two cuts at a pitch
of 0.114 um, which keeps the V6 and V8 cuts at the deck's spacing and the M3 to
M7 pads narrow.

The M8 straps lie under the M9 straps, one under each, with the same outline
and supply. A horizontal M8 strap, the layer's usual direction, would run along
the rails and over every stack of the other supply beneath it, and the deck
asks 1 um of space beside any M8 edge longer than 1 um, so the rails within
1 um of it would be cut off from the grid as well. Under the M9 straps the
stacks of each supply pass only through M8 of their own supply and join it
there, and M8 halves the resistance of each strap.

The M4 supply bars of the SRAMs are reached by via stacks from the M9 straps
above them, also two cuts wide, so that their M7 pads stay within the deck's
0.64 um width limit.

The static drop limit is 3% per rail, 18.9 mV at 0.63 V. It covers the drop
inside the block and the drop in the chip grid down to the M9 pins together,
because the two add, and the chip grid gets what the block leaves. The block's
worst drop is 12.5 mV (1.98%) on VDD and 15.5 mV (2.46%) on VSS in release 1.0,
and 13.8 mV (2.19%) and 17.2 mV (2.73%) in release 2.0, as percentages of
0.63 V. That leaves the chip grid 6.4 mV on VDD and 3.4 mV on VSS with release
1.0, and 5.1 mV and 1.7 mV with release 2.0. For the analysis each
fakeram_256x64 draws 3 mW and the fakeregfile_128x64 4 mW, that is about
4.8 mA and 6.3 mA at 0.63 V.


Timing budgets
==============

The core targets are 889 ps at SS, 0.63 V and 100 C, with hold also checked at
FF. Setup uncertainty is 27 ps and hold uncertainty 8 ps. Port budgets count from
the mean clock arrival at the port registers, so insertion delay does not enter
them. What matters is how far the clock of a port register lies from that mean.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 26 12 18 16 28

   * - Interface
     - Clock
     - External delay (ps)
     - Left inside (ps)
     - Path inside
   * - Transmit input (south)
     - ``clk``
     - 400
     - 889 - 400 - 27 = 462
     - pin buffer, stage-0 register
   * - DAC output (north)
     - ``clk``
     - 356
     - 889 - 356 - 27 = 506
     - stage-11 register, pin buffer
   * - Observation input (west)
     - ``clk``
     - 578
     - 889 - 578 - 27 = 284
     - pin buffer, about 100 um of wire with a repeater, pass-through register
   * - Observation output (east)
     - ``clk``
     - 578
     - 889 - 578 - 27 = 284
     - pass-through register, short wire, pin buffer
   * - AXI, ``irq`` (south)
     - ``axi_clk``
     - 889
     - 1778 - 889 - 27 = 862
     - pin buffer, bridge register
   * - Scan (south), ``shift`` only
     - both
     - 889
     - 10000 - 889 - 27 = 9084
     - pin buffer, first or last scan flop

The observation bus leaves 889 - 578 = 311 ps inside the macro at each end, and
284 ps once the uncertainty is taken. The two legs are not alike. The output leg
carries a clock-to-output delay and a port buffer that the input leg does not.
With the register at mid-width and 60 um of wire this comes to about 226 ps in
RVT, which is too close to 284 ps once the clock offset of the register is
added. We therefore place the pass-through register within about 20 um of the
east pins, let the input leg take the long wire across the block with a
repeater, and keep the clock arrival at the register near the mean.

The external delays assume the worst case at the neighbour. When two instances
abut, ``obs_out_*`` of one drives ``obs_in_*`` of the next with no wire between,
and the launching and capturing flops are the same cell in two copies of the
same layout. Their clock insertion is therefore equal. The flat path is then the
output leg of one plus the input leg of the other, against 889 - 27 = 862 ps,
which leaves room when each leg meets its budget. The first arraying check times
two abutted copies of the routed netlist flat with their extracted parasitics,
for setup at SS and hold at FF. The second compares the port timing of each
Liberty model (SS, TT and FF) with the extracted netlist at the same corner,
which must agree within 10 ps.

A core-clock ``scan_out`` would have no time in ``func`` mode (889 ps outside in an
889 ps window), which is why it is gated by ``scan_en`` and timed in ``shift``
only.

Each port has a buffer next to its pin. For the constraints, data ports are
driven by BUFx2_ASAP7_75t_R and the clocks by BUFx4_ASAP7_75t_R, and outputs see
10 fF.


1.25 GHz speed grade
====================

A second grade of the macro runs at 1.25 GHz and serves a 1.25 GS/s DAC. It
implements register revision 0x02, the function of release 1.1, cycle for cycle.
It takes one sample per cycle, keeps the 12-cycle latency from ``tx_*`` to
``dac_*`` and the update cycles of release 1.1, and its ID register reads
0x4D440229. Release 2.0 is this grade. Release 2.1 is release 2.0 with a
metal-only ECO on its routed database that sets ``swapped`` at the copy edge, as
"Coefficient bank and swap timing" describes, and its ID register is unchanged.

Either grade must fit the same row of eight, so the grade keeps
release 1.0's outline (121.554 um by 157.95 um), its pins (names, edges, layers,
shapes and offsets) and its supply pins. The macros, the power grid and the
routing layers are also those of release 1.0. The layout itself is new, placed
and routed for the faster clock. It is therefore a new base for later metal-only
changes and carries spare cells.

The grade is built from the same patched copy of the sources as release 1.1.
``make clip-sources`` applies the patches of release 1.1 to a copy of the frozen
RTL in ``build/clip/src``, and the grade's synthesis, testbench and equivalence
all read that copy. The frozen RTL is not edited, and releases 1.0 and 1.1 still
build unchanged from the same checkout. We take the RTL as it is. If a class of
path cannot close at placement after the measures described below, a change that
keeps every cycle at the ports may follow as a further patch on the same copy,
with the placed path report as its reason. Such a change moves logic across an
existing register boundary and never adds a stage, because the testbench fixes
the latency at 12 cycles.

The grade is signed off as ``moresca_dpd_1250`` with its own limits, in which the
die area lies between 19,199 and 19,200 um^2. Its sign-off includes both arraying
checks, run on the grade (two abutted grade instances timed flat, and the
grade's Liberty models at SS, TT and FF against its extracted netlist), and an
exact comparison of the grade's LEF outline, pin shapes and supply pins with
release 1.0's.


Budgets of the grade
--------------------

``clk`` has a period of 800 ps and ``axi_clk`` 1,600 ps. The two still come from
one source, divided 2:1 with rising edges aligned. Setup is checked at SS,
0.63 V and 100 C and hold also at FF, with the 27 ps setup and 8 ps hold
uncertainty and the 5% OCV of the 1.125 GHz grade. Each port keeps its share of
the core period, which is 45% for the transmit input, 40% for the DAC output and
65% each way for the observation bus, and the AXI ports keep half the AXI
period. The tester's shift clock is the same 100 MHz for both grades, so in
``shift`` every port keeps 889 ps. The constraints take the grade's figures from
``MORESCA_GRADE``.

.. list-table:: Port budgets of the 1.25 GHz grade
   :header-rows: 1
   :widths: 30 12 18 30

   * - Interface
     - Clock
     - External delay (ps)
     - Left inside (ps)
   * - Transmit input (south)
     - ``clk``
     - 360
     - 800 - 360 - 27 = 413
   * - DAC output (north)
     - ``clk``
     - 320
     - 800 - 320 - 27 = 453
   * - Observation input (west)
     - ``clk``
     - 520
     - 800 - 520 - 27 = 253
   * - Observation output (east)
     - ``clk``
     - 520
     - 800 - 520 - 27 = 253
   * - AXI, ``irq`` (south)
     - ``axi_clk``
     - 800
     - 1600 - 800 - 27 = 773
   * - Every port, ``shift`` only
     - both
     - 889
     - 10000 - 889 - 27 = 9084

The scan ports keep 889 ps in ``func`` as well and are treated there as in the
1.125 GHz grade (see "Scan and clock gating" and "Timing budgets").

The observation bus leaves 800 - 520 = 280 ps inside the macro at each end, and
253 ps once the uncertainty is taken. The pass-through register stays within
about 20 um of the east pins and the input leg takes the long wire with a
repeater, as in "Timing budgets". When two grade instances abut, ``obs_out_*`` of
one drives ``obs_in_*`` of the next with no wire between, and the launching and
capturing flops are the same cell in two copies of one layout, with equal clock
insertion. The flat path is then the output leg of one plus the input leg of the
other, against 800 - 27 = 773 ps, which leaves room when each leg meets its
253 ps. The first arraying check times this path on two abutted copies of the
grade's routed netlist, for setup at SS and hold at FF.

Clock insertion must stay at most 350 ps and skew within 80 ps on both clocks at
every corner, including between ``clk`` and ``axi_clk`` registers that exchange
data. Paths between the two clocks carry the 25 ps pin offset on top of the
uncertainty (52 ps for setup and 33 ps for hold), as described in "Clocks and
crossings".

A read of a capture or Gram SRAM keeps 800 - 218 - 27 = 555 ps before setup.
The read data is registered next to the macro, so all of it is margin for the
slower access of a real SS corner. Like every SRAM figure here, this is an
estimate from the typical-only macro model.


Thresholds, fanout and placement
--------------------------------

Release 1.0 met 889 ps with 6.3 ps to spare at SS (run full_4). Its worst path
runs from a coefficient register through two fanout buffers, an OA22 and eight
RVT XOR and XNOR cells into the multiplier's carry-save tree, about 790 ps from
the launching clock pin to the capturing flop's D. The grade takes 89 ps from the
period. Less the 6.3 ps that was spare, that path must become about 83 ps faster,
and we plan for about 90 ps on its class of paths.

The first measure is the threshold. Release 1.0's logic was 3.2% SLVT by count
(run full_4) and about three quarters RVT (``tests/check_vt_mix.py`` on release
1.0's final database). The grade maps all logic to LVT in synthesis, where RVT
and SLVT cells are barred. The flow's repairs may then use SLVT where LVT cannot
close a path, while RVT stays barred throughout the grade's flow
(``flow/config_1250.mk``). By our estimate the multiplier array holds roughly a
third of the cells, so it cannot all go to SLVT. The SLVT share must stay under
the limit of 35% of cells, and it is measured after every stage of the flow.

The second measure would be the fanout of the coefficients, with the trees of
the coefficient bits built along the rows they feed, and the third the placement
of the product columns along the data flow. The threshold was enough. In LVT the
coefficient fanout into the product rows had 53 ps to spare at placement, and
what bound the grade there was the final combine of each tree, a ripple of eight
MAJ cells that missed by 104 ps. Timing repair after the clock tree closed it by
swapping about 230 of its cells and their neighbours to SLVT, which left 0.9% of
the cells SLVT (run g1250_1).

Faster thresholds shorten the minimum paths as well. Release 1.0's worst hold
path at FF had 3.4 ps to spare, at the write data of the Gram SRAM (run full_4).
Hold at FF is repaired with delay cells on the short side of a path and never by
slowing the launch, which would take time from setup.


Spare cells
-----------

Spare groups stand on a regular grid over the standard-cell area, so that every
point of that area lies within 20 um of a group. All cells of a group are LVT.
Every data input is tied low through a tie cell, one for each of the group's two
rows, and every output is left open. The groups make up 1% to 2% of the placed
cells.

.. list-table:: Cells of one spare group
   :header-rows: 1
   :widths: 30 10

   * - Cell
     - Count
   * - SDFHx1 (scan flop)
     - 1
   * - NAND2x1
     - 2
   * - NOR2x1
     - 2
   * - INVx1
     - 2
   * - BUFx2
     - 1
   * - AOI22x1
     - 1
   * - OAI22x1
     - 1
   * - XOR2x1
     - 1
   * - TIELOx1 (ties)
     - 2

``flow/spares.tcl`` places the groups after global placement, on free sites that
it finds by query near each grid point, and marks the logic spares and the tie
cells dont_touch. Every spare instance name begins with ``spare_``.

The spare flops are clocked by the ungated ``clk``. The clock tree reaches them
like any other register, they are timed, and an ECO that uses one needs no clock
work. They are not marked dont_touch, because the tree builder stops at a
dont_touch register. Their D, SI and SE pins are tied, and the scan stitcher
skips them by name, so they join no chain. No endpoint is left unconstrained and
no register unclocked.

Spares count like any other cell in utilization, in the Vt mix and in power. Only
the cell-count figures list them apart from the design's own cells. Release 1.0
placed 60.6% of the core (run full_4). Thresholds change no area, but upsizing,
hold buffers and the spares add to it, and placed utilization, spares included,
must stay under 68%.

The grid pitch is 15 um, which the share sets, since the 20 um reach alone would
allow 28 um. In the signed-off build 66 groups of 13 cells (the eleven spares and
two tie cells) stand on it, and 14 grid points on macros were dropped because
their neighbours cover them. The 858 spare cells are 1.5% of the 56,669 placed
cells, and no point of the standard-cell area lies more than 16.8 um from a group
(run g1250_2).


Power and IR drop
-----------------

The figures in this section are expectations, scaled from those measured on
release 1.1. The measured figures are in the README's table for the grade.

Dynamic power scales with the clock, so the workload at TT should draw about 10/9
of release 1.1's 64.7 mW (run clip_eco_1), about 72 mW, plus the extra leakage of
the LVT and SLVT cells. With the same grid, the static drop on VSS should rise by
the same 10/9, from about 15.5 mV (2.46% of 0.63 V) to about 17.2 mV (2.73%),
inside the limit of 18.9 mV. SRAM power is
dynamic as well, so for the drop analysis each fakeram_256x64 draws 3.334 mW and
the fakeregfile_128x64 4.445 mW, 10/9 of the figures of the 1.125 GHz grade.
