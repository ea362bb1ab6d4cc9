Urubamba-MMSE interface
=======================

Urubamba-MMSE takes the sounding channel and the Type II eigenvectors of one
64-antenna carrier, subband by subband, and returns the MMSE precoder weights
W = H^H (H H^H + sigma2 I)^-1 of each subband. This page gives everything that
can be seen at the ports: beat formats, the register ring, resets, errors and
the outcome wherever two requests meet on one resource. The arithmetic that
produces each weight is defined in the specification, section "Arithmetic".

Ports
-----

Every port except ``ring_*`` belongs to ``core_clk``. All inputs are sampled on
the rising edge. A transfer on a valid/ready stream takes place in a cycle in
which both valid and ready are high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - srs_valid, srs_ready
     - in, out
     - 1, 1
     - core_clk
     - sounding stream handshake
   * - srs_data
     - in
     - 64
     - core_clk
     - sounding beat
   * - srs_last
     - in
     - 1
     - core_clk
     - last beat of a sounding subband
   * - csi_valid, csi_ready
     - in, out
     - 1, 1
     - core_clk
     - Type II stream handshake
   * - csi_data
     - in
     - 64
     - core_clk
     - Type II beat
   * - csi_last
     - in
     - 1
     - core_clk
     - last beat of a Type II subband
   * - prec_valid, prec_ready
     - out, in
     - 1, 1
     - core_clk
     - precoder output handshake
   * - prec_data
     - out
     - 128
     - core_clk
     - four complex weights
   * - prec_exponent
     - out
     - 6
     - core_clk
     - shared exponent of the subband, two's complement
   * - prec_last
     - out
     - 1
     - core_clk
     - last beat of a subband
   * - ring_clk
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to core_clk
   * - ring_rst_n
     - in
     - 1
     - async
     - ring reset, active low
   * - ring_in_data, ring_in_frame
     - in
     - 8, 1
     - ring_clk
     - ring bytes from the previous node
   * - ring_out_data, ring_out_frame
     - out
     - 8, 1
     - ring_clk
     - ring bytes to the next node
   * - scan_en, scan_mode
     - in
     - 1, 1
     -
     - scan shift enable and test mode, 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 8, 8
     -
     - scan chain ends

The outputs ``prec_data``, ``prec_exponent`` and ``prec_last`` are only
meaningful while ``prec_valid`` is high, and hold their value while
``prec_valid`` is high and ``prec_ready`` is low. Once raised, ``prec_valid``
stays high until the beat is taken. The core never waits for ``srs_valid`` or
``csi_valid`` to raise ready, and never waits for ``prec_ready`` to raise valid.
A source may lower valid or change the beat before it is taken.

Subband framing
---------------

