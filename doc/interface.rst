Peacock-BAE interface
=====================

Peacock-BAE has two levels. ``lane_slice`` is hardened once and placed eight
times. ``peacock_bae`` is the top and holds the spatial transform, the
combiner, the IQ logger, the register ring's first node and all eleven SRAMs.
This document gives everything that can be seen at the ports of both levels
and in their registers, so that you can verify the design from it.

All times are in core cycles (976.5625 ps) unless a unit is given. Signed
values are two's complement. A field written ``[a:b]`` counts bit ``a`` as
the most significant.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``core_clk``
     - 1.024 GHz
     - eight times the ADC sample rate
   * - ``rx_clk`` (slice), ``rx_clk0`` to ``rx_clk7`` (top)
     - 192 MHz
     - same reference as ``core_clk``, unknown and drifting phase, asynchronous
   * - ``ring_clk``
     - 50 MHz
     - asynchronous

The block has two modes. In functional mode ``test_mode`` and ``scan_en``
are 0. In scan shift mode both are 1, every clock runs at 100 MHz and every
reset port is held at 1 (see Scan).

Every reset port is active low. Assertion is asynchronous and release is
synchronized in each domain that uses the reset. The minimum assertion times
below are derived in the plan.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``core_rst_n``
     - 120 ns
     - every core-domain register of the top and of all slices, both sides
       of every elastic buffer, the core side of every ring node and the
       register file. While it is low every ring write and read request is
       refused. Lanes keep their link state, and their buffers restart
       empty. Each lane that is up counts one change in ``LINK_CHANGES``
       and sends link up and then aligned.
   * - ``rx_rst_n`` / ``rx_rstN_n``
     - 60 ns
     - that lane's receiver (back to code-group search) and both sides of
       its elastic buffer. The lane goes down and unaligned. Other lanes and
       all core logic carry on.
   * - ``ring_rst_n``
     - 120 ns
     - the ring side of every node and any handshake in progress. Frames in
       flight are lost. Register contents are kept.

A structure that spans two domains is cleared while either domain's reset is
low. The exception is the value in a ring node's read holder, which only the
ring reset clears (the core reset marks the holder empty). Each clock gate
is forced open while its domain is in reset, so that units behind a closed
gate receive their synchronous reset.

Ports
-----

Every input and output is registered inside the level or goes straight to a
synchronizer, except the scan path in shift mode. Buses count bit 0 as the
least significant.

.. list-table:: ``lane_slice``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``rx_clk``
     - in
     - 1
     -
     - lane word clock, forwarded from the PHY
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - lane reset
   * - ``lane_word``
     - in
     - 20
     - ``rx_clk``
     - 20 line bits a cycle, bit 0 the earliest
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``elem_bus``
     - out
     - 27
     - ``core_clk``
     - element bus to the top
   * - ``beam_bus``
     - in
     - 27
     - ``core_clk``
     - beam bus from the top
   * - ``mf_sync``
     - in
     - 1
     - ``core_clk``
     - LMFC phase 0 strobe
   * - ``lane_release``
     - in
     - 1
     - ``core_clk``
     - starts reading the elastic buffer
   * - ``window_open``
     - in
     - 1
     - ``core_clk``
     - scan window open
   * - ``lane_up``
     - out
     - 1
     - ``core_clk``
     - 1 while the link is in ``DATA``
   * - ``lane_mf_seen``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse for each multiframe start written into the buffer
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - ring frame from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - ring frame to the next node
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, 0 in operation
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 6
     - per chain
     - chain inputs: bits 0 to 3 on ``core_clk``, bit 4 on ``rx_clk``, bit 5
       on ``ring_clk``
   * - ``scan_out``
     - out
     - 6
     - per chain
     - chain outputs, in the order of ``scan_in``

