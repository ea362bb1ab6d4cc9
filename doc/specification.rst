Urubamba-MMSE specification
===========================

Urubamba-MMSE computes the multi-user MMSE precoder weights
W = H^H (H H^H + sigma2 I)^-1 for one 100 MHz, 64-antenna carrier of a
massive-MIMO baseband SoC, which carries four instances. A subband has up to
eight users and 64 antennas, and a slot has 68 subbands. The block is one flat
hard macro in ASAP7, clocked at 1.125 GHz (889 ps), with seven SRAM macros and
about 50,000 placed cells. It sustains one subband every 4,096 core cycles
with eight users, and its inversion unit sets that rate.

The ports, beat formats, registers, resets and errors are in the interface
document. This page covers how the block works inside, the arithmetic that
every bit of the output follows, and the floorplan, clocking and budgets.

Data flow
---------

A subband passes five stages, and the stages of consecutive subbands overlap.

1. Ingest. The sounding and Type II streams each fill one bank of a ping-pong
   pair (u_srs_bank0/1, u_csi_bank0/1). Data beat b is written at bank address
   b. At the first sounding header beat, sigma2, the fusion weights and the
   core's copy of USERS and SCALE go into a descriptor queue of four entries,
   and every later stage reads its own subband's descriptor.
2. Fusion. Each element is fused as h = w_s h_srs + w_t v and written to a
   fused buffer (u_fused0/1) as one antenna column (all users) per 256-bit
   word. A bank word holds two antennas of one user, so fusion reads user 0 to
   n-1 of one antenna pair and then writes two columns. It spends max(n, 2)
   cycles on each antenna pair, because the fused buffer is single-port.
3. Gram pass. The lanes read one fused column per cycle. Each lane owns one
   entry G[i][j] (i <= j) for 64 cycles. Finished entries are converted to
   FP32 and written into a region of the working memory (u_work).
4. Inversion. The inversion unit adds sigma2 to the diagonal, factors
   A = U^H D U, forms 1/D[p] by Newton iteration, forms the upper triangle of
   A^-1 by back substitution, and converts it to 16-bit block floating point in
   the coefficient store.
5. Precoder pass. For each antenna k, the lanes form
   W[k][j] = sum_i conj(H[i][k]) C[i][j] over the active users from the fused
   column and the coefficient store. The results are shifted by SCALE,
   rounded, saturated to 16 bits and packed four to a beat.

With n users, only the n x n problem is computed and 64n weights leave the
block.

Arithmetic
----------

Every stage is exact in the sense that the reference model and the RTL agree
bit for bit. Integers below are two's complement. ``rhu(x, s)`` is
``floor((x + 2^(s-1)) / 2^s)`` (round half up), and ``sat16`` clamps to
[-32768, 32767].

Fusion
~~~~~~

For each real component (I and Q separately) of user u at antenna k, with the
16-bit samples a (sounding) and b (Type II) and the user's 16-bit weights:

``p = w_s a + w_t b`` (exact, 33 bits), ``h = sat16(rhu(p, 15))``.

Gram pass
~~~~~~~~~

For 0 <= i <= j < n, over the 64 antennas, exactly in 40-bit integers:

``g_re = sum_k (H_re[i][k] H_re[j][k] + H_im[i][k] H_im[j][k])``

``g_im = sum_k (H_im[i][k] H_re[j][k] - H_re[i][k] H_im[j][k])``

which is G[i][j] = sum_k H[i][k] conj(H[j][k]) in units of 2^-30. Each part is
converted to FP32 as ``g x 2^-30`` rounded to nearest even (24 significant
bits). A zero converts to +0. The diagonal's imaginary part is written as +0.

Floating point
~~~~~~~~~~~~~~

The inversion uses one operation, ``fma(a, b, c) = round(a b + c)``, with a
single rounding to nearest even. An input whose exponent field is 0 is read as
zero. The exact result is rounded to 24 significant bits with an unbounded
exponent, and if its magnitude is then below 2^-126 it is replaced by a zero.
So 2^-126 - 2^-151 rounds up to 2^-126 and stays, while 2^-126 - 2^-150 is
flushed. Overflow gives an infinity, and an invalid operation (0 x inf,
inf - inf) gives the NaN 0x7FC00000. The sign of a zero is never observable at
the ports, so it is left free. ``mul(a, b)`` means ``fma(a, b, +0)``.

Inversion
~~~~~~~~~

The steps below name every rounding. Within one step, the order in which
independent results are formed is free. A is stored as its upper triangle.

1. Regularize. For each j < n, ``A[j][j]_re = fma(1.0, sigma2, G[j][j]_re)``,
   ``A[j][j]_im = 0``. A user whose ``G[j][j]_re`` is zero is marked silent.
   Off-diagonal entries are ``A[i][j] = G[i][j]``.
2. Factor. For p = 0 to n-1:

   a. ``d = A[p][p]_re``. If d is not a positive normal number (zero, negative,
      infinite or NaN), ``Dinv[p] = 0`` and the pivot error flag is set. Else if
      user p is silent, ``Dinv[p] = 0`` with no flag. Else ``Dinv[p]`` is the
      Newton reciprocal of d below. The pivot test comes first, so a silent
      user with a zero or subnormal sigma2 sets the flag.
   b. For j = p+1 to n-1: ``U[p][j]_re = mul(A[p][j]_re, Dinv[p])`` and
      ``U[p][j]_im = mul(A[p][j]_im, Dinv[p])``.
   c. For p < i <= j < n, with x = A[p][i] before step b and u = U[p][j]:

      ``A[i][j]_re = fma(-x_im, u_im, fma(-x_re, u_re, A[i][j]_re))``

      and, for i < j only,

      ``A[i][j]_im = fma(x_im, u_re, fma(-x_re, u_im, A[i][j]_im))``.

3. Back substitution. For i = n-1 down to 0, with u = U[i][k]:

   a. For each j = i+1 to n-1: t = (+0, +0), then for k = i+1 to n-1 in
      ascending order, with y = X[k][j] if k <= j and y = conj(X[j][k])
      otherwise:

      ``t_re = fma(u_im, y_im, fma(-u_re, y_re, t_re))``

      ``t_im = fma(-u_im, y_re, fma(-u_re, y_im, t_im))``

      and ``X[i][j] = t``.
   b. Then ``t_re = Dinv[i]``, and for k = i+1 to n-1 in ascending order,
      with y = conj(X[i][k]), ``t_re = fma(u_im, y_im, fma(-u_re, y_re, t_re))``.
      ``X[i][i] = (t_re, +0)``.

X is then the upper triangle of A^-1, because A^-1 = U^-1 D^-1 U^-H gives
X[i][j] = Dinv[i] delta_ij - sum_{k>i} U[i][k] X[k][j] for i <= j.

Newton reciprocal
~~~~~~~~~~~~~~~~~

For a positive normal d with biased exponent e and fraction f (23 bits):

- The seed x0 has sign 0, fraction ``T[f >> 17] << 15`` and biased exponent
  253 - e. If e >= 253, x0 = +0, since the reciprocal would be subnormal, and
  Dinv then comes out as 0 with no flag.
- ``T[i] = round(65536 / (129 + 2i)) - 256`` for i = 0 to 63, rounded half
  up, so T[0] = 252 and T[63] = 1.
- Two iterations: ``r = fma(-d, x, 1.0)``, ``x = fma(x, r, x)``, twice.
  Dinv = the second x.

The seed is good to about 7 bits, so two iterations leave an error below one
unit in the last place.

Block floating point
~~~~~~~~~~~~~~~~~~~~

The coefficient store takes the 2 x n(n+1)/2 parts of X (the diagonal's
imaginary parts are +0).

1. E0 is the largest unbiased exponent (floor of log2 of the magnitude) over
   the finite nonzero parts. If there is none, E = -32.
2. Otherwise E = E0, and each part v gives ``m = round(v x 2^(14-E))`` to
   nearest even. If any ``|m|`` equals 32768, E becomes E0 + 1 and every m is
   formed again. So the largest coefficient cannot wrap to -1.0.
3. If E < -32, E = -32 and every m is formed again at that scale.
4. If E > 31 (after a bump too), or any part is infinite or NaN, E = 31,
   every m is formed at that scale and saturated to [-32767, 32767] (a NaN
   gives 0, an infinity gives +-32767), and the range error flag is set. This
   holds even when no part is finite and nonzero. Saturation happens only in
   this step.

The store holds C[i][j] = (m_re, m_im) for i <= j, and C[j][i] = conj(C[i][j])
is read by negating m_im. ``prec_exponent`` is E.

Precoder pass and output
~~~~~~~~~~~~~~~~~~~~~~~~

For each antenna k and user j, exactly in 40-bit integers:

``w_re = sum_{i<n} (H_re[i][k] C_re[i][j] + H_im[i][k] C_im[i][j])``