A subband has ``n`` users (1 to 8, the USERS register as it stands when the
subband's first sounding header beat is taken) and 64 antennas. Number the
antennas ``k`` = 0 to 63 and the users ``u`` = 0 to n-1.

.. list-table:: Beats of one subband
   :header-rows: 1

   * - Stream
     - Beats
     - Order
   * - sounding (srs\_)
     - 5 + 32n
     - header beats 0 to 4, then data beats
   * - Type II (csi\_)
     - 32n
     - data beats
   * - output (prec\_)
     - 16n
     - weight beats

The last beat of each subband carries ``srs_last``, ``csi_last`` or
``prec_last`` high, and no other beat does.

A complex sample is 32 bits: the real part (I) in the low 16 bits and the
imaginary part (Q) in the high 16 bits, both two's complement Q1.15.

.. list-table:: Sounding header beats
   :header-rows: 1

   * - Beat
     - Bits 63:48
     - Bits 47:32
     - Bits 31:16
     - Bits 15:0
   * - 0
     - ignored
     - ignored
     - sigma2 (FP32) 31:16
     - sigma2 15:0
   * - 1 + h (h = 0 to 3)
     - w_t of user 2h+1
     - w_s of user 2h+1
     - w_t of user 2h
     - w_s of user 2h

The fusion weights ``w_s`` (sounding) and ``w_t`` (Type II) are Q1.15. The
weights of users n and above are read and ignored, so the header is five beats
for every user count.

Data beat ``b`` = 32u + m (m = 0 to 31) carries user ``u`` at antennas 2m and
2m+1: antenna 2m in bits 31:0 and antenna 2m+1 in bits 63:32. On the sounding
stream, data beat ``b`` is beat 5 + b of the subband. The Type II stream uses
the same layout for the eigenvector ``v``.

Output beat ``c`` (c = 0 to 16n-1) holds the weights with flat index
t = 4c to 4c+3, where t = k n + j for antenna k and user j. Weight t occupies
bits 32q+31 to 32q of ``prec_data``, with q = t - 4c. So the weights leave
antenna by antenna, and the users of one antenna in order. With n = 3, for
example, beat 0 holds W[0][0], W[0][1], W[0][2] and W[1][0].

``prec_exponent`` is the same on every beat of a subband. The weight of
antenna k and user j in real units is ``prec_data`` x 2^(E + S - 29), where E
is ``prec_exponent`` read as a signed number and S is the SCALE register as
the subband captured it.

Pairing and flow
~~~~~~~~~~~~~~~~

The two input streams are paired by order: the m-th sounding subband and the
m-th Type II subband form subband m. A subband ends on a stream with the beat
that carries the last flag. A stream that has ended subband m holds its ready
low until the other stream has ended m as well, so neither runs ahead. The
order in which the two streams deliver the beats of one subband is free.

Every subband taken in yields exactly one output subband of 16n beats, in the
order of input, including a discarded one (see Errors). Ready falls when the
input banks are full. With ``prec_ready`` held high, the block sustains one
subband every 4,096 core cycles or less with eight users, and in fewer cycles
with fewer.

The specification's throughput figure is the number of core cycles between
the last output beats of the first and the eighth of eight back-to-back
subbands with eight users and ``prec_ready`` high, divided by seven.

Register ring
-------------

The ring is a byte-wide chain of nodes on ``ring_clk``. A byte sampled at one
rising edge of ``ring_clk`` is on ``ring_out`` for the next node to sample at
the second rising edge after it, so a frame passes through this node unchanged
unless it is addressed here.

A frame is three bytes, the first marked by ``ring_in_frame`` = 1.

.. list-table:: Ring frame
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - hop count
   * - 1
     - bit 7: 1 to write, 0 to read; bits 6:0: register address
   * - 2
     - write data, or the read data on the way out

A node that receives a frame with hop count 0 carries out the access and
forwards the frame with hop count 255. Any other hop count is forwarded one
lower and the frame is not acted on. On a read, byte 2 leaves with the
register's value. On a write, byte 2 leaves as it came. A byte with
``ring_in_frame`` = 0 that follows the third byte of a frame is forwarded
unchanged. A new frame strobe in the middle of a frame starts a new frame, and
a frame cut before its byte 2 carries out no access.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - USERS
     - read, write
     - 8
     - users per subband, bits 3:0; a write of 0 or of 9 to 255 is ignored
   * - 0x01
     - SCALE
     - read, write
     - 16
     - output right shift S, bits 4:0; bits 7:5 read 0
   * - 0x02
     - STATUS
     - read
     - 0
     - bit 0: LOADED; bit 1: ERRORS; bit 2: REJECTED; bits 7:3 read 0 (see
       STATUS)
   * - 0x03
     - SUBBANDS_LO
     - read
     - 0
     - subbands sent, bits 7:0; a read also holds bits 15:8 for SUBBANDS_HI
   * - 0x04
     - SUBBANDS_HI
     - read
     - 0
     - subbands sent, bits 15:8, as held by the last read of SUBBANDS_LO
   * - 0x05
     - FRAME_ERRORS
     - read
     - 0
     - subbands discarded for framing
   * - 0x06
     - HEADER_ERRORS
     - read
     - 0
     - sigma2 values replaced
   * - 0x07
     - PIVOT_ERRORS
     - read
     - 0
     - subbands with a failed pivot
   * - 0x08
     - RANGE_ERRORS
     - read
     - 0
     - subbands whose exponent saturated

The Reset column gives the value after both resets. A ring reset alone keeps
STATUS bits 0 and 1 and the counters, and a core reset alone keeps STATUS
bit 2.

Other addresses read 0, and writes to them are ignored. The four error
counters saturate at 255 and SUBBANDS wraps at 65,536. All five count in the
core and are cleared only by a core reset. A subband counts in SUBBANDS when
its last output beat is taken. An error is counted before the first output
beat of its subband leaves, and a read shows it once the next snapshot has
arrived.

SUBBANDS takes two frames to read, and a new snapshot (see below) can arrive
between them. Software must therefore read SUBBANDS_LO first and SUBBANDS_HI
second. A read of SUBBANDS_LO also copies bits 15:8 of the same snapshot into a
holding register in the ring domain, and a read of SUBBANDS_HI returns that
register, so both bytes come from one snapshot. If the count is 0x00FF when
SUBBANDS_LO is read and 0x0100 by the time SUBBANDS_HI is read, the pair reads
0x00FF, and the next pair reads 0x0100. The holding register is cleared by a
ring reset and kept through a core reset (see Resets).

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - LOADED
     - set by the first configuration transfer after a core reset; only a core reset clears it
   * - 1
     - ERRORS
     - any of FRAME_ERRORS, HEADER_ERRORS, PIVOT_ERRORS and RANGE_ERRORS is nonzero
   * - 2
     - REJECTED
     - a write of USERS was ignored since this node last carried out a read of STATUS

ERRORS is taken from the same snapshot as the four counters, so it agrees
with the counts that a read in the same snapshot returns. It is a level, not
an event. The counters clear only at a core reset, so ERRORS stays set from
the first error after a core reset until the next core reset, and a second
error of another kind does not change it. ERRORS clear therefore tells
software that there is nothing to read. Software that must see each new
error keeps the last values of the four counters and compares them.

REJECTED is sticky. A write of 0 or of 9 to 255 to USERS sets it, and writes
of 1 to 8 leave it alone. It is cleared by a ring reset and by a read of
STATUS that this node carries out, which returns the value from before the
clear. A core reset leaves it. For example, software that writes 0 to USERS
and then reads STATUS twice sees bit 2 set in the first read and clear in the
second.

Both bits belong to this node's own read of STATUS, that is a frame with hop
count 0 that reads address 0x02. A frame for another node passes unchanged
whatever the two bits hold, and a read of STATUS meant for another node leaves
REJECTED set.

Configuration and status crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

USERS and SCALE are held in the ring domain and copied to a shadow in the core.
After any change, the ring sends both registers to the core by a four-phase
request and acknowledge. Writes that arrive while a transfer is under way are
collected, and the values that stand when it ends are sent next, so the core
always ends with the last values written. A read of USERS or SCALE returns the
ring's value at once, which can be ahead of the core's copy by at most ten
ring cycles.

The core copies its shadow into a subband's descriptor when the first sounding
header beat of that subband is taken, and every later stage of that subband
uses the descriptor. A change therefore takes effect at the next subband whose
first header beat is taken after the transfer has completed, and never splits
a subband.

Status and counters cross from the core to the ring as a snapshot. The ring
asks for a snapshot as soon as the last one has arrived, so a read of
registers 0x02 to 0x08 returns values at most ten ring cycles old.
SUBBANDS_HI is the exception, since it returns the byte held at the last read
of SUBBANDS_LO.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each passes
a two-stage synchronizer in its own domain. Each must be held low for at least
four cycles of its own clock, with that clock running. ``ring_rst_n`` must also
be low from power-up until then, since the ring's flops keep their power-up
values until its synchronizer has acted. A reset of one domain leaves the
other running, and the two pins may be released in either order.

The core also passes ``ring_rst_n`` through a synchronizer of its own, and
while that reads the pin low it takes no configuration transfer and no status
snapshot from the ring. So nothing that the ring domain held before its reset
acted reaches the core, even when ``core_rst_n`` rises before ``ring_clk`` has
run at all.

Core reset
~~~~~~~~~~

Within two core cycles of ``core_rst_n`` falling, ``srs_ready``, ``csi_ready``
and ``prec_valid`` are low, and they stay low while the core is in reset. Every
subband in the core is dropped, the descriptor queue is emptied, the counters
clear and the shadow configuration returns to USERS = 8 and SCALE = 16 with
STATUS bit 0 clear.

When the reset ends, the core asks the ring for a reload, and the ring sends
its configuration again. Only a transfer that the ring starts after it has
seen the reload request sets STATUS bit 0. ``srs_ready`` and ``csi_ready``
stay low until that transfer has completed and a snapshot showing STATUS bit 0
set has reached the ring. With the ring idle, that is 6 to 13 ring cycles after
``core_rst_n`` rises, and at most 19 when a transfer was under way as the
reset ended. When the two resets overlap, as at power-up, or a ring reset
comes before the readies have risen, the count starts when the later of the
two resets ends and is at most 19 ring cycles. A header beat is therefore never taken with the default configuration,
or with a transfer that began during either reset, in place of the ring's
current values.

A core reset does not touch the SUBBANDS_HI holding register. After a core
reset, SUBBANDS_HI still returns the byte held by the last read of SUBBANDS_LO
before the reset, until SUBBANDS_LO is read again. SUBBANDS_LO and the other
status registers show the cleared counts once the next snapshot arrives.

Both streams restart at a subband boundary: after a core reset, the first beat
taken on each stream is the first beat of a subband. The core cannot tell where
a source stands in its subband, so the sources and the consumer of the output
must be reset with ``core_rst_n`` and restart at the first beat of the same
subband. This is a requirement on the integration.

Ring reset
~~~~~~~~~~

From the third rising edge of ``ring_clk`` at which ``ring_rst_n`` is low,
``ring_out_frame`` and ``ring_out_data`` are 0 and ring bytes are ignored.
Before that the node may still forward bytes, and a byte taken then has no
lasting effect. The first byte that the node takes after the reset is the one
present at the second rising edge of ``ring_clk`` after ``ring_rst_n`` is first
sampled high, and ``ring_out`` stays 0 until that byte leaves the node. The
ring registers return to their reset values, and when the reset ends the ring
sends those values to the core, so the two sides agree. Subbands already in
the core keep the configuration in their descriptors. Streams and the output
are not stopped by a ring reset.

A ring reset does not clear the counters. The first snapshot after it is
latched once the core has seen ``ring_rst_n`` high, so a read after the reset
returns current counts.

A ring reset clears the SUBBANDS_HI holding register, so SUBBANDS_HI reads 0
after a ring reset, power-up included, until SUBBANDS_LO is first read.
A ring reset also clears STATUS bit 2 (REJECTED), and STATUS bit 1 (ERRORS)
follows the counters as they are read after the reset.

Errors
------

.. list-table::
   :header-rows: 1

   * - Error
     - Detected
     - Effect
     - Counter
   * - framing
     - a last flag on a beat other than the subband's last, or missing on it
     - the subband is discarded on both streams and sent as zeros
     - FRAME_ERRORS
   * - sigma2
     - NaN, infinite, or negative and nonzero (negative subnormals included)
     - sigma2 is replaced by +0
     - HEADER_ERRORS
   * - pivot
     - a pivot D[j] that is not a positive normal number
     - 1/D[j] is taken as 0 for that user
     - PIVOT_ERRORS
   * - range
     - a shared exponent above 31, or an infinite or NaN entry of the inverse
     - the exponent is held at 31 and the coefficients saturate
     - RANGE_ERRORS

A stream's subband ends at its first beat with the last flag. If the flag comes
early, the beats after it belong to the next subband. If it is missing on the
expected last beat, the following beats are taken and dropped until a beat with
the last flag ends the subband. Either way the pair is discarded on both
streams, counted once, and sent as 16n beats of zero weights with
``prec_exponent`` = -32 and a correct ``prec_last``, using the user count in
its descriptor. A discarded subband's zeros leave after both streams have
ended it. So one damaged input subband costs exactly one output subband, and
the output stays in step with the input. This holds when the flag marks the
end of the source's subband. A flag added inside a subband, or lost from its
last beat, leaves the two streams paired one subband apart until a core
reset.

A discarded subband is not counted in HEADER_ERRORS, PIVOT_ERRORS or
RANGE_ERRORS.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - working memory write port
     - Gram result and inversion write in one cycle
     - the Gram write goes first, the inversion stalls one cycle; results are unchanged
   * - working memory
     - read and write of one address in one cycle
     - never happens: regions of different subbands are disjoint, and the inversion never reads a word in the cycle it writes it
   * - core shadow configuration
     - a ring write while a transfer is under way
     - the transfer completes with its own values, then the values standing at its end are sent
   * - core shadow configuration
     - ``core_rst_n`` released before the ring's reset has acted, with beats waiting at both inputs
     - the core takes no transfer until it sees ``ring_rst_n`` high; the inputs open only after the ring's first transfer after its reset and the reload request, so the first subband uses the ring's reset values
   * - core shadow configuration
     - a transfer that completes in the same cycle as a first header beat is taken
     - the descriptor takes the shadow as it was before the transfer
   * - the two ingests
     - beats of one subband on both streams in any order
     - the order is free; the subband starts its fusion when both have ended
   * - coefficient store
     - inversion of subband m+1 ready to write while the precoder pass of m reads
     - the inversion waits until the precoder pass of m has ended
   * - output
     - ``prec_ready`` low
     - the precoder pass stalls, the inversion and input fill behind it, then ``srs_ready`` and ``csi_ready`` fall; no data is lost and no deadlock can occur
   * - counters
     - an error and a snapshot in one cycle
     - the snapshot takes the count before the increment
   * - SUBBANDS_LO and SUBBANDS_HI
     - a new snapshot between the read of SUBBANDS_LO and the read of SUBBANDS_HI
     - the pair is consistent, because SUBBANDS_HI returns the high byte of the snapshot that SUBBANDS_LO was read from
   * - SUBBANDS_LO and SUBBANDS_HI
     - a new snapshot in the ring cycle of the SUBBANDS_LO read
     - the pair is consistent, because the low byte and the held high byte are taken from one snapshot at the same ring edge
   * - SUBBANDS_LO and SUBBANDS_HI
     - SUBBANDS_HI read before SUBBANDS_LO
     - the order is not free, and SUBBANDS_HI returns the byte held by the previous read of SUBBANDS_LO
   * - STATUS bit 1
     - an error of a second kind while bit 1 is set
     - bit 1 stays set, and only the counters show the second error
   * - STATUS bit 1
     - a core reset while bit 1 is set
     - bit 1 clears once the next snapshot has reached the ring, at most ten ring cycles after the counters clear
   * - STATUS bit 2
     - an ignored USERS write followed by a read of STATUS
     - the read returns bit 2 set and clears it; the next read returns it clear
   * - STATUS bit 2
     - an ignored USERS write and a read of STATUS in one frame
     - never happens: a frame carries out one access
   * - STATUS bit 2
     - a read of STATUS for another node
     - the frame passes unchanged and bit 2 stays set
   * - STATUS bit 2
     - a core reset, or a ring reset, while bit 2 is set
     - a core reset leaves it set; a ring reset clears it
   * - STATUS bits 1 and 2
     - any frame for another node while either bit is set
     - the frame passes with only its hop count lowered, as at any other time