.. list-table:: ``peacock_bae``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``rx_clk0`` to ``rx_clk7``
     - in
     - 1 each
     -
     - word clock of lane N
   * - ``rx_rst0_n`` to ``rx_rst7_n``
     - in
     - 1 each
     - async
     - reset of lane N
   * - ``lane0_word`` to ``lane7_word``
     - in
     - 20 each
     - ``rx_clkN``
     - words of lane N, as ``lane_word``
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     -
     - register ring clock and reset
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - ring frames from the host
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - ring frames back to the host
   * - ``rpt_valid``, ``rpt_data``
     - out
     - 1, 64
     - ``core_clk``
     - report stream
   * - ``rpt_ready``
     - in
     - 1
     - ``core_clk``
     - report stream ready
   * - ``log_valid``, ``log_data``
     - out
     - 1, 64
     - ``core_clk``
     - log stream
   * - ``log_ready``
     - in
     - 1
     - ``core_clk``
     - log stream ready
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - as at the slice
   * - ``scan_in``
     - in
     - 13
     - per chain
     - bits 0 to 7 are the rx chains of slices 0 to 7 on ``rx_clkN``, bits 8
       to 11 the core chains, bit 12 the ring chain
   * - ``scan_out``
     - out
     - 13
     - per chain
     - chain outputs, in the order of ``scan_in``

Scan
~~~~

Every flop except those of the reset synchronizers is a scan flop, and each
chain holds the flops of one clock. A slice has four core chains, one rx
chain and one ring chain. At the top, core chain ``c`` runs through the core
chains ``c`` of slices 0 to 7 and then through a quarter of the top's own
core flops, and the ring chain runs through the slices' ring chains and then
the top's ring flops. Each slice's rx chain stays a chain of its own. The scan
flops have only an inverted output, so a chain of odd length returns its
input inverted. In shift mode (``scan_en`` = 1, ``test_mode`` = 1) every clock
gate is open, and every reset synchronizer passes its reset pin straight
through, so the resets come from the pins and must be held at 1 while the
chains shift.

Lane protocol
-------------

Each lane carries one ADC element at 3.84 Gb/s. The PHY delivers 20 bits per
``rx_clk`` cycle on ``lane_word``. Bit 0 is the earliest bit on the line. A
word holds two 8b/10b symbols. A 10-bit symbol is written ``abcdeifghj`` in
the usual notation, with ``a`` first on the line.

A sample is 12-bit I and 12-bit Q, sent as three octets:

.. list-table::
   :header-rows: 1

   * - Octet
     - Bits
   * - 0
     - I[11:4]
   * - 1
     - I[3:0], Q[11:8] (I[3] is the octet's bit 7)
   * - 2
     - Q[7:0]

Octets are sent in order, with the octet's bit 0 as 8b/10b input bit A. Three
words carry two samples, so the payload rate is exactly 128 Msps. A
multiframe is 32 samples (96 octets, 48 words, 256 core cycles).

A link comes up in three states:

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Entered
     - Left
   * - ``SYNC``
     - 0
     - reset, a K28.5 in ``DATA``, or four consecutive words each holding a
       code error
     - after four consecutive words hold a comma (K28.5) at the same bit
       offset
   * - ``ALIGN``
     - 1
     - comma lock
     - when K28.3 ends the alignment multiframe
   * - ``DATA``
     - 2
     - the symbol after K28.3 is sample 0, octet 0 of a multiframe
     - as ``SYNC`` above

The comma search looks at all 20 bit offsets and locks on the lowest offset
that holds a comma in four consecutive words. During code-group
synchronization commas appear at two offsets ten bits apart, so the lock can
put either symbol of a pair first. The alignment multiframe resolves this:
it starts with K28.0, and if K28.0 is decoded in the second symbol of a word
the receiver moves its offset by ten bits (one symbol) before packing. The
alignment multiframe is 96 symbols long (K28.0, 94 data symbols, K28.3), so
data starts on a word boundary.

A code error is a symbol that is not in the 8b/10b table or that breaks the
running disparity. In ``DATA`` any K character other than K28.5 counts as a
code error. Because data never holds a comma, a lane that falls back to
``SYNC`` after a run of code errors stays down until the PHY restarts the
link (a new K28.5 sequence and alignment multiframe). The lane then sends
zero samples and its state change is reported on the report stream.

``lane_up`` is 1 while the link is in ``DATA``.

Elastic buffer and alignment
----------------------------

Each slice writes its samples (with a multiframe-start flag on sample 0)
into a 32-entry elastic buffer on ``rx_clk`` and reads it on ``core_clk``.
The top keeps the local multiframe counter (LMFC, phase 0 to 255) and sends
``mf_sync`` while the phase is 0. It sends ``lane_release`` once a
multiframe at the release phase.

* Arming: after reset, or after a write of 1 to ``ALIGN_CTRL.rearm``, the
  top has no release phase. The first ``lane_mf_seen`` pulse from any lane
  then sets the release phase to the LMFC phase at which the pulse arrived
  plus ``RELEASE_DELAY`` (modulo 256). The release phase then stays until the
  next arming.
* An aligned lane reads one sample every 8 cycles, counted from the
  release. The sample read at each release must carry the multiframe-start
  flag. If it does not, the lane becomes unaligned.
* An unaligned lane that is up drops every sample at the head of its buffer
  that is not a multiframe start, and holds a multiframe-start sample at the
  head. It drops up to one sample a core cycle. If the buffer reaches 28
  entries while holding, the held sample is dropped too, so the lane always
  holds its newest multiframe start. At the next release it reads the held
  sample and becomes aligned.
* A lane whose link leaves ``DATA``, or whose buffer is empty at a read,
  becomes unaligned at once and sends zero samples. Its read pointer never
  passes the synchronized write pointer.
* A write into a full buffer is dropped and counted as an overflow. A read
  slot of an aligned lane (every 8 cycles from the release) that finds the
  buffer empty is counted as an underflow. The lane is then unaligned, so
  it counts once. ``rx_clkN`` must run without a break while its link is in
  ``DATA``. After an underflow, restart the link.
* The head is fetched in the cycle after the read pointer moves. A release
  that comes in the cycle after a read of an aligned lane therefore finds no
  fetched head. The lane reads nothing at that release and becomes unaligned
  without counting an underflow, whether the buffer holds a multiframe
  start, another sample or nothing. It then holds a multiframe start and
  joins at the next release, as any unaligned lane does.

After a rearm the new release phase can fall at any offset from the lane's
read slots. The table gives the outcome at the first release of the new
phase for an aligned lane whose buffer is not empty.

.. list-table::
   :header-rows: 1

   * - Offset after the last read slot (cycles)
     - Head is a multiframe start
     - Head is any other sample
   * - 0 (on a read slot)
     - read, stays aligned
     - unaligned, joins at the next release
   * - 1
     - unaligned, joins at the next release
     - unaligned, joins at the next release
   * - 2 to 7
     - read, stays aligned
     - unaligned, joins at the next release

No case in the table counts an underflow. A lane that stays aligned at
offsets 2 to 7 reads twice within 8 cycles, and the element bus carries one
sample an element slot, so the sample of the last read slot can be lost.
Every lane loses the same sample, so the lanes stay on one instant.

Reading the head at offset 1 would need the whole entry at the moved
pointer in the same cycle, that is a second 32-to-1 selection of 25 bits
behind the move logic. That path is not built, because the slice's core_clk
paths meet setup with only a few picoseconds to spare at the slow corner.
Only the multiframe-start flag of the entry behind the head is fetched
ahead, for the drain of an unaligned lane.

Skew between lanes of up to 40 ns and drift of up to 5 ns are absorbed
without overflow for every ``RELEASE_DELAY`` in its range (48 to 80).

Element bus and beam bus
------------------------

These buses join each slice to the top. Both are registered at both ends and
are timed as one core cycle.

``elem_bus[26:0]`` (slice to top) is ``{kind[2:0], payload[23:0]}``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Meaning
     - Payload
   * - 0
     - idle
     - 0
   * - 1
     - element sample of an aligned lane
     - I[11:0], Q[11:0]
   * - 2, 3, 4
     - channel 37, 38 or 39 sample of the slice's beam
     - I[11:0], Q[11:0]
   * - 5
     - one word of a detection record
     - see below
   * - 6
     - element slot of an unaligned lane
     - 0

``beam_bus[26:0]`` (top to slice i) is ``{valid, I[12:0], Q[12:0]}`` and
carries beam i once every 8 cycles.

Slot schedule
~~~~~~~~~~~~~

The slot count ``s`` runs from 0 to 255 in every slice, in step with the
LMFC. ``elem_bus`` carries slot ``s`` on the slice's port while the LMFC
phase is ``s + 2`` (modulo 256). The slots are used as follows:

.. list-table::
   :header-rows: 1

   * - Slot
     - Kind
   * - ``s % 8 == 0``
     - 1 or 6, every slot, window open or closed
   * - 1, 2, 3
     - 2, 3, 4 (channel 37, 38, 39) while the slice's DDC is running, else 0
   * - any other
     - 5 when a detection record word is waiting, else 0

The element sample read at a release is sample position 0 of the
multiframe and leaves in the next element slot. Later samples follow in
order, one per element slot. The beam sample of position ``p`` is valid on
``beam_bus`` exactly 13 cycles after ``elem_bus`` carried the element
samples of position ``p``.

Detection records
~~~~~~~~~~~~~~~~~

A detection record is three kind-5 words, sent in order in the first free
slots. Payload bits [23:22] give the word index.

.. list-table::
   :header-rows: 1

   * - Word
     - Payload
   * - 0
     - ``{2'd0, channel[1:0], phase[1:0], aa_metric[17:0]}``
   * - 1
     - ``{2'd1, pre_metric[13:0], 8'd0}`` (signed)
   * - 2
     - ``{2'd2, 14'd0, sample_index[7:0]}``

``channel`` is 0, 1 or 2 for channels 37, 38 and 39. ``sample_index`` is the
index (modulo 256) of the channel sample that ends the last access-address
symbol, counted like the delay-line address.

Window
~~~~~~

``window_open`` (top to slices) is a level. A slice applies it at the next
``mf_sync``. While the window is closed a slice's DDC and correlators are
stopped, except that a slice keeps its correlator clock running until any
detection record in flight has been sent.

Signal processing
-----------------

This section fixes the arithmetic wherever the reference model is compared
bit for bit. ``rnd(x, k)`` is ``(x + 2**(k-1)) >> k`` with an arithmetic
shift. ``satN(x)`` limits ``x`` to the signed N-bit range.

Spatial transform
~~~~~~~~~~~~~~~~~

For element samples ``x[n]`` (n = 0 to 7) of one instant, beam ``k`` is

``beam[k] = sat13(rnd(A[k], 11))``, with ``A[k] = sum over n of x[n] * T[(k*n) % 8]``

computed exactly, where ``T[m]`` is 256 times ``exp(-j*pi*m/4)`` with 181
for ``256 * sqrt(2)/2``: ``T = 256, 181-181j, -256j, -181-181j, -256,
-181+181j, 256j, 181+181j``. The complex products are exact integers. A lane
that is unaligned contributes zero.

Down-converter
~~~~~~~~~~~~~~

Each slice converts its beam to three channels. The NCO of channel ``c`` has a
10-bit phase ``theta`` that is cleared when the window opens and advances by
``NCO_INC[c]`` after every beam sample. With ``C[t] = round(511 *
cos(2*pi*t/1024))`` and ``S[t] = round(511 * sin(2*pi*t/1024))`` (rounded
half away from zero), the mixer computes
``m = rnd((I + jQ) * (C[theta] - j*S[theta]), 9)``, a 14-bit complex value.

A third-order CIC filter (integrators at 128 Msps, combs at 4 Msps, 29-bit
registers, cleared when the window opens) decimates by 32 and dumps after
position 31 of every multiframe. Its output ``y`` is ``rnd(cic, 15)``. The
compensation filter is ``z[m] = rnd(-y[m] + 10*y[m-1] - y[m-2], 3)`` and the
channel sample is ``sat12(z)``.

When the window opens, the NCO phase is 0 for the first beam sample, and the
integrators, comb delays and filter history start at 0. The integrators have no
delay between stages, so the value dumped after position 31 includes that
sample in all three. The first four channel samples after the window opens are
still settling.

Discriminator and correlators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For channel samples ``z[n]`` the discriminator is
``d[n] = Q[n]*I[n-1] - I[n]*Q[n-1]``. The soft value of the symbol that ends
at sample ``n`` is ``v[n] = sat8(rnd(d[n] + d[n-1] + d[n-2] + d[n-3], 13))``.

The previous channel sample, the last three discriminator values and the
soft-value histories are 0 when the window opens.

There are ``CORR_PHASES`` correlators per channel, and ``CORR_PHASES`` is 2
(phases 0 and 2). Phase ``p`` takes the soft values of samples ``n`` with
``n % 4 == p``. The sample index ``n`` is the delay-line address of
the channel sample. Each keeps the last 40 soft values: 8 preamble symbols and 32
access-address symbols (0x8E89BED6, least significant bit first). With
``a[k] = +1`` for a 1 bit and -1 for a 0 bit:

* ``aa_metric = sum of a[k] * v`` over the 32 access-address symbols
* ``aa_energy = sum of |v|`` over the same symbols
* ``recent_energy = sum of |v|`` over the last 8 access-address symbols
* ``pre_metric = sum of a'[k] * v`` over the 8 preamble symbols, with the
  preamble 01010101 in air order (its last symbol is the complement of the
  first access-address bit)

A correlator detects when ``32 * aa_metric >= AA_THRESH * aa_energy``,
``8 * recent_energy >= aa_energy``, ``pre_metric >= PRE_THRESH`` and
``aa_metric > 0``. The symbols of a packet have soft values of about equal
size, so at a detection ``recent_energy`` is about a quarter of
``aa_energy``. After the end of a packet the soft values round to 0, and the
second test fails while the newest 8 symbols lie after the packet's end,
however well the older symbols match. Of the phases that
detect on one channel within four samples, the record is sent for the one
with the largest ``aa_metric`` (the lowest phase on a tie). The first detection
at sample ``n`` opens this choice over samples ``n`` to ``n + 3``, the record
is sent after sample ``n + 3`` and carries the chosen detection's sample as
``sample_index``. Detections at samples ``n + 4`` to ``n + 43`` are ignored.

Combiner
~~~~~~~~

The combiner demodulates one packet per channel at a time, using one
datapath for all three channels. The first record of a channel opens a collection
that joins every record of that channel that arrives before the multiframe
count reaches its start plus 8. When it ends, the two beams with
the largest ``aa_metric`` are taken (the lower beam on a tie). With only one
beam, that beam is used alone (``D[n] = d_a[n]``), and the record's second beam
and metric equal the first.

The combiner reads the two beams from the delay line, starting 160 samples
before ``sample_index`` (si) of the strongest beam's record. That first sample
only supplies the discriminator's previous sample. For each sample it forms
``D[n] = d_a[n] + d_b[n]``, the discriminators of the stored 8-bit samples.
Symbol ``k`` (0 is the first preamble symbol) is ``S[k] = sum of D[n]`` over
samples ``si - 159 + 4k`` to ``si - 156 + 4k``, so symbol 39 ends at si. The offset is ``cfo = (S[0] + ... + S[7]) >>
3``, and bit ``k`` for ``k >= 40`` is 1 when ``S[k] - cfo > 0``.

Bits are dewhitened with the channel's whitening sequence and checked with
CRC-24 (initial value 0x555555), both as the Bluetooth Core Specification
defines them for advertising channels. Whitening runs on from the PDU into the
CRC. The whole second PDU header octet is the payload length. A length above
37 is cut to 37 and flagged. The record's length field is the payload length
plus 2. Packets leave in the order in which their last CRC symbols end, and
packets whose last CRC symbols end in the same channel sample leave lower
channel first. The combiner finishes a packet in the multiframe after the one
that stores that sample and queues its record at the start of the next
multiframe. The channel stays busy until the record has left.

A record for a channel that is already busy, or that arrives while
``WINDOW.request`` is 0, is dropped and counted in ``DETECT_DROPS``.

Delay line and IQ logger
~~~~~~~~~~~~~~~~~~~~~~~~

Each delay line stores one channel of all eight beams per multiframe, at the
address given by the top's multiframe count (modulo 256). The word is
``{beam7, ..., beam0}`` with each beam ``{I8, Q8}`` and ``X8 =
sat8(rnd(X12, 4))``. Beam 0 is in bits [15:0], with I in the upper byte.

The word of channel ``c`` (0, 1 and 2 for channels 37, 38 and 39) is written
in the cycle of LMFC phase ``5 + c``, two cycles after the slices' ports
carried its slot. Because the address is the multiframe count, a word stays
in the line for exactly 256 multiframes (65,536 core cycles, 64 us), until
the write of the next multiframe with the same count replaces it. The combiner reads an address
only after the multiframe count has moved past it, and the ``DL_DATA``
refresh comes at phase 16, so neither reads an address before its word is
written.

The IQ logger stores 1,024 consecutive element samples of every lane, as
``{I8, Q8}`` pairs (I in the upper byte), four to a 64-bit word with the
oldest in bits [15:0].

Register ring
-------------

The ring is a daisy chain of byte-wide nodes on ``ring_clk``. It enters the
top on ``ring_in_valid`` and ``ring_in_data``, passes the top's node, then
slices 0 to 7 in order, and leaves on ``ring_out_valid`` and
``ring_out_data``. Each node delays the ring by one ``ring_clk`` cycle.

A frame is four consecutive bytes with valid high:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - ``{op[1:0], accepted, hop[4:0]}``
   * - 1
     - register address
   * - 2
     - data [15:8]
   * - 3
     - data [7:0]

A node acts on a frame whose ``hop`` is 0 when it arrives and forwards every
frame with ``hop - 1`` (modulo 32), so only the addressed node acts. The
top's node is hop 0 and slice ``k`` is hop ``k + 1``. Operations:

.. list-table::
   :header-rows: 1

   * - op
     - Name
     - Action at the addressed node
   * - 0
     - none
     - forwarded unchanged but for the hop count
   * - 1
     - write
     - writes the data to the register; ``accepted`` is set if the write was
       taken
   * - 2
     - read request
     - reads the register into the node's read holder; ``accepted`` is set
       if the request was taken
   * - 3
     - read fetch
     - returns the read holder in bytes 2 and 3 and sets ``accepted`` if the
       holder had new data, then empties it

A node takes a write or read request only while its core side is out of
reset and its request/acknowledge handshake is idle. Otherwise it forwards
the frame with ``accepted`` clear, and the master must try again. A
handshake takes at most 8 ``ring_clk`` cycles, so requests to one node are
always taken when their frames start at least 8 cycles apart. Requests to
different nodes can be sent back to back. A read fetch is answered from the
ring side and can follow its request after 8 cycles. Frames sent while the
master's ring reset is low are lost.

A write to a read-only register is taken and has no effect. An address
without a register reads 0. A write-only register reads 0.

Top registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - R
     - 0xBAE1
     - identifies the top
   * - 0x01
     - ``WINDOW``
     - RW
     - 0
     - bit 0 ``request``: 1 opens the listening window. Read bit 1 is the
       window as sent to the slices
   * - 0x02
     - ``RELEASE_DELAY``
     - RW
     - 64
     - release delay in core cycles. Writes are limited to 48 to 80
   * - 0x03
     - ``ALIGN_CTRL``
     - RW
     - 0
     - write bit 0 ``rearm``. Read bit 8 is 1 while a release phase is set,
       bits [7:0] are the release phase
   * - 0x04
     - ``LANE_STATUS``
     - R
     - 0
     - bits [7:0] ``lane_up``, bits [15:8] aligned
   * - 0x05
     - ``LOG_CTRL``
     - RW
     - 0
     - bit 0 ``trigger`` (write 1 starts a capture), bit 1
       ``on_detect``: a packet's first record starts a capture after
       ``LOG_DELAY``
   * - 0x06
     - ``LOG_DELAY``
     - RW
     - 0
     - delay from detection to capture start, in element samples
   * - 0x07
     - ``LOG_STATUS``
     - R
     - 0
     - bit 0 capturing (from the trigger, the ``LOG_DELAY`` wait included),
       bit 1 reading out, bits [15:8] triggers ignored
   * - 0x08
     - ``SNAPSHOT``
     - W
     - 
     - writing any value copies the counters below at the next LMFC phase 0,
       all in one core cycle
   * - 0x09, 0x0A
     - ``SNAP_CYCLES_LO``, ``_HI``
     - R
     - 0
     - core cycle count
   * - 0x0B
     - ``SNAP_ELEMENTS``
     - R
     - 0
     - kind-1 element samples received from all lanes (modulo 2^16)
   * - 0x0C to 0x0E
     - ``SNAP_BEAMSETS37`` to ``39``
     - R
     - 0
     - delay-line words written per channel (modulo 2^16)
   * - 0x10
     - ``DL_SELECT``
     - RW
     - 0
     - bits [7:0] address, bits [9:8] channel, bits [12:10] beam
   * - 0x11
     - ``DL_DATA``
     - R
     - undefined
     - ``{I8, Q8}`` of the selected beam, read from the delay line when the
       read request is taken
   * - 0x12
     - ``DETECT_DROPS``
     - R
     - 0
     - records dropped (modulo 2^16)
   * - 0x13
     - ``PACKETS``
     - R
     - 0
     - packet reports sent (modulo 2^16)
   * - 0x14
     - ``LANE_EVENTS``
     - R
     - 0
     - lane status records sent (modulo 2^16)

Slice registers (hop k + 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - R
     - 0x5A1C
     - identifies a slice
   * - 0x01
     - ``LINK``
     - R
     - 0
     - bits [1:0] link state, bit 2 ``lane_up``, bit 3 aligned
   * - 0x02
     - ``CODE_ERRORS``
     - R
     - 0
     - words with a code error, saturating at 0xFFFF
   * - 0x03
     - ``LINK_CHANGES``
     - R
     - 0
     - changes of ``lane_up`` (modulo 2^16)
   * - 0x04
     - ``OVERFLOWS``
     - R
     - 0
     - elastic-buffer overflows, saturating
   * - 0x05
     - ``UNDERFLOWS``
     - R
     - 0
     - elastic-buffer underflows, saturating
   * - 0x06
     - ``CLEAR``
     - W
     - 
     - writing bit 0 clears the four counters above
   * - 0x08 to 0x0A
     - ``NCO_INC37`` to ``39``
     - RW
     - 712, 904, 312
     - 10-bit NCO phase step per beam sample
   * - 0x0C
     - ``AA_THRESH``
     - RW
     - 24
     - 6-bit access-address threshold
   * - 0x0D
     - ``PRE_THRESH``
     - RW
     - 64
     - 14-bit signed preamble threshold

The NCO defaults put channels 37, 38 and 39 (-39, -15 and +39 MHz from the
2441 MHz centre) at 0 Hz.

Counters that are read while they change return the value of one core
cycle. Two writes to one register that are both accepted take effect in the
order sent.

Report stream
-------------

``rpt_valid``, ``rpt_ready`` and ``rpt_data[63:0]`` form a valid/ready stream.
A word moves in every cycle in which both are 1. Once ``rpt_valid`` is 1 it
stays 1, with the same data, until the word moves. Records are contiguous
and never interleave.

Packet record
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [63:60]
     - type, 1
   * - 
     - [59:58]
     - channel (0, 1, 2 for 37, 38, 39)
   * - 
     - [57:55], [54:52]
     - strongest beam, second beam (equal when one beam was used)
   * - 
     - [51]
     - CRC correct
   * - 
     - [50]
     - length cut to 37
   * - 
     - [49:48]
     - phase
   * - 
     - [47:40]
     - PDU length in octets, header included
   * - 
     - [39]
     - a log capture was started by this packet
   * - 
     - [38:32]
     - log identifier of that capture
   * - 
     - [31:0]
     - core cycle count at the end of the collection
   * - 1
     - [63:46]
     - strongest beam's ``aa_metric``
   * - 
     - [45:28]
     - second beam's ``aa_metric``
   * - 
     - [27:8]
     - ``cfo`` (signed)
   * - 2 onward
     - 
     - the PDU octets followed by the three received CRC octets, eight to a
       word, the first in bits [7:0], zero filled. Each octet holds its first
       received bit in bit 0, so bit 0 of the first CRC octet is CRC position
       23

``aa_metric`` is written as an unsigned value and ``cfo`` as a 20-bit two's
complement value.

Lane status record
~~~~~~~~~~~~~~~~~~

One word: [63:60] type 2, [59:57] lane, [56:55] event (0 link down, 1 link
up, 2 aligned, 3 alignment lost), [47:32] ``LANE_EVENTS`` after this record,
[31:0] core cycle count. Status records are sent whether or not the window is
open. When several events wait, they leave in lane order.

A link loss gives one record, link down, whether or not the lane was aligned.
The alignment loss that follows it is not reported. When the link returns,
the lane sends link up and then aligned.

Log stream
----------

``log_valid``, ``log_ready`` and ``log_data[63:0]`` follow the same rules.
A log is 2,049 words: a header ``{4'd3, 1'b0, id[6:0], source[1:0],
18'd0, start[31:0]}`` (source 1 ring, 2 detection; start is the core cycle
count at the first sample), then the 256 words of element 0, then those of
elements 1 to 7.

Collisions and order
--------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two ring requests to one node less than 8 cycles apart
     - the second may be refused (``accepted`` clear); it is never lost
       silently
   * - a ring request while ``core_rst_n`` is low
     - refused
   * - records for one channel from several beams within the collection
     - joined into one packet
   * - a record for a channel that is busy
     - dropped and counted
   * - packets on different channels at once
     - each is demodulated. Reports leave in the order the packets end, lower
       channel first for packets that end in the same channel sample
   * - a capture trigger while capturing (the ``LOG_DELAY`` wait included)
       or reading out
     - ignored and counted in ``LOG_STATUS``; the log in progress is kept
       whole
   * - ring trigger and detection trigger in one cycle
     - the ring trigger is taken
   * - ``rpt_ready`` held low
     - records wait. A finished packet keeps its channel busy until its
       record has left, so new records for that channel are dropped and
       counted. Status records are kept by lane (newest event) and sent
       later
   * - ``log_ready`` held low
     - the log waits; later triggers are ignored until it has been read
   * - window closed by ``WINDOW.request`` during a packet
     - new records are refused; ``window_open`` stays 1 until every packet in
       progress has been reported
   * - delay-line read by the ring and by the combiner in one cycle
     - the combiner goes first; the ring read waits
   * - delay-line read in the cycle of that line's write
     - the write goes first; the read waits one cycle

Behaviour in detail
-------------------

The rules below settle cases that the sections above leave open. The
testbench checks them where they are visible at the ports.

Receiver
~~~~~~~~

* A comma is a complete K28.5 of either disparity at a bit offset. The
  running disparity is unknown after each lock and is learned from the first
  unbalanced sub-block.
* In ``ALIGN`` any K28.0 restarts the alignment multiframe, a K28.5 after it
  cancels it, and ``DATA`` starts only on a K28.3 in the second symbol of a
  pair.
* Code errors are counted in ``ALIGN`` and ``DATA``, once per word. A K28.5 in
  ``DATA`` drops the link without counting an error. A symbol with a code error
  is packed as octet 0 and the sample is still written, until the fourth error
  word drops the link.
* While the link is down the buffer discards every entry, so no old
  multiframe start survives a restart.

Alignment and window
~~~~~~~~~~~~~~~~~~~~

* ``mf_sync`` is 1 during core reset and in the first cycle after it, where
  the LMFC phase is 0. ``SNAP_CYCLES`` is always a multiple of 256.
* The release phase is the LMFC phase in the cycle in which the
  ``lane_mf_seen`` pulse stands in the top's input register, plus
  ``RELEASE_DELAY``. A pulse in the cycle of a rearm write is ignored.
* ``WINDOW.request`` is sampled at LMFC phase 0 and ``window_open`` changes at
  phase 2. The transform gives a valid beam set only when it has run for the
  whole of its pipeline inside the window.
* A change of ``lane_up`` and a change of alignment in one cycle give one
  status event, the link event. The record's cycle count is the cycle in which
  the change reached the top.
* A change of alignment while ``lane_up`` is low gives no status event. A
  waiting link-down event is therefore replaced only by the link-up event of
  the same lane.

Ring
~~~~

* A node decides ``accepted`` at byte 0. A taken read request empties the read
  holder, so an unfetched earlier result is lost. A fetch always returns the
  holder in bytes 2 and 3, and ``accepted`` says whether it was new. Either
  reset empties the holder, so the next fetch returns ``accepted`` clear. A
  core reset keeps the holder's value, so a fetch accepted at byte 0 returns
  the value read even when a core reset comes before its last byte. A ring
  reset clears the value and cuts every frame in flight.
* After ``ring_rst_n`` rises the master must wait 4 ``ring_clk`` cycles and
  must send whole frames. A frame cut by a reset is lost, never taken.
* ``RELEASE_DELAY`` writes outside 48 to 80 are limited to the nearer bound.
* ``DL_DATA`` is a holding register, refreshed from the delay line after each
  ``DL_SELECT`` write and at LMFC phase 16 of the multiframe whose count equals
  the selected address. Channel 3 reads 0.

Combiner and logger
~~~~~~~~~~~~~~~~~~~

* Record words of one slice must arrive in order 0, 1, 2. A word out of order
  restarts the record. The report's cycle field is taken when the collection
  ends.
* Besides the cases in Collisions and order, a record with channel value 3 and
  a second record from one beam within one collection are dropped and counted.
* A ring trigger starts a capture at the next element slot, a detection
  trigger after ``LOG_DELAY`` element slots. Log identifiers start at 0 and
  step after each read-out. The ignored-trigger count saturates at 255.
* A detection trigger is given for the first channel whose collection opens.
  Packets on other channels that open in the same cycle get no capture and
  no count. A channel that opens in a later cycle gives its own trigger.