``w_im = sum_{i<n} (H_re[i][k] C_im[i][j] - H_im[i][k] C_re[i][j])``

Each part leaves as ``sat16(rhu(w, S))`` for S > 0, or ``sat16(w)`` for S = 0.
A discarded subband leaves zeros with E = -32.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Port use
   * - u_srs_bank0, u_srs_bank1
     - fakeram_256x64
     - sounding rows, ping-pong by subband
     - ingest writes, fusion reads
   * - u_csi_bank0, u_csi_bank1
     - fakeram_256x64
     - Type II rows, ping-pong by subband
     - ingest writes, fusion reads
   * - u_fused0, u_fused1
     - fakeram7_64x256
     - fused channel, one antenna column per word
     - fusion writes, lanes read
   * - u_work
     - fakeregfile_128x64
     - Gram landing area, working matrix, inverse
     - one read and one write per cycle

Subband m uses banks m mod 2, fused buffer m mod 2 and descriptor m mod 4.
A fused word holds user u in bits 32u+31 to 32u, as a complex sample.

u_work holds three regions of 40 words at word 0, 40 and 80. A word holds one
complex FP32 entry, the real part in bits 31:0. The Gram pass of subband m
writes region m mod 3, with G[i][j] (i <= j) at word j(j+1)/2 + i of the
region. The inversion of m factors in place in region m mod 3 and writes X
into region (m+2) mod 3, which the inversion of m-1 has finished with. The
Gram pass of m can start once the inversion of m-2 has ended.

Every SRAM output is registered next to its macro before any logic, so a read
returns its data two cycles after the address is presented.

Schedule and throughput
-----------------------

The lanes run three kinds of pass: fusion with its Gram pass, and the
precoder pass. When the lanes are idle, a precoder pass that is ready runs
first, else a fusion and Gram pass that is ready. Passes of each kind run in
subband order.

.. list-table:: Conditions to start
   :header-rows: 1

   * - Step of subband m
     - Starts when
   * - ingest
     - both streams have ended m-1, banks m mod 2 are free (fusion of m-2 has ended) and a descriptor entry is free (output of m-4 has ended)
   * - fusion and Gram pass
     - ingest of m has ended on both streams, fused buffer m mod 2 is free (precoder pass of m-2 has ended), and the inversion of m-2 has ended
   * - inversion
     - the Gram pass of m and the inversion of m-1 have ended
   * - its conversion to the coefficient store
     - the precoder pass of m-1 has ended
   * - precoder pass
     - the inversion of m has ended

In steady state the inversion of m runs while the lanes run the precoder pass
of m-1, then the fusion and Gram pass of m+1.

Inversion schedule
~~~~~~~~~~~~~~~~~~

The inversion unit issues at most one FMA a cycle into a six-stage pipeline
and reads one u_work word a cycle, two cycles ahead of use. A chain of
dependent FMAs would leave the pipeline idle for five cycles out of six, so
the static schedule interleaves independent chains: the real and imaginary
chains of up to four entries of a row run side by side in the trailing update
and in back substitution, and the diagonal of each row comes last. The four
dependent FMAs of each Newton reciprocal cannot be hidden, and cost about 24
cycles a pivot. The schedule is fixed for each user count and is modelled by
model/inversion_schedule.py, which the unit bench holds to the RTL cycle for
cycle.

.. list-table:: Cycles from start to the last coefficient written, without stalls
   :header-rows: 1

   * - n
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - FMAs
     - 5
     - 20
     - 57
     - 128
     - 245
     - 420
     - 665
     - 992
   * - cycles
     - 51
     - 155
     - 301
     - 499
     - 749
     - 1,148
     - 1,633
     - 2,202

With eight users the inversion takes 2,202 cycles, well inside the 3,700
cycles that the slot allows it. Each Gram write that lands during an
inversion stalls it by one cycle, which adds at most 36 cycles.

Lane work per slot
~~~~~~~~~~~~~~~~~~

With n users and L lanes, the Gram pass takes ceil(n(n+1)/2 / L) rounds of 64
cycles, the precoder pass 64 ceil(n/L) n cycles and fusion 32 max(n, 2)
cycles, plus a few cycles of pipeline fill for each. With eight users:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Gram
     - Precoder
     - Fusion
     - Total
   * - 2
     - 1,152
     - 2,048
     - 256
     - 3,456
   * - 3
     - 768
     - 1,536
     - 256
     - 2,560
   * - 4
     - 576
     - 1,024
     - 256
     - 1,856

Every lane count from 2 to 4 keeps the lane work below the 4,096-cycle slot,
so throughput holds and only the latency of a subband moves. LANES is set to
bring the placed cell count nearest 50,000.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in func
     - Period in shift
     - Domain
   * - core_clk
     - core_clk
     - 889 ps
     - 10 ns
     - datapath, memories, sequencer, core side of the crossings
   * - ring_clk
     - ring_clk
     - 10 ns
     - 10 ns
     - ring node and its registers

The clocks are asynchronous. Configuration crosses from ring to core as held
data qualified by a four-phase request and acknowledge, each of which passes a
two-stage synchronizer. Status crosses the other way as a snapshot under its
own handshake. A bus is never synchronized bit by bit. The data is loaded on
the ring edge that raises the request and changes only after the acknowledge
has been seen. The core loads it on the edge after its synchronizer has caught
the request, so the 889 ps bound on both the request and the data leaves about
one core period of margin.

Each reset pin passes a two-stage synchronizer in its own domain, and every
flip-flop then uses synchronous reset. Because assertion is synchronous too,
the ring's flops hold their power-up values until the third ring_clk edge with
ring_rst_n low, and the core may leave its reset before that. A third
synchronizer (u_ring_reset_seen) therefore brings ring_rst_n onto core_clk, and
while it reads the pin low the core side of both handshakes is held idle: the
request synchronizers and the acknowledge flops are cleared, so no transfer is
accepted and no snapshot is delivered. The interface requires ring_rst_n to be
low from power-up, so by the time this synchronizer reads it high, the ring's
reset has acted for at least one ring cycle and its request flops hold
their reset values. A ring reset alone also idles the two core sides for its
length, which costs nothing: the ring's side is being reset, and the core's
shadow, its LOADED flag and its counters are kept. The clock-gate wrapper ORs the domain's
reset into the enable, so registers behind a closed gate still see their
reset.

The modes are func and shift. In shift, scan_en and scan_mode are 1 and both
clocks run at 100 MHz. Every flip-flop is on a chain, and chains are split by
clock domain. Clock gates are ASAP7 ICG cells behind a wrapper, with their
test enable on scan_mode, so every gate is open in shift.

Timing budget
-------------

Every figure below is at SS, 0.63 V and 100 C, with 5% OCV on data and clock
paths. The core period of 889 ps loses 27 ps to setup uncertainty, about 45 ps
to the clock-to-output of an LVT flop and about 25 ps to its setup time, which
leaves close to 790 ps. The 5% data derate brings that to about 750 ps of
logic per cycle.

The accumulator loop of each lane is the frequency-setting path. It runs from
the 40-bit accumulator through the add of the two product terms and the
select that starts a new entry, and back into the accumulator. A bit's hold
path returns to its own flop, so launch and capture share one clock pin and
the skew and the OCV on the clock path cancel. The worst setup paths run from
a low bit into a high one, which sit on different leaves of the tree, so they
carry the skew between two leaves. The 40-bit add with its select still has
most of the 750 ps. A loop that spans two registers, such as the product stage
into the accumulator, also carries the skew between them, at most 80 ps, so
those paths keep about 670 ps. The loop gets LVT cells first. SLVT is held to
25% of all cells.

The worst accumulator-loop paths of each lane, from the layout of run
signoff-8 (release 1.0, the clean run of commit 31d4e23), are below. They
equal those of signoff-7, the clean run of the candidate 2b63a92, which
built the same layout. Slack is at SS for setup and at FF for hold, and the
cell counts include both registers.

.. list-table:: Worst accumulator-loop paths, run signoff-8
   :header-rows: 1

   * - Lane
     - Accumulator
     - Check
     - Start register
     - End register
     - Logic levels
     - Slack (ps)
     - LVT cells
     - SLVT cells
   * - 0
     - I
     - Setup at SS
     - accumulator_re[9]
     - accumulator_re[30]
     - 11
     - +255.5
     - 13
     - 0
   * - 0
     - I
     - Hold at FF
     - accumulator_re[34]
     - accumulator_re[34]
     - 3
     - +49.3
     - 4
     - 0
   * - 0
     - Q
     - Setup at SS
     - accumulator_im[21]
     - accumulator_im[39]
     - 11
     - +260.3
     - 13
     - 0
   * - 0
     - Q
     - Hold at FF
     - accumulator_im[38]
     - accumulator_im[38]
     - 2
     - +51.3
     - 3
     - 0
   * - 1
     - I
     - Setup at SS
     - accumulator_re[9]
     - accumulator_re[30]
     - 11
     - +249.8
     - 13
     - 0
   * - 1
     - I
     - Hold at FF
     - accumulator_re[34]
     - accumulator_re[34]
     - 3
     - +50.1
     - 4
     - 0
   * - 1
     - Q
     - Setup at SS
     - accumulator_im[21]
     - accumulator_im[39]
     - 11
     - +237.3
     - 13
     - 0
   * - 1
     - Q
     - Hold at FF
     - accumulator_im[38]
     - accumulator_im[38]
     - 2
     - +49.8
     - 3
     - 0


The SRAMs are modelled at typical only, so their arcs carry a 10% derate on
top. A read returns data 218 ps after the macro's clock, or 240 ps with the
derate, into a register placed beside the macro with no logic in between,
which leaves over 500 ps. Address, enable and write data come from flops with
at most a 2:1 mux, and the macros need about 50 ps of hold on every input at
every corner, so their pin edges keep a channel for hold buffers.

.. list-table:: Port budgets in func mode
   :header-rows: 1

   * - Ports
     - Outside
     - Inside, after 27 ps uncertainty
     - Implementation
   * - srs\_, csi\_ inputs
     - 355 ps
     - 507 ps to the first register
     - registered at the port, no logic in front
   * - srs_ready, csi_ready
     - 355 ps
     - 507 ps from the register
     - driven by a register and the reset gate
   * - prec\_ outputs
     - 445 ps
     - 417 ps from the register
     - driven by registers
   * - prec_ready
     - 445 ps
     - 417 ps to the first register
     - one level of enable logic
   * - ring_in\_, ring_out\_
     - 4.5 ns of 10 ns
     - 5.2 ns
     - registered at the port
   * - scan_in, scan_out (shift)
     - 2 ns of 10 ns
     - 7.7 ns
     - chain ends at the port

Input and output delays count from the mean clock arrival at the registers,
so the tree's insertion delay does not eat into them.

The crossings between core_clk and ring_clk and the two reset inputs are
bounded with a maximum delay of one core period (889 ps), counted without
clock latency, with the hold check removed. Every crossing is held data under
a synchronized handshake or a two-stage synchronizer, so this bound only has
to keep the data well inside the two cycles that the handshake allows.

RTL freeze
----------

The RTL is frozen at commit 6604a15, with LANES = 2. Neither the first nor the
second full pass called for an RTL change: their misses lay in the clock tree,
in routing and in the constraints. The outline was fixed from the frozen
netlist, as the next section gives. A later RTL change needs a reason from a
report, a review or a failing test, and the commit that makes it names that
reason.

Floorplan
---------

The core holds the cells and the memories at 52% starting utilization in a
3:2 rectangle, with 2.16 um between core and die. At LANES = 2 the synthesized
netlist of the frozen RTL has 8,276 um2 of cells after scan replacement and
6,202 um2 of memories (run place-3). At RTL freeze the outline was fixed from
these figures at 505 rows by 3,788 sites:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - Core
     - 204.552 um
     - 136.35 um
     - 27,890.7 um2
   * - Die
     - 208.872 um
     - 140.67 um
     - 29,382.0 um2

The floorplan stage still reports the starting utilization of the netlist
that it reads (51.9% for the frozen RTL), and the floorplan check holds it
between 50% and 65%.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West, from x = 0
     - two columns of input banks, sounding to the north and Type II to the
       south. The outer column is mirrored so that its pins face east, and the
       inner column faces west, so ingest and fusion share the channel between
       the two pin edges.
   * - West centre
     - the two fused buffers stacked 2.16 um apart beside the inner bank
       column, mirrored so that their pins face east towards the column
       registers and the lanes. Abutted, as on the first full pass, they left
       an M4 spacing fault where a pin wire of the upper one ran along the
       obstruction of the lower one.
   * - Centre and east
     - lanes, converter, output packer and inversion unit, placed by the tool
       from the data flow
   * - North-east, at three quarters of the width
     - u_work, pins facing west towards the inversion unit
   * - Edges
     - sounding stream on the west edge's upper half, Type II on its lower
       half, the precoder output on the east edge, ring and scan on the south
       edge, core_clk and core_rst_n at the south-west corner just east of
       the outer bank column

Rows stop 2 um short of every memory. A 10 um channel in front of each pin
edge is held to 40% cell density through global placement, to leave room for
the hold buffers of the memory inputs, and is then released to the legalizer.
Side pins are on M6 and south pins on M5. Memory and pin placement are scripts
in flow/floorplan.tcl that find the memories by master and the ports by name.

Power grid
----------

The grid has M1 and M2 rails under every row, M5 straps at 5.4 um, M6 straps at
5.4 um, M7 straps at 10.8 um and an M8 and M9 mesh at 21.6 um, whose M9 straps
are the block's supply pins. The via stacks from the rails to the M5 straps
leave M3 pads 34 nm high, whose sides are tips by the design rule manual and
need 25 nm to a wire. The M3 tracks repeat every 36 nm and the straps every
5.4 um, so every pad of a strap stands the same way against the tracks, and
the straps' offset of 0.348 um leaves both pads of a pair 27 nm or more from
the nearest usable track (at 0.3 um the VSS pads stood 21 nm from it). The memories' M4 supply pins are joined by M5
straps of their own at 2.7 um. The via arrays between M6 and M7 and between M8
and M9 use cut pitches of 0.078 and 0.114 um to keep the via spacing rules.
Static IR drop must stay within 3% per rail, with 5 mW for each fakeram_256x64
and fakeram7_64x256 and 3 mW for u_work.

Clock tree
----------

core_clk enters at the south-west corner, beside the channel estimator's
clock spine. The plan was a trunk on M6 and M7 with double width and spacing
to the centre of the register mass, and a balanced tree below it. On the first
full pass the trunk was tried and dropped: the registers of the west banks and
of fusion sit closer to the pin than to the centre, so every west branch had to
come back from the tap, and the flops were clocked at 484 to 586 ps against
355 to 427 ps for a tree built from the pin. The layout therefore has the tool's
tree from the pin, of SLVT BUFx12, with clock wires estimated on M5.

The SRAM clock pins are taken off the net before the tree is built, and each
memory's clock gate is hung afterwards on the ungated net of the register tree
whose arrival, plus the gate's own delay, comes nearest the median arrival at
the flops. Left to the tool, the memories landed on a tree of their own, 200 to
450 ps late.

The tool sizes its leaves against the cells' Liberty limit of 320 ps, and on
the first full pass a few gated branches in fusion, whose registers lie far
apart or far from their leaf buffer, reached 65 to 73 ps at the clock pins at
TT, against the 60 ps that sign-off allows. After the memory gates are hung,
flow/clock_leaves.tcl therefore splits every leaf net whose worst register
clock pin exceeds 45 ps at SS with placement parasitics: its registers are cut
in two along the longer side of their box, and each half gets a BUFx12 of its
own at its centre. The 15 ps between 45 and 60 ps cover the difference between
placement estimates and extracted wires. A half is never split again. On
signoff-5 the slew that the stage read at the far registers stayed at 89.5 ps
after each split, with the new buffers not yet legalized, and three rounds put
three buffers in series on one branch of fusion's sample clock. Its latest
register then reached 350.2 ps at SS. In signoff-6 one split of each of three
leaves added 6 buffers, and the latest register came to 342.7 ps at SS.

The tool evens out its branches with chains of delay buffers, which it
counts by its own delay model. In revision C's first layout, signoff-17,
that model padded the register tree and the leaf of fusion's sample gates
past the branches that it left unpadded, and the tree reached 369.8 ps at SS
with a skew of 83.5 ps. Before the memory gates are hung,
flow/clock_pads.tcl therefore times the built tree with placement parasitics
and visits each chain of these pads from the leaves up: a chain loses its last
pad as long as that brings the mean arrival of the sinks below it closer to
the median arrival of the unpadded sinks.

The targets are an insertion delay of at most 350 ps and a skew
within the core domain of at most 80 ps at every corner, measured by
scripts/clock_tree_check.tcl.

Scan
----

Every flop is a scan flop (SDFH after the swap), and the chains are split by
clock domain: seven on core_clk and one on ring_clk, on scan_in and scan_out
bits 0 to 7. No chain ends on the first stage of a synchronizer. SDFH has only
an inverted output, so the chains invert from flop to flop. In shift mode both
clocks run at 10 ns, and the chain ends get 2 ns of the tester on each side.

The chains are stitched twice. After placement they are stitched by location,
so that timing at the clock tree stage sees their wires. Once the tree is
built, each domain is stitched again in the order of the tree
(flow/scan_order.tcl). Stitched by location alone, neighbours on a chain often
hang on different leaves, and every step from an early leaf to a later one
fails hold in shift mode at FF. The clock tree stage of signoff-4 put 5,522
hold buffers in the design, most of them in front of SI pins.

The second stitch works on whole leaves. A domain's leaves are sorted west to
east and cut into runs of equal flop count, one run for each chain, so a chain
covers a strip of the core and its lengths differ by one flop at most. Within
a chain the leaves are taken in falling order of clock arrival, in bins of
6 ps, so that a step from one leaf to the next launches no earlier than it
captures, or at most 6 ps earlier, which the flop's own clock-to-output delay
covers. Alternate bins run north and south, which keeps the step between bins
short, and within a leaf the flops follow the nearest neighbour. A
synchronizer's first stage keeps its second stage next on the chain. Exact
falling order without bins was tried first. It made every chain cross its
strip about a hundred times, and the long SI wires on functional outputs cost
setup (−137 ps before repair, against −68 ps).

Routing and ECO
---------------

Signals use M2 to M7 and clocks M4 to M7, while M8 and M9 carry only the supply
mesh. Global routing runs at the platform's adjustment of 0.25, and repair on
its parasitics keeps a fifth of Liberty's slew and capacitance limits in hand,
since a high-fanout enable repaired to the limit itself reached 384 ps at SS
once extracted. Detailed routing then runs in a session of its own from the
global-route database.

The flow extracts the routed wires with the platform's rules and gives each
cut layer the resistance that the platform's estimates use, since the
technology LEF gives the cuts none. Without it the first full pass read 80 ps
more setup slack than sign-off did. With it, the same database read +13.54 ps
at SS, against sign-off's +13.5 ps.

The ECO stage (flow/eco.tcl) repairs what the routed reading still misses,
in a session of its own on the routed database. It extracts the wires, reads
both modes at SS and FF with the sign-off constraints, and leaves the database
unchanged, saying so, when setup and hold both read at least 1 ps. The margin
covers the difference between the flow's reading and sign-off's, which was
1 ps at most on signoff-4. Otherwise it repairs setup by flavour swaps, sizing
and pin swaps, and hold by a delay buffer in front of each failing endpoint
whose setup slack can spare it. The stage places those buffers itself,
because repair_timing -hold estimates every net again from placement and then reads
the extracted misses as met.

Before that repair the stage mends two misses that only the extracted wires
show, with flavour swaps that keep footprint, pins and wires. A driver whose
far-end slew at SS reads over 319 ps goes from LVT to SLVT. Global-route repair
meets the 320 ps limit with estimated wires, and in signoff-6 one INVx4 with
64 loads in the fused-buffer wrapper read 333.5 ps at its far end once routed
(318.2 ps as SLVT). A port register must sit within 5% of the period (44.45
ps) of the mean clock arrival at every corner. Its leaf buffer goes from SLVT
to LVT, about 4 ps later, when the register lies more than 40.45 ps before the
mean, and the 4 ps cover the difference between the stage's reading of the
arrivals and sign-off's. In signoff-6 one leaf of fusion's sample clock had
seven CSI sample registers 45.1 ps early. When the swaps leave setup and hold
met, the database goes on with the swaps alone and is not routed again. In
runs signoff-7 and signoff-8 (release 1.0) the stage made 11 swaps: that
INVx4 to SLVT (318.2 ps at sign-off) and the leaf buffers of 67 early port
registers on ten leaves, after which sign-off read the port registers at most
41.3 ps before the mean.

Only the new and resized cells are legalized, with every other cell locked,
and the stage fails if any other cell has moved. The edits are then made on a
copy of the routed database that was read apart from the session, because a
database that has been extracted in a session, written and routed again made
the detailed router take up the whole block (772,065 markers at 30%, with one
wire removed). Every net whose pins changed loses its wires and gains a guide
on M1 to M3 over the box of its pins. A second session (flow/eco_route.tcl)
routes the copy, fails if a net is left without wires or the router leaves a
marker, extracts again and reads both modes at both corners once more.

The detailed router only routes incrementally within the session that routed
the block. From a fresh session it walks every tile again: on signoff-4's
database with four new hold buffers it stood at 986 markers after the first
pass of 17 minutes and at 891 a pass later, against 15,488 and about 90
minutes for the whole route. The global router's incremental mode cannot help
here, since its callbacks must be open while cells change and closing it gave
every net new guides. An ECO that adds cells therefore costs close to a full
detailed route, so the earlier stages keep enough margin that the routed
reading needs none. From a fresh session the router can also stop with
DRT-1231 on a pin of a net that the ECO did not touch; flow/eco_route.tcl
then removes that net's wires, keeps its guides and routes again, up to four
attempts. On a copy of signoff-8's database with two new hold buffers (probe
eco-5) this got past DRT-1231, but the router then read about 900
metal-spacing markers on M1 and M2 that its passes did not reduce, and the
probe was stopped: routing new cells from a fresh session with the old
wires kept is not yet run to its end on this block. ECO 1 instead routes its
edited placement with every wire destroyed ("ECO 1", Routing), which took
2,741 s and reached no marker. Global route repairs setup to 15 ps, since signoff-4's
routed reading came out 5.6 ps below its global-route reading.

Hold is first repaired at the clock tree and global-route stages. There, the
input-port paths and the memory inputs are repaired 10 ps tighter than the
specification asks, because the global-route estimate reads long wires slower
than the extraction does. On signoff-4, srs_data[19] crosses 72 um on M4 and
M5 from its input buffer and read +13.0 ps at global route against -0.9 ps
once routed. Over the 3,000 worst hold endpoints, input-port paths lost up to
13.9 ps that way, memory inputs up to 7.5 ps and other endpoints up to 8.4 ps,
and only the first two kinds start near zero slack.

Verification
------------

The reference model (model/mmse_model.py) follows the arithmetic above step
by step with exact rational rounding, and writes the case sets in tests/cases.
The top-level bench (tb/mmse_precoder_tb.sv) was written from this
specification and the interface document, not from the RTL. It checks every
output beat, exponent and last flag against the cases, the valid/ready rules,
the ring bytes and the counters, in eleven runs: workload (which prints the
throughput figure), users, stalls with two seeds, config, core_reset,
ring_reset, framing, numeric, registers and subbands. The subbands run plays
one subband of the users case (one user) 260 times, reads SUBBANDS_LO at
0x00FF and SUBBANDS_HI only after a later snapshot has arrived, and expects
0x00FF and then 0x0100. It then reads SUBBANDS_HI in the first ring cycle
after a ring reset alone (0) and after a core reset alone (the held byte).

The unit benches in tests/unit hold the FMA, the inversion unit, the lane
engine and the ring with the sequencer to exact models of their own, and the
four-state reset check in Icarus (scripts/reset_xcheck.sh) shows that no
control output is unknown once the resets have acted.

Three mutants of the sign-off draw survive. No test has been found that could
catch any of them, and by the reading of the schedule below none changes what
the ports see. That reading is an argument, not a proof: the sign-off
command's own proof did not settle them, and the project has none of its own. The invariant that each
argument rests on is checked in every bench run instead. The sign-off bench
may not reach inside the design, so tests/unit/invariants wraps the unchanged
top-level bench and runs it for every run of design.json, with three
assertions on the design's internal signals. A broken invariant fails the run
through the bench's own error path. Each assertion was seen to fail on a copy
of the RTL that breaks its invariant, and each copy is a fault of the sign-off
configuration (tests/faults), so every whole run shows it again. The
assertions check the invariants and do not kill the mutants, which are drawn
on a flat netlist.

- read_pending of a bank wrapper stuck at 1 (invariant
  fusion_samples_bank_word_two_cycles_after_its_read). The output register then reloads
  every cycle, but the macro's output only changes on a read or a write, and
  fusion samples the register only two cycles after its own reads, while no
  write can reach a bank that fusion owns.
- Bit 2 of the value that the inversion sequencer loads into its slot counter
  at start (invariant chain_pass_begins_at_slot_zero). No pass reads the counter before it is loaded again.
- The row test of entry C[2][2] stuck at 1 on read port 1 of the coefficient
  store (invariant coefficient_port1_never_reads_column2_in_precoder_pass), so that the port also selects C[2][2] whenever it reads column 2. In
  the precoder pass, lane l only forms the weights of users l, l + LANES and
  so on, so user 2 always falls to lane 0 or lane 2 and port 1 never reads
  column 2 there. It does read column 2 in the Gram pass, but the lanes then
  take both operands from the fused column and ignore the coefficient. A
  probe over the ten bench runs counted no precoder-pass read of column 2 on
  port 1 in 70,752 reads.

The numeric run includes a subband whose inverse overflows. Its six users
carry one channel scaled by powers of two, and sigma2 is +0, so each pivot is
the rounding residue of the one before, about 2^-24 of it, down to just above
2^-126. Back substitution then produces infinite parts, and NaN where
opposite infinities meet, which exercises the FMA's invalid-operation and
infinite paths and the converter's handling of infinite and NaN parts. Its
last subband has one user whose pivot, placed by sigma2, sits where the seed
table's rounding reaches the ports. Two Newton steps hide most seed errors,
but with every table entry one lower, Dinv comes out one unit in the last
place lower, its 16-bit coefficient rounds the other way, and weights in
nine of the subband's 16 output beats change. The fault
tests/faults/seed_rounded_down.patch holds this in every whole run. The
framing run has a sounding subband and a Type II subband whose last flag comes
512 beats late, which an ingest beat count that wrapped at 9 bits would take
as well framed, and its saturation at 511 keeps them discarded. It also has
a Type II subband whose last flag comes 5 beats early, which must be
discarded on both streams while the subband after it leaves intact.

On revision B's RTL the eleven runs cover 1,390 of 1,391 lines and 590 of 592
branches (sign-off with --only coverage,mutants,faults on the folded RTL), and
the draw catches 29 of 30 mutants and 18 of 20 in control logic, with the same
three survivors as before. In run signoff-8 (release 1.0) the ten runs covered
1,385 of 1,386 lines and 587 of 589 branches. The misses are the same in both:

- the forward from the second entry of the inversion read queue
  (rtl/mmse_inv_read_queue.sv, line 77), which is taken only when two words
  wait in the queue as the forming stage takes one;
- the default arm of the inversion sequencer's pass decode
  (rtl/mmse_inv_sequencer.sv, line 539, its line and its branch), which only
  FINISH and the unused codes of the pass register select.

ECO 1: consistent SUBBANDS read
-------------------------------

Release 1.0 returns SUBBANDS_HI straight from the ring's status snapshot,
which is renewed about every ten ring cycles. A snapshot can therefore land
between the frames that read SUBBANDS_LO and SUBBANDS_HI. With the count at
0x00FF when SUBBANDS_LO is read, the next subband's last beat taken and a new
snapshot in place, SUBBANDS_HI reads 0x01 and software assembles 0x01FF for a
true 0x0100. From release 1.1 a read of SUBBANDS_LO also loads bits 15:8 of
the same snapshot into a holding register of the ring domain, and a read of
SUBBANDS_HI returns the held byte. The interface document gives the reset
values and the order that software must use.

The change is made as an ECO on release 1.0's routed database, so that the
released RTL, constraints and scripts still rebuild release 1.0. Its plan is
as follows.

RTL and tests
~~~~~~~~~~~~~

The node brings out the read strobe that it already decodes on the third byte
(access_read). The register module gains subbands_high (8 bits, cleared by the
ring reset) and loads it when access_read meets address 0x03, and the read
multiplexer takes it for address 0x04. The core side and the snapshot
crossing do not change. The RTL change is eco/subbands_hold_rtl.patch and the
bench, model and design-file change is eco/subbands_hold_bench.patch. make
applies both to a copy of the tree under build/eco/src, and the ECO's
sign-off configuration reads that copy.

Netlist patch
~~~~~~~~~~~~~

The copy is synthesized with release 1.0's settings (flow/config.mk and the
same cells kept out). No tool computes a functional patch, so
eco/cone_patch.py compares the release netlist with the patched one endpoint
by endpoint. An endpoint is a register input, a macro input or an output
port, and its signature is the structure of its fan-in cone: the gates' cell
types and pin names, without the gates' or nets' names, down to the leaves,
which are named (each register, macro and port by its name, and ties by
kind). An endpoint whose signature differs, or that is new, is changed, and
its whole cone is copied from the patched netlist into a copy of release
1.0's routed database before fill (5_eco.odb). A copied gate keeps its scope
and takes the prefix eco1. Cones read release registers by their names, which
both syntheses keep. Gates of the release that then drive nothing are
removed, while the clock tree's dummy loads, which drive nothing by design,
stay.

Because the node and register modules are synthesized again as a whole, the
logic optimizer restructures more than the changed bits. On the dry run the
patch changed 37 endpoints: the eight new holding flops, out_data[7:0] of the
node, the node's command, address, position and addressed flops, USERS,
SCALE and the configuration crossing's pending flag, all in the ring domain.
It copied 318 gates and removed 261. The core domain is not touched.

The new flops become SDFHx1, like every flop of the release after its scan
swap. Each one takes its clock leaf and scan enable from the release flop
that feeds most of its cone, which is a ring flop close by (on the dry run
clknet_3_7_0_ring_clk_regs). The ring reset reaches them through their data
cone, since the reset is synchronous.

Placement
~~~~~~~~~

Each new cell starts at the mean of the pins it connects to, taken several
times over so that cells joined only to new cells follow them, and the
detailed placer legalizes the new cells while every release cell is locked.
The stage fails if a release cell has moved. The new cells land in the ring
logic between the ring pins on the south edge and the register flops (x 106
to 134 um, y 3 to 103 um). On the dry run no new cell moved more than 3 um
from its start.

Scan
~~~~

The eight new flops join the ring domain's chain (chain 7) at its end,
between its last flop and the buffer of scan_out[7], nearest neighbour first.
An even count keeps the chain's inversion. The scan shift simulation runs all
eight chains on the ECO's final netlist, and it fails when a scan flop is off
every chain.

Routing
~~~~~~~

Every net whose pins changed, and every net of a new cell, loses its wires
(420 nets on the dry run, among them one ring clock leaf with 21 pins, the
scan-enable net of the ring area and the ring reset).

The ECO routes the edited placement as release 1.0's own route did
(eco/eco_reroute.tcl): every cell is locked for the session, every signal
and clock wire is destroyed, and pin access, global route and detailed route
run with the release's settings (signals M2 to M7, clocks M4 to M7, a layer
adjustment of 0.25, 50 congestion iterations). Nothing is repaired there,
so no cell is added, moved or resized by routing; the supply grid stays as
it is. The stage fails on any marker that the router leaves.
eco/eco_join.tcl then fails on any net without wires, extracts and times
both modes at SS and FF, and fails on a negative setup or hold slack. The
extractor puts every wire into connected order and drops the router's
patches, so the database goes on as routed, not as extracted.

This is the fallback of the plan. The incremental route of the touched nets
alone, with every other wire kept, is open, after three attempts (the ECO 1
routing and layout records):

- A detailed route from a fresh session walks every tile of the block again:
  on release 1.0's own routed database, unchanged, it stopped with DRT-1231
  on a pin of an untouched net, with or without the stored access points.
- A scratch session from the edited layout's DEF held every untouched net as
  special wiring (eco/hold_nets.py, eco/eco_route.tcl) and routed the 809
  touched nets and nets over new cells with no router marker; the wiring was
  copied into the edited database (eco/wire_copy.py). The router kept to the
  spacing of the held wiring but not to its corner spacing: the sign-off
  command found 167 corner-spacing markers, each between a routed and a held
  net (layout eco1-1), and the deck 80 corner-to-corner errors.
- Rounds that route the held nets in those markers with the others
  (eco/route_rounds.sh, eco/eco_check.tcl, the target eco_route_rounds)
  came down to one marker between the supply net VSS and a routed net, which
  stood for the rest of the round's 20 passes, and a fourth round stood at
  one to three. They did not converge.

Sign-off
~~~~~~~~

signoff/mmse_precoder_eco1.toml includes the same locked limits and its own
[frozen] table, which starts from release 1.0's final database
(build/pnr/6_final.odb). It keeps ports, pins, pin order, outline,
placement and the clock tree. The exceptions are the removed gates
(placement) and the new flops, which are new sinks of the ring clock
(clock_tree). eco/frozen_except.py writes the table from the edit record, and
`make eco_signoff` fails when the committed table differs from it. Fill is
placed again by the release's finish stage, and the fillers take their names
from their row and site, so only those in gaps that the edit changed differ
from the release's. Logic, netlist and base layers
are not kept, since the change is functional. The goals on the [frozen]
figures, set from this plan before the run, are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - From the plan
   * - cells_added
     - at most 1,500
     - 326 cells and about 650 fill cells in the sites that removed gates leave
   * - cells_removed
     - at most 1,500
     - 261 gates and about 800 fill cells under the new cells
   * - cells_moved
     - 0
     - every release cell is locked
   * - nets_rerouted
     - at most 63,309
     - the route with every wire destroyed routes every net with two pins or
       more of the edited layout: 63,309

The first plan routed only the touched nets, and set nets_rerouted at most
840: the 420 touched nets and as many neighbours again that the router may
move. That method is open (Routing, above), and its layout eco1-1 missed the
goal with 1,063 nets. The plan changed to the fallback before the run that
routes with every wire destroyed, and the goal with it; the count of 63,309
is the edited layout's, taken before that route. The goal of 840 stands as
the incremental route's, missed.

Every target of release 1.0 still holds at the ECO: setup and hold in both
modes at SS and FF, insertion, skew, SLVT share, IR drop, die area and
throughput.

ECO 2: leakage recovery by threshold-voltage swaps
--------------------------------------------------

Release 1.1 uses LVT and SLVT cells only. Synthesis and repair were given the
two fast flavours (flow/config.mk), so no cell was ever offered in RVT. At the
kit's TT corner an LVT cell leaks about ten times as much as its RVT twin, and
an SLVT cell about ten times as much as the LVT one (INVx2 leaks about 0.1, 1
and 10 nW). The R, L and SL masters of a cell have the same size, pins and
obstructions, and their LEFs differ only in the threshold-voltage implant
layers. A flavour swap therefore moves no cell and no wire. ECO 2 recovers
leakage on release 1.1's routed layout by such swaps alone. It changes no RTL
and no wire, and it keeps the signed-off margins. The result is release 1.2.

Baseline
~~~~~~~~

Sign-off computes power at TT with the workload's activity. For release 1.1
(run signoff-10) it gives leakage_power_mw = 1.0438 mW and power_mw = 56.601
mW. eco/eco2_leakage.tcl sums each cell's Liberty leakage at one corner in a
session of its own, by cell group and flavour. It reads the default state
probabilities, not the workload's, so its TT figure is 2% under sign-off's.

.. list-table:: Release 1.1 by cell group (eco/eco2_leakage.tcl)
   :header-rows: 1

   * - Group
     - Cells (LVT / SLVT)
     - Leakage at TT (uW)
     - At SS, 0.63 V, 100 C (uW)
     - At FF (uW)
   * - SRAM macros
     - 7
     - 902.3
     - 902.3
     - 902.3
   * - Clock-tree buffers (drivers of clock nets)
     - 1,134 (10 / 1,124)
     - 45.1
     - 299.8
     - 27.6
   * - Clock gates
     - 127 (127 / 0)
     - 0.4
     - 3.8
     - 0.2
   * - Balancing loads of the tree (clkload)
     - 710 (323 / 387)
     - 3.6
     - 19.3
     - 2.4
   * - Port registers
     - 314 (313 / 1)
     - 0.9
     - 8.4
     - 0.5
   * - Other registers
     - 7,472 (7,451 / 21)
     - 20.8
     - 198.5
     - 11.4
   * - Hold buffers
     - 2,898 (2,898 / 0)
     - 2.0
     - 18.8
     - 1.1
   * - Other logic
     - 50,436 (50,148 / 288)
     - 43.7
     - 418.1
     - 23.9
   * - Total
     - 63,098
     - 1,018.6
     - 1,869.0
     - 969.4

No cell is RVT. Of the 1,821 SLVT cells, 1,511 belong to the clock tree. The
flops are all LVT but 22, and every hold buffer is LVT.

The seven SRAMs leak 902.3 uW at every corner, which is 86% of sign-off's
figure at TT. That value is the kit's memory Liberty, which has one typical
view, so it is an estimate. No swap reaches it. With every cell outside the
clock tree and the memories in RVT, whatever the timing, eco/eco2_leakage.tcl
gives 958.0 uW at TT (6.0% less), 1,316.9 uW at SS (29.5% less) and 938.0 uW
at FF (3.2% less). Even an RVT clock tree would leave the memories' 902.3 uW,
which is 86% of sign-off's 1.0438 mW. A goal of 60% of leakage_power_mw (a cut
of 40%) therefore cannot be met by swaps. It stays in the configuration as
set and is listed open with this bound as its cause. The cut that swaps can
reach is measured on the cells that they may touch, and the plan sets its
own target there.

Swap rule
~~~~~~~~~

Swaps go from SLVT to LVT or RVT, and from LVT to RVT, never the other way.
The following cells are never swapped:

- The clock tree: every cell that drives a net that the tree builder marked
  as a clock net (the BUFx12 buffers), the clock gates, and the tree's
  balancing loads (clkload), which are the cells of its leaves that are not
  registers. A swap there would move insertion and skew.
- Port registers, the registers where a path from an input or to an output
  port starts or ends (314). Their spread of clock arrival is held to 5% of
  the period (44.45 ps) and stands at 39.1 ps at SS. An RVT register's clock
  pin is 3% lighter (0.448 fF against 0.462 fF for SDFHx1), so a swap moves
  its own arrival, and the 5.4 ps left is kept for the integration.
- Memories, taps and fill. Cells whose RVT twin lacks a LEF master or a
  Liberty cell at SS would be left out too; there are none.

Every other register, hold buffer and logic cell is a candidate: 60,806 cells.
A swapped register's lighter clock pin changes the leaf's delay by well under
a picosecond, and the clock-tree check measures the result.

Each swap is judged with an incremental timing update in one OpenROAD session
at SS in functional mode, on release 1.1's extracted parasitics, with the
constraints' 5% derates (eco/eco2_swap.tcl). A swap changes the input
capacitance that the driver sees and the slew at every load, so no table of
delays is used. The guard bands are:

- Setup at SS: every path through a swapped cell keeps at least 20 ps of
  slack in functional mode. Release 1.1's worst path (+8.3 ps) therefore
  stays on cells that keep their flavour, and the margin covers the step from
  the session's timing to sign-off's fresh extraction. The design's worst
  setup slack may not fall below +7.3 ps (release 1.1 less 1 ps). Shift mode,
  at 10 ns, has more than 700 ps.
- Hold at FF: the worst hold slack in both modes stays at or above release
  1.1's +2.15 ps. A slower cell only adds hold slack on its own paths, but its
  lighter input pins speed up its driver a little, so the readings check it.
- Slew: every net that a swapped cell drives stays at 300 ps or less at SS,
  20 ps inside Liberty's 320 ps, and no capacitance limit is broken.

Order
~~~~~

Every candidate first takes its RVT twin. All paths that then end below the
guard band (up to five per endpoint) give cells back, the most delay for the
least leakage saved first, until about the path's deficit is recovered. An
RVT cell at SS is about a quarter slower than its LVT twin (INVx2 at one
table point: 41.7 ps against 33.2 ps), and the stage counts a quarter of a
cell's delay in RVT as recovered, which is a little more than a give-back
returns. The rounds make up the difference. A register on the path counts as
80 ps, since RVT adds 10 to 20 ps to its setup time (SDFHx1: 36.5 ps against
25.8 ps at the sharpest slews) and to its clock-to-output delay. An SLVT cell
goes back to LVT first. Rounds repeat until no path through a
swapped cell is below the guard band. When the path search finds nothing
to give back, every swapped cell whose worst path through any of its pins is
below the band goes back. Leakage saved is each cell's Liberty leakage at
SS, so the order follows the corner where leakage is highest.

After the swaps, the final database, netlist, GDS and parasitics are written
(eco/eco2_finish.tcl), and the layout is timed as routed in four sessions,
each mode at SS and at FF, with a fresh extraction (eco/eco2_readings.tcl).
The stage fails if setup at SS falls below +7.3 ps, hold at FF below +2.15
ps, a swapped cell's path below the guard band, or if any slew or capacitance
limit is broken.

Sign-off
~~~~~~~~

signoff/mmse_precoder_eco2.toml includes the same locked limits. The design
file and files.synth are ECO 1's, since the function is release 1.1's. Its
[frozen] table starts from release 1.1's final database
(build/eco/pnr/6_final.odb) and keeps ports, pins, pin order, outline,
placement, the clock tree and the logic, and the wires, vias and fill on
every layer from V0 to V9. The goals, set before the run, are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - From the plan
   * - cells_added, cells_removed, cells_moved, nets_rerouted
     - 0
     - swaps of flavour only
   * - cells_resized
     - at most 60,806
     - the candidates of the swap rule; the dry run swapped 42,243
   * - leakage_power_mw
     - at most 0.6263 mW
     - 60% of release 1.1's 1.0438 mW; cannot be met (Baseline, above)
   * - power_mw
     - at most 56.601 mW
     - release 1.1's figure
   * - setup_slack_ns
     - at least 0.0073
     - release 1.1's +8.3 ps less 1 ps
   * - hold_slack_ns
     - at least 0.00115
     - release 1.1's +2.15 ps less 1 ps

The plan's own target is a cut of at least half of the leakage at TT of the
cells that the rule may swap (registers, port registers, hold buffers and
other logic: 67.3 uW in release 1.1). The dry run gave 26.2 uW, a cut of
61%, and 977.5 uW in all (4.0% less) at TT and 1,492.1 uW (20.2% less) at
SS. Every target of release 1.1 must still hold: slew, port-register skew,
insertion and skew, IR drop, die area and throughput.

Only the ECO 2 sessions read the RVT LEF and Liberty. The release's own checks
(clock tree, SLVT share, scan shift, accumulator loops) run unchanged on the
ECO 2 layout through eco/eco2_with_rvt.tcl, which adds the RVT views where
flow/setup.tcl names the flavours, and the scan simulation takes its cell
models from a folder that holds all three flavours. The accumulator table of
the ECO counts RVT cells too. The four-state reset check reads ECO 1's RTL.
eco/lef_flavours.py checks that the R, L and SL LEF masters of every swapped
cell agree apart from the implant layers. Release 1.0's and ECO 1's scripts
and settings do not change. The stage records the hashes of both final
databases before it starts, and an own check compares them afterwards. The
same check compares the DEF and netlist of both with those of release 1.0's
run signoff-10 and ECO 1's layout eco1-2 (eco/eco2_sources.sha256), which
every build so far has given byte for byte. The databases themselves differ
as files between builds, so they are compared only within a run.

Accumulator loops
~~~~~~~~~~~~~~~~~

The worst accumulator-loop path of every lane on the ECO 2 layout, with its
threshold-voltage mix, written by eco/eco2_accumulator_table.py from the own
check of run eco2-1. Nearly every cell on the loops took RVT, and setup at SS
fell from +256.4 ps in release 1.1 to +41.5 ps at worst.

.. list-table:: Worst accumulator-loop paths, run eco2-1
   :header-rows: 1

   * - Lane
     - Accumulator
     - Check
     - Logic levels
     - Slack (ps)
     - RVT cells
     - LVT cells
     - SLVT cells
   * - 0
     - I
     - Setup at SS
     - 11
     - +57.1
     - 12
     - 1
     - 0
   * - 0
     - I
     - Hold at FF
     - 3
     - +66.1
     - 4
     - 0
     - 0
   * - 0
     - Q
     - Setup at SS
     - 11
     - +42.3
     - 13
     - 0
     - 0
   * - 0
     - Q
     - Hold at FF
     - 2
     - +67.6
     - 3
     - 0
     - 0
   * - 1
     - I
     - Setup at SS
     - 11
     - +50.0
     - 12
     - 1
     - 0
   * - 1
     - I
     - Hold at FF
     - 3
     - +66.8
     - 4
     - 0
     - 0
   * - 1
     - Q
     - Setup at SS
     - 11
     - +41.5
     - 12
     - 1
     - 0
   * - 1
     - Q
     - Hold at FF
     - 2
     - +66.2
     - 3
     - 0
     - 0

Revision B
----------

Releases 1.1 and 1.2 changed release 1.0's routed layout by ECO. Revision B
is the next base layout. It folds both ECOs into the source, adds spare cells
so that the next fix can be metal-only, and keeps the targets, the outline,
the pins and the memories of release 1.0. It becomes release 2.0, and
``make signoff`` at head builds it alone. Releases 1.0 to 1.2 rebuild from
their own commits.

RTL and tests
~~~~~~~~~~~~~

The only RTL change is ECO 1's: the ring node brings out its read strobe,
and the register block loads SUBBANDS bits 15:8 into an 8-bit holding
register on a SUBBANDS_LO read and returns that byte for SUBBANDS_HI
(interface document, "Registers"). The reason is ECO 1's failing bench case.
On release 1.0's RTL the subbands run stops with "SUBBANDS_LO read at 00ff
and SUBBANDS_HI after the next subband: 01ff, expected 00ff", since the high
byte was read live from a later snapshot. The patch of ECO 1 is applied as it
was signed off in release 1.1, so the eight holding flops and their logic are
the same as in layout eco1-2.

ECO 1's bench patch goes into the testbench (the subbands run, the
SUBBANDS_HI checks of the reset runs and the model of the read pair), the
reference model and its tests, design.json and the ring's unit bench. The
cases are generated again from the model. A [[fault]] of the sign-off
configuration undoes the fold in a copy of the RTL, and the bench must catch
it. Mutants and coverage are drawn again on the new RTL, and a new survivor
gets a better test.

Spare cells
~~~~~~~~~~~

Revision B carries 97 clusters of 13 spare cells, all LVT, placed and fixed
in the floorplan stage before global placement (flow/spares.tcl):

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Inputs
   * - NAND2x1, NOR2x1, INVx2
     - 2 each
     - NOR2 to TIEHI, the others to TIELO
   * - BUFx2, AOI22x1, OAI22x1, XOR2x1, MAJx2
     - 1 each
     - OAI22 to TIEHI, the others to TIELO
   * - SDFHx1
     - 2
     - D to TIELO, SE on scan_en, SI on the chain
   * - TIEHIx1, TIELOx1
     - 1 each
     -

That is 1,261 spare cells and 194 tie cells, 1,455 in all, with 189.5 um2 of
area. Outputs of the spare gates are left open. Release 1.0 placed 63,026
cells, so revision B expects about 63,000 placed cells without spares and
about 64,500 with them, well under the ceiling of 100,000. Starting
utilization moves from 51.9% to 52.6%, inside the floorplan check's window of
50% to 65%.

The clusters follow the logic. An untimed trial placement (16 s) shows where
each unit's cells land, and the core is cut into 12 by 8 tiles of about 17
by 17 um. The 93 core clusters are shared out over the tiles in proportion to
their cells, with the control logic (u_ring, u_sequencer, the inversion
unit's u_sequencer and u_read_queue) counted four times and the lanes twice,
at most three to a tile. A tile's clusters stand 6 um apart around the
weighted centre of its cells. Four more clusters stand around the centre of
the densest group of the ring domain's 116 flops, the flops within 15 um of
the one with the most such neighbours (87 flops at 125.1, 65.6 um in run
signoff-12). The plain mean of all 116 lies between the ring node at the south
pins and the registers near the core logic, where no ring flop stands. No
cluster point lies within 4 um of a memory's halo, a pin channel or the core
edge. The trial placement is then cleared, and each cluster is put on free
sites in three rows and fixed (FIRM), so placement, repair and the clock tree
work round it. Every later stage marks the spares dont_touch, so no repair,
including the timing ECO stage, ever uses or sizes one.

Spare flops are clocked and on the scan chains, since a tied-off flop would be
unclocked to timing and would break the shift simulation's count. The flops
of the four ring clusters (8 flops) hang on ring_clk and join the ring's chain
7, and the other 186 hang on core_clk. Their clock pin is joined to the port's
net before the tree is built, so the tree gives them ungated leaves. Both
chain stitches (by location after placement, then by leaf in tree order after
the tree) treat a spare flop like any other of its domain, so a metal-only
fix never needs a hold buffer on a shift step. The shift simulation runs every
chain with the spares in.

A dry run maps ECO 1's eight holding flops (u_ring/u_registers/subbands_high)
to the nearest ring-area spare flops of the routed layout and reports, for
each, the distance, whether the spare's clock pin is on a ring_clk leaf and
whether it sits on chain 7.

Clock tree
~~~~~~~~~~

Release 1.0's worst setup path launched from the leaf behind fusion's sample
gate (u_lanes/u_fusion/u_sample_gate) at 321 ps and captured at 271 ps. The
gate drives 4 levels of its own subtree plus a split leaf, so its registers
arrive about 50 ps after the median. After the leaves are split, each
core_clk gate whose registers arrive more than 20 ps after the median, on
average, is moved to the ungated tap of the tree whose arrival brings that
mean back to the median, with a cost of 0.5 ps per um of distance. The
memories' gates are placed the same way, which is unchanged. Setup and hold
repair follow as before.

In run signoff-12 the rule moved two gates of the coefficient store (32
registers each, 21 ps late) and not the sample gate, whose registers arrive
within 20 ps of the median on average. Its leaf launches the worst paths 29.6
ps after their capture leaf (330.7 against 301.1 ps at SS), against 49.9 ps in
release 1.0, and setup in func at SS was +23.4 ps as routed, before the
flavour stage. In run signoff-14 it moved four gates of the coefficient store
(22 to 23 ps late), and the sample gate's leaf launches the worst path 30.8
ps after its capture leaf (321.9 against 291.1 ps).

The tree builder hangs no dummy-load inverters on the leaves
(-dont_use_dummy_load). Release 1.0's tree and signoff-12's had them (715 in
signoff-12): they drove nothing and drew 0.245 mW of the workload's power,
and their pins loaded the leaf buffers. Without them, run signoff-14's tree
drew 6.150 mW on the workload against signoff-12's 6.702 mW, at a core skew
of 56.4 ps against 58.1 ps.

The placement and tree stages mirror cells in an order that depends only on
the layout (flow/mirror.tcl), since the placer's own optimize_mirroring did
not repeat from one session to the next, and two builds of one revision
must give the same layout.

Flavour stage
~~~~~~~~~~~~~

ECO 2's swap rule becomes a stage of the flow (flow/flavour.tcl). It runs on
the routed database with extracted parasitics, after detailed routing and
before the timing ECO stage, and every session after it reads the RVT views.
Swaps go from SLVT to LVT or RVT and from LVT to RVT. Every candidate first
takes its RVT twin, and cells are then given back along failing paths, the
most delay per leakage saved first, each round judged by incremental timing
in func at SS. The stage times scan_en and scan_mode free from the mean clock
arrival, as the timing ECO stage does, so that the swaps keep the scan enable
tree within the functional period. A path's shortfall is measured against the
widest band of the swapped cells on it. The same session also times FF, because an RVT register
at the capture end of a scan hop takes more hold time. Hold rounds then give
back the capture register, the swapped loads on the path's nets, and the
registers on the launch clock net, in that order.

These cells keep the flavour that closure gave them: the clock tree (its
buffers and gates), the spares, the memories, taps and fill,
and every cell on a port path, from an input port to its first registers and
from the last registers to an output port, the port registers included. The
SoC is timed against those arcs, and in release 1.2 the swaps made the input
ports ask for up to 68 ps more setup.

The guard band is the setup aim of +20 ps plus the step of about 1 ps between
the flow's timing and sign-off's, so every path through a swapped cell keeps
21 ps of setup in func at SS. In the control logic, where a fix is likeliest
(u_ring, u_sequencer, and the inversion unit's u_sequencer and u_read_queue),
the band is 55 ps: one spare gate at SS (25 to 35 ps) and its detour to the
nearest cluster, about 15 um away. Hold at FF in each mode must not fall below
its value before the stage, and no net of a swapped cell may exceed 300 ps of
slew at SS. A routed layout that already stands below the hold goal of +2.15
ps is left to the timing ECO stage, with a warning. Two reading sessions, one
on the routed layout and one after the swaps, time func and shift at SS and
FF, and the stage fails if any of these breaks, or if a cell changed in
anything but its flavour. Only a layout that passes becomes 5_flavour.odb.
The cells that the stage swapped keep their flavour in the timing ECO stage.
The stage's hold rounds time func with the test controls free and then the
shift constraints, as the readings do, so that a give-back on one mode's
paths is judged in the other before the stage ends.

The timing ECO stage repairs to the goals plus the step between the flow's
reading and sign-off's: +21 ps of setup in func at SS and +3.15 ps of hold.

The SLVT share and the accumulator-loop record are taken on the final
layout, after the stage. The timing ECO stage, fill, GDS, SPEF, netlist and
views follow as in release 1.0.

Hand-off
~~~~~~~~

The abstract LEF must keep release 1.1's size, pin names, pin shapes and pin
layers, so that the SoC floorplan holds. Release 1.1's abstract is kept as
views/release_1_1/mmse_precoder.lef, and an own check
(scripts/lef_pins_check.py) compares the SIZE and PIN sections of the built
abstract with it. The integration notes list every Liberty arc that moves by
more than 10 ps against release 1.1.

Goals
~~~~~

signoff/mmse_precoder.toml is revision B's configuration. Besides the locked
limits it carries these goals, set before the first run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - setup_slack_ns
     - at least 0.020 (func at SS)
     - the margin that a metal-only fix can spend
   * - hold_slack_ns
     - at least 0.00215
     - release 1.1's +2.15 ps
   * - leakage_power_mw
     - at most 1.0005
     - release 1.2's 0.9996 mW plus the spares' own leakage
   * - power_mw
     - at most 56.601
     - release 1.1's figure

The spares' leakage at TT is taken from the LVT Liberty of each cell, as the
mean over its input states: 9.7 nW a cluster (SDFHx1 1.30 nW, XOR2x1 1.13 nW,
MAJx2 0.95 nW, the rest less), so 0.94 uW for 97 clusters. The goal is
0.9996 + 0.0009 = 1.0005 mW. It assumes that the flavour
stage saves as much as ECO 2 did, although its guard bands are wider and it
leaves the port paths alone, so it is tight. A goal that three different,
well-founded attempts miss stays in signoff/pending with its best figure and
cause.

Where the logic or equivalence checks flag the spares (constant outputs,
flops that the RTL lacks), signoff/mmse_precoder.toml lists them by the
command's own entries ([[allow]], [[inserted]]) with that reason, and
equivalence must pass with them in.

Revision C
----------

Revision C is the next base layout after release 2.0. It makes two changes
to the RTL and keeps revision B's flow, targets, goals, outline, memories and
spare cells, and its pins but two. Its M5 straps stand one track east. ``make signoff`` at head builds it alone.

Clock and reset pins
~~~~~~~~~~~~~~~~~~~~

Up to release 2.0, core_clk and core_rst_n were drawn 48 nm wide, two M5
widths, centred at x = 21.88 and 22.88 um, off the M5 tracks. The design rule
manual allows no M5 shape whose width is an even multiple of the minimum
width (M5.W.3), and the flow's deck flags both pins' top ends. Sign-off's DRC
reads a fifth of the die's windows, and its default draw did not include
that corner. Revision C draws both pins 24 nm wide, centred on the nearest
M5 track (x = 21.90 and 22.86 um), like every other signal pin.

The floorplan check holds every pin shape to an odd multiple of its layer's
minimum width and to a track centre, so CI sees such a pin on the placed
design, and it must fail on a copy with the old core_clk pin. The own LEF
check compares the abstract with release 1.1's, with these two pins' new
shapes given to it.

Gaps at short edges
~~~~~~~~~~~~~~~~~~~

Sign-off's DRC deck misses some gaps at short edges, so an own check
(scripts/short_edge_gaps.py) measures them on the final GDS against the
design rule manual: on M1 to M3 a tip (an edge of at most 36 nm with convex
corners at both ends) needs 25 nm to a side and 27 or 31 nm to another tip,
and on M4 to M7 a line end needs 40 nm to a line end on its own or the next
track. Gaps inside placed cells alone are counted apart. Revision C's layout
moved the M5 straps for it (see "Power grid"), and still has 11,789 such
gaps at the M1 pads of vias and beside the grid's M4 pads, which stand as a
miss (runs/revision_c_pins.rst).

STATUS bits 1 and 2
~~~~~~~~~~~~~~~~~~~

Bit 1 (ERRORS) reads 1 while any of the four error counters is nonzero, and
bit 2 (REJECTED) reports a USERS write that was ignored (interface document,
"STATUS"). ERRORS is the OR of the 32 bits of the ring's copy of the counters
(ring_status[31:0]), so it comes from the same snapshot as the counters that a
read returns and needs no crossing. REJECTED is a flop in the ring domain. A
USERS write of 0 or of 9 to 255 sets it, a read of STATUS by this node clears
it, and a ring reset clears it. Both bits enter the read data at address 0x02
only, and the node forwards read data only while it carries out a read, so a
frame for another node never sees them (design review, C1).

The RTL and bench changes are ECO 3's patches, applied as they were. ECO 3's
scripts, which add the same two bits to release 2.0's routed layout by spare
cells, stay in eco/ and run at commit a2701b7 (runs/eco3_layout.rst).

The bench checks all three bits in every read of STATUS. Run test=status
plays case status (one error kind a subband: none, header, pivot, range,
framing, range, none), reads STATUS before and after each, after each core
reset and after a ring reset, writes USERS with 1 to 8 and then with 0, 9,
255 and 128, and sends frames for nodes further on while both bits are set.
The model has StatusRegister and two tests of it, and the ring's unit bench
models both bits byte by byte. Each bit has a [[fault]] that makes it read 0.

Ring reset seen by the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset synchronizers assert synchronously, so the ring's flops keep their
power-up values until the third ring_clk edge with ring_rst_n low, and the
interface lets core_rst_n rise before that, even before ring_clk runs.
Without a guard, the core side of the configuration crossing would take the
ring's power-up request and held values, and the core side of the status
crossing, which has no reset, could deliver a word that it never latched,
with LOADED set, and so open the inputs with a configuration that the ring
never held (runs/revision_c.rst).

The guard is the core_clk synchronizer of ring_rst_n described in "Clocks,
resets and modes". While it reads the pin low, the request synchronizer and
the acknowledge flop on the core side of both crossings are held at 0. The
interface now states that ring_rst_n is low from power-up, since a pin that
starts high would let the core trust the ring before its reset. A stated
order of the two resets would not do, because the interface allows each
reset alone.

The tests:

- The bench's core_reset run starts with core_rst_n released after five core
  cycles, before the ring clock's third edge, with beats waiting on both
  inputs, and the bench fails a run in which an input is ready before the
  ring domain has left its first reset.
- tests/unit/power_up/run.sh runs that test with the power-up state of the
  failure set by hand: the ring's request, marked flag and held USERS 3 and
  SCALE 0, the ring's status request and the first stage of its acknowledge
  synchronizer, and on the core side of the status crossing the acknowledge,
  both request synchronizer stages and bit 48 of the held word. [[fault]]
  ring_reset_unseen ties the guard off, and the run then fails with the
  inputs ready at 17.3 ns.
- The four-state reset check runs the same sequence, with the first ring
  edge at 10.4 ns, core_rst_n rising at 4.2 ns and ring_rst_n at 82.2 ns.
  With the guard tied off, srs_ready and csi_ready are unknown from 12 ns to
  the end.
- Gate-level simulation of sign-off runs every bench run from all ones and
  from three random starts, the core_reset run included.

The all-ones start alone does not show the fault, because the ring's reset
synchronizer then starts in reset and clears the ring's flops at its first
edge. Random starts of the RTL bench stop at the inversion unit's
start_while_busy assertion before reset (an open item), so the RTL is not
run from them.
