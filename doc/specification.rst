Correlator specification
========================

The pulse-compression correlator correlates eight channels of baseband sonar
samples against up to four chirp codes in flight, by overlap-save fast
convolution. Every channel keeps its last 256 samples. For every 128 new
samples on a channel, the transform engine computes a 256-point spectrum, a
product lane multiplies it by each active code's replica spectrum, the engine
transforms each product back, and the magnitude unit squares the 128 valid
lags. The ping scheduler gives every lag to the one code whose range window
holds it and keeps a running peak for every window. Owned lags and window
peaks leave on the result stream.

The block is one flat level, ``pulse_correlator``, with about 37,000 standard
cells and ten SRAM macros. The ports, registers and records are given in
*Correlator interface*. From release 3.0 on, one layout is signed off in two
speed grades: the standard grade at 76.8 MHz for a 200 kS/s front end, and
the fast grade at 92.16 MHz for an SoC variant with a 240 kS/s front end
(section *Fast grade (release 3.0)*). Both keep 384 ``clk`` cycles in a sample
period, so every figure in cycles holds for both.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 13.0208 ns (76.8 MHz) in the standard grade, 10.8507 ns (92.16 MHz)
       in the fast grade, 384 times the sample rate in both
     - everything except the pclk side of the APB bridge
   * - ``pclk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - the pclk side of the APB bridge

The two SDC modes are ``func`` and ``shift``. In ``shift`` the tester drives
``clk`` and ``pclk`` at 50 ns from one source, and ``scan_en`` and
``test_mode`` are held at 1. In ``func`` both are held at 0.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through a two-flop synchronizer in its
own domain, which ``test_mode`` bypasses.

What each reset does
~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone clears every register of the ``clk`` domain: configuration,
sample counters and the time base, the sample and ping buffers, pending
blocks, ping slots, depth predictions, running peaks and the result queue,
and the interrupt status and enables (from release 1.4 on, also
``IRQ_STATUS.WINDOW_PEAK``, its enable and the result egress's registered
peak transfer, and from release 2.2 on ``IRQ_STATUS.ACCESS_ERROR`` and its
enable).
Every code comes up disabled, and every channel's depth prediction reads 0.
The replica memory is left undefined, because an access cut by the reset can
write a wrong word, so you must load a code's replica again before you enable
it. The history rings and work banks are never read before they are written
again. While the ``clk`` domain is in reset, ``smp_tready``, ``tx_ready``,
``dp_ready`` and ``res_tvalid`` are low, and every APB access completes with
``pslverr`` high and ``prdata`` of zero. Such an access never reaches the
register file, so it has no effect and sets no ``ACCESS_ERROR``.

After ``rst_n`` the time base starts again at the first accepted beat of
channel 0, so software must read ``SAMPLE_COUNT`` and realign the transmit
sequencer before it enables any code. Ping events that arrive before that are
discarded, because every code is disabled.

``presetn`` alone clears the pclk side of the bridge only. Configuration,
replicas, the interrupt status and enables (``WINDOW_PEAK``, ``ACCESS_ERROR``
and their enables among them) and the data path are not touched. An access
that was waiting on the ``clk`` side is abandoned there as soon as its request
is seen low, and takes no effect if it had not yet been performed. An access
that the ``clk`` side performed before ``presetn`` cut the pclk side keeps its
effect, although the master sees no ``pready``. From release 2.2 on, such an
access sets ``ACCESS_ERROR`` if the register file refused it.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 160 ns (four ``pclk`` periods, 12.3
``clk`` periods in the standard grade and 14.7 in the fast grade), with both
clocks running. For ``rst_n`` this lets the pclk
side see the core reset through its two-flop synchronizer and answer the
access in progress. For ``presetn`` it lets the ``clk`` side see the request
fall, abandon or finish the access, and lower its acknowledge before the pclk
side leaves reset. Both resets may be asserted together, in any order.

The bridge handshake
~~~~~~~~~~~~~~~~~~~~

The pclk side takes an access, holds address, write data and direction in
registers without reset, and raises a request. The ``clk`` side sees the
request through a two-flop synchronizer, performs the access once, holds read
data and the error flag, and raises its acknowledge. The pclk side sees the
acknowledge through a two-flop synchronizer, completes the APB transfer, and
lowers its request; the ``clk`` side then lowers its acknowledge. A new request
is never raised until the acknowledge has been seen low.

The ``clk`` domain's reset state is synchronized into the pclk domain. When it
shows the core in reset, the pclk side answers a waiting or new access with
``pslverr`` and lowers its request. After its own reset the ``clk`` side acts
on a request only once it has seen the request low. An access cut by a reset
of either side therefore takes effect once or not at all, never twice and
never unasked. An access that ``rst_n`` cuts is answered with ``pslverr`` and
leaves no lasting effect. If the ``clk`` side performed it just before the
reset, the reset clears the register it wrote, or leaves the replica
undefined. An access that the register file itself refuses, a hole or a
refused replica write, changes no register and no replica word. Up to release
2.1 it has no effect at all, and from release 2.2 on it sets
``IRQ_STATUS.ACCESS_ERROR`` (section *Access-error interrupt*).

Time base, history and blocks
-----------------------------

Each channel counts its samples in a 30-bit sample time, which starts at 0 with
the first beat of channel 0 after ``rst_n``; beats before it are accepted and
discarded. A sample is counted when it leaves the input buffer to be written,
so a beat that waits in the pin register or the buffer, held or not, is not yet
counted. ``SAMPLE_COUNT`` reads channel 0's count. Every time
that this block compares is a sample time, modulo 2\ :sup:`30`, and a
difference of two times is taken as a signed 30-bit number.

Sample n of channel c is written to history ring n mod 4 at address
{c, n[7:2]}, so the rings hold the last 256 samples of every channel.

Channel c reaches a block boundary when its sample count, after a write, is a
multiple of 128 plus 16c, once the channel has received at least 256 samples
since the time base started. The second condition is a flag of its own, so
blocks continue when the 30-bit count wraps. The block's newest sample is then
N = count - 1, it covers samples N-255 to N, and its first lag time is
t0 = N-255. With the channels interleaved, boundaries fall 16 sample periods
(6,144 cycles) apart.

A block that finds the engine busy waits in order of its boundary. While a
channel has a block that is waiting or loading, that channel's next sample is
not written. The beat waits at the head of the input buffer and holds every
later beat behind it, so the sample link stops, and ``IRQ_STATUS.SAMPLE_STALL``
is set. The stream resumes once the load has read the last ring word. Because
a channel with a waiting block reaches no further boundary, the block queue
holds at most one block of each channel, eight in all.

Spectral arithmetic
-------------------

Word format
~~~~~~~~~~~

A complex word holds I in [15:0] and Q in [31:16], both signed. Samples,
spectra, products and replicas use this format.

Position p of a 256-point buffer lies in work bank ds(p) mod 4, where ds(p) is
the sum of the base-4 digits of p, at bank address {q, p[7:2]} for buffer q.
Buffer 0 holds the block's spectrum; buffers 1 to 3 take the codes' products in
turn (code index i of the block, counted from 0, uses buffer 1 + i mod 3).

Digit reversal rev(p) reverses the four base-4 digits of p. It keeps ds(p), so
a word and its reversed position lie in the same bank.

Twiddle factors
~~~~~~~~~~~~~~~

The quarter-wave table holds C[m] = round(32767 cos(2 pi m / 256)) for m = 0 to
64, rounded to the nearest integer. For an exponent e from 0 to 255, with
quadrant u = e[7:6] and r = e[5:0], the twiddle W(e) = c - j s has

.. list-table::
   :header-rows: 1

   * - u
     - c
     - s
   * - 0
     - C[r]
     - C[64-r]
   * - 1
     - -C[64-r]
     - C[r]
   * - 2
     - -C[r]
     - -C[64-r]
   * - 3
     - C[64-r]
     - -C[r]

so W(e) approximates exp(-j 2 pi e / 256), with real part c and imaginary part
-s.

Transform
~~~~~~~~~

The engine computes a radix-4, decimation-in-time transform in place, on a
buffer that holds its input in digit-reversed order, in four passes s = 0 to
3. Pass s issues 64 butterflies, m = 0 to 63 in order. Butterfly m takes the
base position b obtained by inserting a zero digit at digit position s into
the three base-4 digits of m, the legs p_k = b + k 4\ :sup:`s` for k = 0 to 3,
and the exponent e = (b mod 4\ :sup:`s`) 4\ :sup:`3-s`.

Legs 1 to 3 are multiplied by their twiddles: x'_k = round(x_k W(ke)) for
k = 1 to 3, where a complex product (a + jb)(c + jd) gives ac - bd and ad + bc
exactly, and round(v) = (v + 2\ :sup:`14`) >> 15 with an arithmetic shift. Leg
0 is not multiplied. The results are exact in 17 bits, because the
twiddles have a modulus of at most one. The butterfly then
forms

.. list-table::
   :header-rows: 1

   * - Output
     - Real part
     - Imaginary part
   * - y0
     - x0r + x1r + x2r + x3r
     - x0i + x1i + x2i + x3i
   * - y1
     - x0r + x1i - x2r - x3i
     - x0i - x1r - x2i + x3r
   * - y2
     - x0r - x1r + x2r - x3r
     - x0i - x1i + x2i - x3i
   * - y3
     - x0r - x1i - x2r + x3i
     - x0i + x1r - x2i - x3r

and writes z_k = sat((y_k + 2) >> 2) back to position p_k, where sat limits to
-32767 to 32767. After four passes the buffer holds the 256-point DFT of the
input divided by 256, in natural order.

Block computation
~~~~~~~~~~~~~~~~~

#. Load: sample t0 + i goes to buffer 0 at position rev(i), for i = 0 to 255.
#. Forward transform of buffer 0: S[b] for bins b = 0 to 255.
#. For each code k of the block, in increasing order:

   a. Product: with the replica bin H[b] = REPLICA[k][b] and the shift
      h = ``PRODUCT_SHIFT`` taken at the block start, P[b] = conj(S[b]) H[b],
      that is Pr = Sr Hr + Si Hi and Pi = Sr Hi - Si Hr exactly, then
      P'[b] = sat((P[b] + 2\ :sup:`h-1`) >> h) for h > 0 and sat(P[b]) for
      h = 0. P'[b] is written to the code's buffer at position rev(b).
   b. Inverse transform: the same four passes on the code's buffer. The result
      at position x is the complex conjugate of the correlation at lag x,
      because the transform of conj(S) H is the conjugate of the inverse
      transform of S conj(H), scaled here by 1/256.
   c. Magnitude: for lags x = 0 to 127, read position x and form
      M = I\ :sup:`2` + Q\ :sup:`2`, which is below 2\ :sup:`31`. Lag x has echo
      time t0 + x.

The lags 0 to 127 of the circular correlation are the valid linear lags of a
replica of up to 128 samples. Software must scale the replica spectra, and
choose ``PRODUCT_SHIFT``, so that P' does not saturate for its signals.

Ownership
---------

Windows
~~~~~~~

Each code has two ping slots. The ping scheduler takes an event from its link
when no snapshot is in progress and no earlier event waits, and discards it if
its code is disabled at that moment. An event of an enabled code k with
transmit time T takes a free slot and stores B = T - ``CODE_LEAD[k]``, the
length L = ``CODE_LENGTH[k]``, and the latest depth prediction D_c of every
channel c, all as they stand then. Its window on channel c is the lag times
from S_c = B + D_c up to, not including, E_c = S_c + L. Later predictions and
register writes apply only to later pings.

When both slots of a code are in use, the older window ends on each channel at
the earlier of its own E_c and the newer window's S_c, each taken relative to
the block's t0 (section *Block snapshot*); this is its effective end. Windows
of one code therefore never share a lag.

Owners
~~~~~~

A lag is owned by the one window that holds it with the latest transmit time.
On equal transmit times, the lower code wins. A lag that no window holds has
no owner and gives no record. Only the codes of the block take part; the
windows of other codes are not looked at.

Peaks and slots
~~~~~~~~~~~~~~~

Each code keeps a running peak for each channel: the largest M field
(M[30:3]) among the lags that its current window owned on that channel, and
the first lag time at which it occurred, with a flag that the window owned any
lag. A window closes on channel c in the block of channel c whose last lag
time t0 + 127 is at or after its effective end minus one. It closes after its
last lag, or before the block's first lag when its effective end is at or
before t0. On closing, its peak record is written if it owned a lag, and the
running peak is cleared.

A slot is released once its window has closed on all eight channels. A code's
slots are also released, and its running peaks cleared without a record, at
the start of the first block after the code's enable bit was found clear.

Every channel must keep sending samples while any code is enabled. A window
closes on a channel only in that channel's blocks, so a channel that stops
keeps in use every slot whose window it has not closed. The third ping of such
a code then waits at the scheduler and stops the ping link for every code until
the code is disabled and a block of another channel has started.

Block snapshot
~~~~~~~~~~~~~~

At its start a block takes the enabled codes, ``PRODUCT_SHIFT`` and, for its
channel c, the windows of every slot in use that has not closed on c. It
decides the window bounds relative to t0, which lags each window holds, which
windows close in the block and where, and marks those closes in the slots at
once. The scheduler takes no ping event until this snapshot is done. An
event, a register write or a slot release after the block's start applies
from the next block.

Block sequence and throughput
-----------------------------

The block has two product lanes (``LANES`` = 2). The first synthesis gave
32,685 cells with one lane and 35,677 with two, against the 37,000 planned, so
two lanes are used. Lane j takes bin 2m + j in the same cycle; the two bins lie
in different banks and in different replica macros.

.. list-table::
   :header-rows: 1

   * - Phase of a block
     - One lane
     - Two lanes
   * - leaving the block queue, in the cycle after the newest sample's write
     - 1
     - 1
   * - load of 256 samples, four a cycle, and drain
     - 72
     - 72
   * - forward transform, its start cycle and four passes of 74 cycles
     - 297
     - 297
   * - each code: product of 256 bins, and drain
     - 265
     - 137
   * - each code: inverse transform, its start cycle and four passes
     - 297
     - 297
   * - each code: magnitude of 128 lags
     - 128
     - 128
   * - last lag through the bank read and the magnitude unit
     - 6
     - 6
   * - block with n codes, n from 1 to 4
     - 376 + 690 n
     - 376 + 562 n
   * - block with four codes
     - 3,136
     - 2,624

The phases run one after the other. A transform phase spends its first cycle on
the engine's start and ends with the last cycle of pass 3, so it is one cycle
longer than its four passes. The lags of every code but the last drain from the
magnitude unit during the next code's product phase, so only the last code's
drain adds to the block.

A block's cycle count runs from the cycle in which its newest sample is written
to the cycle in which its last lag has been judged. ``BLOCK_CYCLES`` holds the
last block's count modulo 2\ :sup:`16`, and it must not exceed 3,600 with four
codes while the result stream takes every record at once. The table gives the
count when, in addition, no sample is written during the load. A back-pressured
result stream stretches the magnitude phase, and every sample write during the
load stretches the load by one cycle.

Result queue
~~~~~~~~~~~~

Records wait for the result stream in a queue of 16 entries behind the output
register. No record is formed without a free entry for it. The magnitude unit
reads a lag from its work bank only while the queue has room for every record
still due in the pass: one for each lag read and not yet judged, one for the
new lag, the records already formed or queued in the scheduler, and one peak
record for each window of the pass's code still to close in the block (at
most two, since a code has two slots). The block sequencer sets the pass's
code before its first read, so the first read counts them too.

A window that ended before t0 closes at the start of the pass of its code,
before any lag, and no read reserves room for its peak record. That record
waits in the head of the scheduler's queue until the result queue has a free
entry, and the pass's first read waits behind it, since the reserve counts
the queued record. A held result stream therefore stops the magnitude phase
with the queue full less the pass's reserve, or stops a pass that begins with
a peak record at its start with the queue full. The blocks behind the stalled
one wait in the block queue, and the hold rule stops the sample link.

Pass pipeline
~~~~~~~~~~~~~

The latency from a bank read address to the butterfly's write is fixed at nine
cycles, so a pass takes 64 + 9 + 1 = 74 cycles, and the next pass reads only
after the last write of the previous one.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - read addresses into the pin registers of the banks' port 1
   * - 1
     - the banks sample the addresses at the end of the cycle
   * - 2
     - bank read, data valid after the falling edge, taken by the capture
       register at each bank's read data pins
   * - 3
     - read crossbar to the four butterfly legs, twiddle lookup in parallel
   * - 4
     - three twiddle multiplies, recoding and carry-save tree, with the low six
       columns added to their carry
   * - 5
     - carry-propagate add of columns 6 to 32 with that carry in, and rounding
   * - 6
     - butterfly, first adder level
   * - 7
     - butterfly, second level, scaling and saturation
   * - 8
     - write crossbar to the write registers at the banks' port 0 pins
   * - 9
     - bank write

The table gives release 3.0's pass pipeline and will change with the RTL where
the fast grade's timing work moves a step to another cycle. The latency stays
at nine cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Kit cell
     - Content and address
     - Ports used
   * - History ring
     - 4
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - sample n of channel c in ring n mod 4, at {c, n[7:2]}
     - port 0
   * - Work bank
     - 4
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - four 256-point buffers of 64 words, at {buffer, p[7:2]}
     - port 1 reads, port 0 writes
   * - Replica spectrum
     - 2
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - bin b of code k in macro b mod 2, at {k, b[7:1]}
     - port 0

Each macro sits behind a wrapper that registers its address, controls and
write data right before the pins, and captures read data on the next rising
edge in a register at the read data pins. The macros give read data after the
falling edge, so this path has half a period: 6.51 ns in the standard grade
(5.43 ns in the fast grade) less the access time (derated by 10%, because the
macros' Liberty is typical only), the uncertainty and setup. Each wrapper also holds the macro's clock gate. In ``shift`` every
macro is deselected.

A ring has two users of its port. A sample write takes the port, and the load
waits that cycle. A replica has the lanes and APB as users, and the lanes come
first. With two lanes the lanes read both replicas in each of the first 128
cycles of a product phase, so an APB access waits for at most 128 cycles.
With one lane each replica is free every other cycle, and the access waits for
at most one.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``transform_engine``
     - pass sequencer and address generator, read crossbar, three
       ``complex_multiplier`` with their ``twiddle_rom``, ``radix4_butterfly``,
       write crossbar
   * - ``product_lane``
     - one complex multiplier, conjugate product, shift, rounding and
       saturation; ``LANES`` instances
   * - ``magnitude_unit``
     - I squared plus Q squared in one folded squaring array
   * - ``sample_ingress``
     - input buffer, time base, sample counters, ring writes, block boundaries,
       the hold rule
   * - ``history_ring``
     - four ring wrappers, the write and load port sharing
   * - ``block_sequencer``
     - block queue, phase order, the load, product and magnitude addressing,
       bank port selection, replica port sharing, the cycle counter
   * - ``ping_scheduler``
     - ping and depth intake, slots, block snapshot, ownership, 32 running
       peaks, record forming
   * - ``result_egress``
     - record queue, ``res_tlast``, the result stream
   * - ``apb_bridge``
     - pclk side of the configuration path
   * - ``register_file``
     - clk side of the configuration path, registers, status and interrupt
   * - wrappers
     - ``sram_512x32``, ``sram_256x32``, ``clock_gate`` (around
       ``sky130_fd_sc_hd__sdlclkp_1``), ``sync_2ff``, ``reset_sync``

The complex multipliers use radix-4 (Booth) recoding of one operand and one
carry-save tree for each output part, so that ac - bd is reduced in a single
tree with a single carry-propagate adder, as described for recoded trees in
the survey of simultaneous multiplication techniques. The magnitude unit
uses the folded squaring array from the same survey.

Unit interfaces
~~~~~~~~~~~~~~~

A signal presented in cycle t is sampled by the next rising edge. Latencies
count from the cycle in which an input is presented to the cycle in which the
result can be used.

Every ``clk``-domain unit has ``clk`` and ``rst_n`` (the synchronized core
reset, asserted asynchronously).

``sram_256x32``: ``scan_en``; ``read_enable``, ``read_address[7:0]`` to port
1 and ``read_data[31:0]`` three cycles after the read was presented;
``write_enable``, ``write_address[7:0]``, ``write_data[31:0]`` to port 0. A
read presented at least one cycle after a write of the same address returns
the new word. ``read_data`` holds its value until the next read returns.

``sram_512x32``: ``scan_en``; ``enable``, ``write``, ``address[8:0]``,
``write_data[31:0]``, and ``read_data[31:0]`` three cycles after a read was
presented, held until the next read returns. Port 1 is deselected and tied.

``clock_gate``: ``clk``, ``enable``, ``test_enable``, ``gated_clk``.
``sync_2ff``: ``clk``, ``rst_n``, ``d``, ``q``. ``reset_sync``: ``clk``,
``rst_n_in``, ``test_mode``, ``rst_n_out``.

``complex_multiplier``: ``a_re``, ``a_im``, ``b_re``, ``b_im`` (16 bits
signed), ``addend[32:0]`` (a constant or decoded row added to both parts in
the tree), ``p_re``, ``p_im`` (33 bits, a times b plus the addend), latency 2
with a register after the carry-save tree and one after the adder. The
parameter ``EARLY_BITS`` (default 0, at most ``DROPPED_BITS``) adds the
lowest columns in the tree cycle and registers only their carry, which the
adder takes as its carry in; the transform engine sets it to 6 from release
3.0 on, and the product lanes keep 0.

``twiddle_rom``: ``exponent[7:0]``, ``w_re``, ``w_im`` (16 bits, c and -s),
latency 1.

``radix4_butterfly``: ``x0_re``, ``x0_im`` (16 bits), ``x1_re`` to ``x3_im``
(18 bits), ``y0_re`` to ``y3_im`` (16 bits, scaled and saturated), latency 2.

``magnitude_unit``: ``in_valid``, ``in_word[31:0]``, ``out_valid``,
``magnitude[30:0]``, latency 2.

``product_lane``: ``in_valid``, ``spectrum[31:0]``, ``replica[31:0]``,
``shift[3:0]``, ``out_valid``, ``product[31:0]``, latency 4 from release 3.0
on (3 before). It registers its operands and a copy of the shift beside the
multiplier on the free clock, so the block sequencer's lane operands are its
unregistered outputs, and its own clock gate runs the multiplier and scaling
registers while a product is in flight.

``transform_engine``: ``start``, ``buffer[1:0]``, ``done`` (one cycle, after
the last write of pass 3 has been presented); for each bank b,
``read_enable[b]``, ``read_address[b]``, ``read_data[b]``, ``write_enable[b]``,
``write_address[b]``, ``write_data[b]``. Bank reads have the three-cycle
latency of ``sram_256x32``.

``sample_ingress``: the sample port; ``hold[7:0]`` from the sequencer (channel
c must not be written); ``ring_write``, ``ring_select[1:0]``,
``ring_address[8:0]``, ``ring_data[31:0]``; ``boundary``,
``boundary_channel[2:0]``, ``boundary_time[29:0]`` (t0, in the cycle of the
ring write of the newest sample); ``sample_count[29:0]``, ``started``,
``sample_stall``.

``history_ring``: ``scan_en``; the ring write from ingress (always granted);
``load_request``, ``load_address[8:0]``, ``load_grant`` (low in a cycle with a
ring write), ``load_data[4][31:0]`` three cycles after a grant.

``block_sequencer``: the boundary from ingress and ``hold``; the load port of
``history_ring``; the four bank ports; the engine; the lanes and the magnitude
unit; the replica ports and the APB replica request (``replica_request``,
``replica_write``, ``replica_address[9:0]``, ``replica_write_data``,
``replica_done``, ``replica_read_data``); to the scheduler ``block_start``,
``block_channel``, ``block_time``, ``block_codes[3:0]``, ``pass_start``,
``pass_code[1:0]``, ``lag_valid``, ``lag_offset[6:0]``,
``lag_magnitude[30:0]``, ``pass_end``, ``block_end``; from the scheduler
``lag_ready`` (a magnitude read may be presented); to the register file
``busy``, ``running_codes``, ``running_channel``, ``block_cycles``,
``block_done``; from it ``code_enable`` and ``product_shift``.

``ping_scheduler``: the ping and depth ports (the ping link is registered at
the west edge and carried east by a pipeline with credit return); from the
register file ``code_enable``, ``code_lead[4]``, ``code_length[4]``; the block
and pass signals above; ``lag_ready``; to egress ``record_valid``,
``record[63:0]``, ``record_block_end``; from egress ``space[4:0]``;
``slot_valid[7:0]`` and ``tx_discard`` to the register file.

``result_egress``: the record input above, ``space``, and the result port;
from release 1.4 on also ``peak_sent`` to the register file, the transfer of a
window peak record (``res_tvalid``, ``res_tready`` and ``res_tdata[63]`` at one
edge) registered into a one-cycle pulse beside the output register, so that
``res_tready`` still reaches only registers next to the east-edge pins.

``apb_bridge``: the APB port with ``pclk`` and its synchronized reset;
``request``, ``write``, ``address[12:0]``, ``write_data[31:0]`` to the clk
side; ``acknowledge``, ``read_data[31:0]``, ``error`` from it; ``core_ready``
and ``interrupt`` from the ``clk`` domain, synchronized here.

``register_file``: the clk side of the handshake; the registers; the replica
request to the sequencer; ``core_ready``; ``interrupt``. Its interrupt events
are ``block_done``, ``sample_stall``, ``tx_discard`` and, from release 1.4 on,
``peak_sent`` as bit 3 (``WINDOW_PEAK``), each set in ``IRQ_STATUS`` at the
edge after the event, where a new event wins over a clear in the same cycle
(*Correlator interface*, section *Register map* under *APB3 slave*). From
release 2.2 on, the register file's own refused accesses are a fifth event,
bit 4 (``ACCESS_ERROR``), described below.

Access-error interrupt
~~~~~~~~~~~~~~~~~~~~~~

From release 2.2 on, the register file records every access that it refuses
in ``IRQ_STATUS``, so that software behind an interconnect that does not pass
``pslverr`` on still learns of the refusal.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 8 48

   * - Register
     - Bit
     - Access
     - Reset
     - Content
   * - ``IRQ_STATUS`` (0x010)
     - [4] ``ACCESS_ERROR``
     - W1C
     - 0
     - Set by a refused access. A write of 1 clears it.
   * - ``IRQ_ENABLE`` (0x014)
     - [4]
     - RW
     - 0
     - Enable of ``ACCESS_ERROR`` into ``irq``

An access is refused when it reads or writes a hole, or when it writes a
replica word of a code that is enabled or used by the running block. The bit
is set at the ``clk`` edge that performs the refused access, which is the edge
that also captures the refusal for ``pslverr``, so the bit is set before that
access's ``pready`` rises. In the register file the event is
``perform & (hole | (replica_access & replica_refused))``, a fifth bit of
``irq_event``. In release 2.2 this logic was a patch of the RTL built from
spare cells in the metal masks. From release 3.0 on it is ordinary RTL of the
register file. An access refused while the core is in reset, or in the window
after ``rst_n`` rises in which the register file does not yet perform
accesses, is answered by the bridge alone and does not set the bit. A clear is
itself an access that is performed and not refused, and the slave takes one
access at a time, so a clear and a set never fall in the same cycle.

``irq`` is high while any of bits [4:0] of ``IRQ_STATUS`` is set together with
its bit of ``IRQ_ENABLE``. Bits [31:5] of both registers read as zero (bits
[31:4] up to release 2.1).

``rst_n`` alone clears both bits. ``presetn`` alone keeps them, and ``irq`` is
low while ``presetn`` is low and returns after its release. A refused access
that the ``clk`` side performed before ``presetn`` cut the pclk side sets the
bit, although the master sees no ``pready``. *Correlator interface*, sections
*Register map* and *Resets at the ports*, gives the timing of ``irq`` at the
port.

Floorplan
---------

The outline was fixed by the 48% starting utilization: the standard-cell area
of the scan-inserted netlist as it enters placement, without taps, tree or
repair buffers, over the core area less the macro footprints. From release 3.0
on, the floorplan keeps release 2.1's outline instead of sizing the core from
the netlist, and each netlist is measured against the starting utilization
window in that outline (section *Starting utilization*).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Macro footprints
     - 6 x 683.1 x 416.54 um plus 4 x 479.78 x 397.5 um = 2.470 mm2
   * - Starting cell area (35,494 cells, every flop a scan flop)
     - 0.5245 mm2
   * - Core needed at 48%
     - 2.470 + 0.5245 / 0.48 = 3.563 mm2
   * - Core
     - 2,167.52 x 1,642.88 um = 3.561 mm2, aspect 1.32, utilization 48.08%
   * - Die
     - 2,178.56 x 1,653.76 um, the core 5.5 um inside it on every side

The width is set by the south row: three 512x32 macros (2,049.3 um) and the two
side channels of 64.9 um and 52.9 um, sized at about 3 um for each facing pin.
The north row mirrors it. The bank row takes the same width, with channels of
42.8 um between the banks. The height left between the macro rows goes 45% to
the read band and 55% to the write band, because the read band carries the
ring and bank read buses besides the engine. Every SRAM read capture register is placed
at its data pin, just outside the halo, after global placement, since the
macro's output drives the wire to it alone and has half a period to do so.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north row, flush with the core top
     - rings 0 (FN), 1 and 2 (N), port 0 pins facing south
   * - read band
     - bank and ring read capture, read crossbar, twiddle lookups, the three
       multipliers, butterfly
   * - centre row
     - banks 0 to 3 (N), read data facing north, write port facing south
   * - write band
     - write crossbar and bank write registers, product lanes, magnitude unit,
       scheduler and egress at the east end, ingress at the west end, APB
       bridge and register file above the south channel
   * - south row, flush with the core bottom
     - ring 3 (S), the APB pin channel, replicas 0 and 1 (FS)

Signals route on met1 to met4. The power grid has met1 rails, met4 straps and
met5 straps, with the block's supply pins on met5.

From release 3.1 on, global placement holds every register at its place in
release 3.0's placement stage (run F21) and places the logic round it. The
guide, flow/guide/registers_f21.txt, is written by scripts/place_guide.py from
that stage, which ``make place`` on commit 315200e rebuilds exactly. Free draws
of release 3.1's netlist either failed to route or left the clock tree 0.7 to
1.6 ns wide, because a lane's gated tap had registers placed far from it, while
the guided draw routed clean and its tree closed (run record *Release 3.1
runs*). Registers that the guide does not list are placed freely. In release
3.1 these are the two bits of the block sequencer's pass code, which took a
reset.

Timing exceptions
-----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - both
     - ``rst_n`` and ``presetn``: maximum delay, no hold check
     - Asynchronous assertion; each reaches only its synchronizer in
       ``func``, and every register of its domain in ``shift``.
   * - ``func``
     - ``clk`` to ``pclk`` and back: maximum delay of one ``clk`` period with
       latency ignored, no hold check
     - The clocks are asynchronous. Every crossing is a two-flop synchronizer
       or a word held stable while its request or acknowledge is up.
   * - ``shift``
     - no hold check from a register to the D pin of a scan flop
     - The scan flop's next state is (D and not SCE) or (SCD and SCE), so with
       ``scan_en`` at 1 on SCE the D pin is never captured. Setup on those pins
       stays timed at the shift period, which bounds the paths between the
       clocks. The scan shift check shows every chain shifting through SCD.

Scan and clock gating
---------------------

Full scan has eight chains of equal length within one flop, stitched by
placement after the first global placement. The ``pclk`` flops sit at the head
of one chain, followed by a lockup latch (``sky130_fd_sc_hd__dlxtn_1``). No
chain ends on the first stage of a synchronizer.

Every clock gate is a ``clock_gate`` wrapper with ``scan_en`` on its test
enable, so in ``shift`` every gate passes the clock and every gated register
shifts. Duty is the share of the 311,573 cycles of the workload in which the
enable is high (``make gate-duty``, run record *Clock power*).

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 20 8 12

   * - Instance
     - Group
     - Registers
     - Enable
     - Duty (%)
     - Cell in layout
   * - ``u_ping_scheduler.u_snapshot.u_slot_clock_gate``
     - ping slot storage
     - 1,776
     - ``accept``
     - 0.003
     - ``sdlclkp_4``
   * - ``u_ping_scheduler.u_peak_clock_gate``
     - running peaks (``peak_magnitude``, ``peak_time``)
     - 1,440
     - ``running``
     - 16.356
     - ``sdlclkp_4``
   * - ``gen_lane[0].u_product_lane.u_clock_gate``,
       ``gen_lane[1].u_product_lane.u_clock_gate``
     - product lane pipeline
     - 228 each
     - ``in_valid | operand_valid | tree_valid | sum_valid``
     - not measured
     - ``sdlclkp_4``
   * - ``u_bank_0`` to ``u_bank_3``, ``.u_clock_gate``
     - work bank macro
     - none (two macro clock pins)
     - ``read_select | write_select``
     - not measured
     - ``sdlclkp_4``
   * - ``u_history_ring.u_ring_0`` to ``u_ring_3``, ``.u_clock_gate``
     - history ring macro
     - none (one macro clock pin)
     - ``select``
     - not measured
     - ``sdlclkp_4``
   * - ``u_replica_0``, ``u_replica_1``, ``.u_clock_gate``
     - replica macro
     - none (one macro clock pin)
     - ``select``
     - not measured
     - ``sdlclkp_4``

The RTL instantiates ``sdlclkp_1`` in the wrapper, and the clock tree stage
sizes every gate to ``sdlclkp_4``. The macro wrappers deselect their macros
while ``scan_en`` is high, since the gate then runs the macro clock.

The slot and peak gates were added in release 1.3 for clock power. Run F9's
clock power by level (run record *Clock tree runs*) puts 16.03 mW of its
20.12 mW in the leaf drivers and the level above them, about 1.71 uW for each
of the 9,348 sinks, and these two groups load in 8 and 50,960 cycles of the
workload. Their gates are estimated to save 3.04 and 2.06 mW (run record *Clock
power*). Each enable is every condition under which its registers load;
``peak_owned``, which also clears when a code's pings are cleared, stays on
the free-running clock.

Resets are asynchronous and do not pass through a gate, so a stopped clock
never holds a register out of reset. The gated registers themselves have no
reset: the slot storage, the peak arrays and the lane pipeline are read only
under flags on the free-running clock (``slot_valid``, ``peak_owned`` and the
lanes' valid bits), which ``rst_n`` clears whatever the gates do.

In ``shift`` the scan ports are timed against ``clk`` at 50 ns: ``scan_in``
and ``scan_en`` arrive 10 ns after the clock, and ``scan_out`` must be valid
10 ns before the next edge.

Clock tree
----------

``pclk`` has a small tree of its own near the south channel, built by the tree
builder. ``clk`` is built by script in the clock tree stage
(``flow/clock_structure.tcl``, ``flow/clock_taps.tcl``), and the tree builder
does not touch it. Every register and macro clock pin takes the rising edge of
the port, so every path from ``clk`` to a clock pin passes an even number of
inverters. The sizes below come from the Liberty at ss (run record *Clock
budget*):

* A trunk of ``clkinv_8`` cells runs from the ``clk`` pin (west edge,
  y = 642 um) east along the top of the write band and up the channel between
  banks 1 and 2 to the middle of the core (1,099, 846 um). Each stage is spaced
  by the load that keeps its edge near 0.20 ns at ss: the Liberty gives
  ``clkinv_8`` that edge at about 100 fF, its input takes 21.6 fF, and clock
  wires are counted at 0.25 fF/um, so a stage reaches about 310 um. The 1,303 um
  trunk takes six inverters, or five with spans of about 326 um where that count
  gives the taps the phase that they need. The trunk gives up a stage only while
  its spans stay within a tenth over a stage's reach.
* From the middle, a binary distribution reaches sixteen columns in each band.
  Every edge starts with a ``clkinv_8`` branch driver of its own at its node, so
  that a branch point costs no reach, and every edge of a level gets the
  repeaters of that level's longest, so that every tap sees the same stages. The
  edges into the columns get one repeater at least, so that a column's taps hang
  on a net of their own.
* Taps are ``clkinv_8`` cells of at most 120 registers (``clock_tap_sinks``). A
  column stacks as many taps as keep each within that, in compact groups. The
  registers in the channels of the bank row get taps of their own at their
  registers, one such tap on a column. Each channel tap has an edge of its own
  from the column's parent, with the column's stages, because its inverter input
  and long wire on the column's net would slow the band taps there. A channel
  group of fewer than 16 registers joins its band.
* Below each tap stand exactly two levels: ``clkinv_4`` leaves of at most 10
  registers within 120 um, and ``clkinv_8`` levels that drive four leaves each.
  A ``clkinv_4`` reaches the 0.19 ns aim at about 52 fF and the 0.23 ns limit at
  64 fF, so a leaf takes 10 register clock pins (17 fF) and about 110 um of wire. A
  ``clkinv_8`` reaches 0.19 ns at about 100 fF, so a level drives four leaves
  (83 fF with their wires) and a tap three levels (95 fF), 120 registers in all.
  A leaf of at most 4 registers is a ``clkinv_2`` and a level of at most two
  leaves is a ``clkinv_4``, so that small leaves and levels take about as long
  as full ones (about 0.18 ns at ss) and the sinks of one tap arrive together.
  No ``clkinv_1`` is used: its extracted edges reached 0.3 to 0.4 ns.
* Tap, level and leaf invert three times, so the input of every tap must see
  the port inverted, which sets the count of inverters in the trunk.
* Each register gate of more than 200 registers (the ping slots, the running
  peaks and the two product lanes) stands at the root of a tree of its own,
  built like a band's on the next power of two of taps of at most 120 registers:
  16 taps of 111 registers for the slot gate, 16 of 90 for the peak gate and 2
  of 114 for each product lane gate. The gate drives one ``clkbuf_8`` beside it,
  followed by an inverter where its taps need the phase turned, because an
  ``sdlclkp_4`` that drives two branch inverters reaches a 0.29 ns edge, and a
  gate that drove its root inverter directly reached 0.238 ns once the tree
  stage had split that inverter. Its edge is a ``clkbuf_8`` and ``clkinv_8`` repeaters from the trunk or
  distribution cell whose arrival brings its taps to the latest band tap. A late
  arrival counts three times an early one in that choice, since pads can delay a
  branch but nothing can speed one up.
* The ring and replica gates stand at their one macro pin. A bank gate stands in
  the channel beside its bank, halfway between its two macro pins some 400 um
  apart, and drives a ``clkbuf_8`` root beside it, whose light input keeps the
  gate's edge fast. Each pin has a pair of ``clkinv_8`` of its own, one beside
  the root and one halfway, which keeps the phase and drives those runs within
  the aim. A ``clkbuf_8`` halfway, as in release 1.3, left runs of 240 um whose
  extracted edges reached 0.24 to 0.33 ns, and a row of ``clkbuf_8`` every
  160 um made the branch 0.9 ns long. Each macro gate is fed from the clock cell
  whose arrival brings its pins to the taps' mean.

Once built, every ``clk`` net below the port is marked so that the repairs of
later stages leave it alone. The routing stage's repair had put a ``buf_8`` on
a bank gate's output, which the balance did not see past. Only the ECO stage's
clock rounds change these nets.

On wires estimated with the extraction rules, the stage splits each tree cell
whose edge exceeds 0.17 ns at ss with a copy beside it, and brings the taps into
line with ``clkbuf_8`` pads of about 0.30 ns at ss. A tap that comes early by
half a pad or more gets pads in front of it and of the copies that split its
load, and a second look adds or takes out one pad where the first count missed.
A ``clkbuf_4`` pad is not used, because in front of a tap and its copy (41 fF)
its edge exceeds the 0.21 ns aim.

The estimate reads long clock edges about a fifth short of the extraction, so
the ECO stage (``eco/clock_balance.tcl``, ``eco/clock_slew.tcl``) balances the
tree again on its own extraction at ss, in up to five rounds before the repair
of limits, setup and hold. The stage first measures the tree as the finish stage
left it, with the change scripts applied. Each round then holds back the early
branches inside each tap and macro gate: a level or leaf whose latest sink comes
more than 30 ps before its latest sibling's takes the next smaller inverter or
buffer, one size at a time, while its edge stays under 0.18 ns and its latest
sink no later than that sibling's. The round then measures every tap and macro
gate and moves each towards the smallest span by whole pads, added or taken out,
and by the size of its outer pad (``clkbuf_4`` or ``clkbuf_2`` where its edge
stays under 0.19 ns, offsets of about 0.01 to 0.045 ns). Sizes are judged by the
timer on the stage's own extraction, the cell swapped in place and back. A pad
is too coarse a step for the skew target, so a few taps (eight at most in a
round) are also fed one stage earlier, from the input of the inverter above
them, through an inverter of their own (``clkinv_8``, ``clkinv_4`` or
``clkinv_2``). That gives offsets of about -0.07 to +0.08 ns around each count
of pads. A round whose choice shrinks the measured span by less than 10 ps moves
nothing, since each move disturbs its neighbours by more than the choice knows.
The round then gives every clock driver whose net still leaves a pin over 0.21
ns a copy for the farther half of its loads, or a buffer halfway where it drives
one pin. A driver whose loads are one tap and its copies (a tap's pad) takes
the next larger size instead, up to drive 8, so that the tap and its copies
stay on one net, where the balance measures them together. The round then
counts the inversions to every clock pin, routes the changes, extracts again
and measures the tree. The rounds stop at the first of these:

* A measurement finds no clock pin over 0.21 ns, and a span within 0.33 ns
  (20 ps under the skew target) or less than 5 ps smaller than the previous
  measurement's.
* A round changes no cell, which ends the loop before its routing.
* The fifth round has been measured.

The stage then logs the clock pins still over 0.21 ns, if any. Its log gives
each measurement's insertion (min, mean and max), skew, clock pins over
0.21 ns and nets rerouted.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Budget at ss, 5% derate (run record *Clock budget*)
     - ns
   * - latest sink, in a product lane gate's tree
     - 3.831
   * - the same with 0.30 ns of extraction residue, the most that release
       1.3's extraction added on its longest nets
     - 4.131
   * - insertion target less 0.15 ns of margin
     - 4.35
   * - skew: the balance's largest step between reachable offsets, the
       spread inside a tap and the residue after the last round, against the
       0.35 ns target
     - 0.15 + 0.10 + 0.05 = 0.30

The sign-off allows 150 ps of slew at the clock pins at the typical corner. The
clock network's edges are 1.7 times as slow at the slow corner as at the
typical one, so the SDC limits the slew on every clock path to 0.23 ns, and the
project's clock slew check (``make clock-slew-check``) holds every pin of both
trees (buffers, inverters, clock gates, the lockup latch, register and macro
clock pins) to that limit at all three corners in both modes. The clock
inversion check (``make clock-inversion-check``) fails on any clock pin that
sees an odd count of inversions from its port. A failure of either check always
fails ``make signoff``. The clock target check (``make clock-target-check``)
holds ``clk`` in ``func`` at ss, macro clock pins among the sinks, to insertion
delay at most 4.5 ns at every sink and skew at most 0.35 ns. The run records
*Clock gating runs* and *Release 2.0 runs* give what the structures of release
1.3 and release 2.0 reach against them.

Timing targets
--------------

Setup and hold close at ss, 1.60 V, 100 C with 5% OCV, and hold also at ff,
1.95 V, -40 C, in both modes, with 0.4 ns of setup and 50 ps of hold
uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - samples
     - ``clk``
     - 5.2 ns
     - 5.2 ns
   * - ping events
     - ``clk``
     - 6.5 ns
     - 6.5 ns
   * - depth predictions
     - ``clk``
     - 5.9 ns
     - 5.9 ns
   * - results
     - ``clk``
     - 5.9 ns
     - 5.9 ns
   * - APB
     - ``pclk``
     - 16 ns
     - 16 ns

The budgets apply to both directions of each interface, so the ready outputs
of the input links and ``res_tready`` carry their link's figure. Minimum delays
are 0 ns. Because every data and valid port is registered at its pin, an input
leaves 13.02 - 6.5 - 0.4 = 6.1 ns at worst for the wire and setup in the
standard grade. The one gate between ``res_tready`` and the result output
register's enable leaves 13.02 - 5.9 - 0.4 = 6.7 ns. Section *Fast grade
(release 3.0)* gives the same budgets at the fast clock.

Static IR drop is at most 3% on each rail, counting 8 mW for each 512x32 macro
and 6 mW for each 256x32 macro. Hold buffers stay under 8% of the cell area,
and no netlist holds a banned cell.

Output load
~~~~~~~~~~~

Each output drives the SoC's wire to its first receiver, which is the
neighbour's input buffer or a repeater that the top places near the pin. The
top keeps that wire within 150 um on every edge: a routing channel of up to
100 um and up to 50 um along the edge to the neighbour's pin. West and east
wires run on met3, south wires on met4 with a via down to the met2 pin.

The wire is counted as a bus wire with a neighbour at the routing pitch on
each side, over a full layer below. The kit's max-corner extraction rules,
which time the slow corner, then give 0.262 fF/um on met3 (0.3 um wide at a
0.68 um pitch) and 0.230 fF/um on met4 (0.3 um wide at a 0.92 um pitch). The
receiver is the A pin of ``sky130_fd_sc_hd__buf_4``, 2.4 fF at ss.

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Outputs
     - Wire
     - Load
   * - west
     - decimator, and a repeater towards the transmit sequencer
     - ``smp_tready``, ``tx_ready``
     - 150 um of met3
     - 39.3 + 2.4 = 42 fF
   * - east
     - bottom-detection block
     - ``dp_ready``, ``res_tdata``, ``res_tlast``, ``res_tvalid``,
       ``scan_out``
     - 150 um of met3
     - 39.3 + 2.4 = 42 fF
   * - south
     - APB fabric
     - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - 150 um of met4
     - 34.5 + 2.4 = 37 fF

Every output leaves through a ``sky130_fd_sc_hd__buf_1`` port buffer. At ss
its transition rises by about 18 ps for each fF and reaches the 1.0 ns limit
at 50 fF, about 180 um of met3. Timed with these loads, the finish stage of
run R4 keeps every output within the limit (worst 0.86 ns, against 0.28 ns at
10 fF), and the worst setup slack at an output falls from 4.48 ns to 4.05 ns at
ss. Hold at the outputs only gains.

Fast grade (release 3.0)
------------------------

From release 3.0 on, one layout is signed off at two ``clk`` periods. The
standard grade runs at 76.8 MHz for the 200 kS/s front end, and the fast grade
at 92.16 MHz for an SoC variant with a 240 kS/s front end. Both keep 384
cycles in a sample period, so block boundaries fall 6,144 cycles apart and
every limit in cycles holds for both. Synthesis and layout run against the fast
grade's constraints, and the standard grade then gains about 2.2 ns of setup
margin on the same database. If the utilization window cannot hold a netlist
that meets the fast clock, the fast clock yields, never the window or the
function.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - Standard grade
     - Fast grade
   * - ``clk`` period
     - 13.0208 ns (76.8 MHz)
     - 10.8507 ns (92.16 MHz)
   * - ``pclk`` period, shift period
     - 40 ns, 50 ns
     - 40 ns, 50 ns
   * - Sign-off configuration and design description
     - signoff/pulse_correlator.toml with design.json
     - signoff/pulse_correlator_fast.toml with design_fast.json
   * - ``CLK_PERIOD_NS`` of the ``func`` SDC
     - 13.0208 (the default)
     - 10.8507
   * - ``clk`` to ``pclk`` ratio on the APB crossing
     - 3.07 to 1
     - 3.69 to 1
   * - Setup in ``func`` and ``shift`` at ss, hold at ss, tt and ff
     - closed
     - closed, with the goal ``period_ns`` at most 10.8507
   * - Clock power on the workload
     - at most 17 mW
     - at most 20.4 mW
   * - Total power on the workload
     - at most 131.6 mW
     - at most 143.5 mW
   * - Block with four codes
     - at most 3,600 cycles (46.9 us)
     - at most 3,600 cycles (39.1 us)
   * - ``clk`` insertion and skew at ss
     - at most 4.5 ns and 0.35 ns
     - at most 4.5 ns and 0.35 ns
   * - Clock-path slew, every pin, corner and mode
     - 0.23 ns
     - 0.23 ns
   * - Starting utilization, spares included
     - 47.5% to 48.5%
     - the same database
   * - Static IR drop, each rail
     - at most 3%
     - at most 3%

Every clock pin must still see an even count of inversions from its port. The
pins, pin order, outline, macro placement, power grid, clock structure, scan
plan (eight chains), spare groups and cell list are those of release 2.1.

Constraints
~~~~~~~~~~~

One ``func`` SDC serves both grades. The ``clk`` period and the three figures
derived from it, the maximum delay of ``rst_n`` and of the two crossings
between ``clk`` and ``pclk`` (section *Timing exceptions*), come from the
variable ``CLK_PERIOD_NS``, whose default is 13.0208. The fast configuration
sets it to 10.8507 for ``func``. The ``shift`` SDC serves both grades
unchanged. The ``pclk`` period, the shift period and the port budgets in ns
(section *Timing targets*) stay as they are, because the SoC's wires to the
neighbouring blocks do not get faster with the clock.

The sign-off command passes the first clock of the design description to
every bench run as ``+period_ns``, and its power check needs the workload at
the SDC's period within 1%. The fast configuration therefore reads its own
design description, design_fast.json, which is design.json with the ``clk``
period and target at 10.8507 ns. Every bench run and the power workload then
run at the fast clock, and the APB crossing at its ratio of 3.69 to 1. The goal
``period_ns`` and the mode's variable together bind the fast clock, so neither
can be dropped alone.

Power goals
~~~~~~~~~~~

Sign-off's ``power_mw`` adds the locked macro figures, 72 mW, which do not
scale with the clock. The standard grade's 131.6 mW therefore leaves 59.6 mW
to the cells. The fast grade scales the cells' share and the clock power by the
clock ratio of 1.2:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Goal
     - Standard grade
     - Fast grade
   * - Clock power
     - 17 mW
     - 1.2 x 17 = 20.4 mW
   * - Total power
     - 72 + 59.6 = 131.6 mW
     - 72 + 1.2 x 59.6 = 143.5 mW

Scaling the whole 131.6 mW to 157.9 mW would let the cells take 85.9 mW
instead of 71.5 mW. Release 2.2's 15.10 mW of clock power, scaled by 1.2, is
about 18.1 mW.

Budgets at the fast clock
~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers,
with 0.4 ns of setup uncertainty. At 10.85 ns the ping input leaves the least.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Standard grade
     - Fast grade
   * - Sample input, wire from the west edge to its register
     - 13.02 - 5.2 - 0.4 = 7.42 ns
     - 10.85 - 5.2 - 0.4 = 5.25 ns
   * - Ping input, wire from the west edge to its register
     - 13.02 - 6.5 - 0.4 = 6.12 ns
     - 10.85 - 6.5 - 0.4 = 3.95 ns
   * - Depth input, wire from the east edge to its register
     - 13.02 - 5.9 - 0.4 = 6.72 ns
     - 10.85 - 5.9 - 0.4 = 4.55 ns
   * - Result output, register (or the ``res_tready`` gate) to the east edge
     - 13.02 - 5.9 - 0.4 = 6.72 ns
     - 10.85 - 5.9 - 0.4 = 4.55 ns
   * - SRAM read capture, half a period less the derated access time (0.58 ns
       on the typical view with 10%), uncertainty and setup, left for the wire
       across the halo
     - 6.51 ns, about 5.3 ns
     - 5.43 ns, about 4.2 ns
   * - Clock gate enable paths
     - +5.46 ns
     - about +3.3 ns
   * - Minimum reset length of 160 ns
     - 12.3 cycles
     - 14.7 cycles

The minimum reset length still covers both synchronizers and the bridge
handshake at the fast clock, so it does not change.

Static IR drop is judged with the requirements' per-macro figures (8 mW for
each 512x32 and 6 mW for each 256x32 macro). At the fast clock the macros draw
about 1.2 times those figures. Release 2.1 reads 0.25% against 3%, so the
difference is noted and not budgeted.

The utilization window leaves about 1,060 um2 above release 2.1's 48.40%.
A scan flop without reset saves 5.0 um2, but the slot, peak and lane pipelines
and the multiplier and butterfly pipelines have no reset already, so reset
removal has little left to give.

Fold of release 2.2
~~~~~~~~~~~~~~~~~~~

Release 2.2's RTL, model and testbench patches are applied to rtl/, model/ and
tb/ exactly (commit 3660a42), and the cases are generated again from the model.
The access-error interrupt is ordinary RTL of the register file. The patched
copy, the metal-only stage, the mask comparison and release 2.2's sign-off
configuration leave the build, and commit a4f1b42 rebuilds releases 2.1 and
2.2 (commit 79ac24c rebuilds release 1.4). The design description still holds
the twelve locked runs, the most that the sign-off command takes, so both
configurations list four runs under ``extra_bench``: ``peak_irq``,
``peak_irq_resets``, ``access_error`` and ``access_error_resets``.

Method
~~~~~~

The work starts from a measurement of release 2.2's final database, timed with
the ``func`` SDC at 10.8507 ns on its own extraction at ss. It failed at 976
endpoints in 51 classes by unit and pipeline stage, worst -2.000 ns on the
product lane operands into the lane multipliers. The run record *Release 3.0
runs* holds the table of classes.

Area comes before timing. The folded RTL is synthesized at both periods and
placed in the fixed outline, and the starting utilization is measured before
any RTL change for timing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Netlist
     - Synthesis
     - Starting utilization
   * - Release 2.1
     - 13.0208 ns
     - 48.40%
   * - Folded RTL
     - 13.0208 ns, medium effort, one draw
     - 48.62%
   * - Folded RTL
     - 10.8507 ns, medium effort, one draw
     - 49.15%
   * - Folded RTL
     - 10.8507 ns, high effort, four draws
     - 48.49%

Synthesis runs at high effort over four draws from release 3.0 on. The area
ledger of the release opens from the measured 48.49%, and area is recovered
before any cell is added for timing.

Each class of failing endpoints is then fixed in the RTL at its cause: first
placement and structure, then logic depth, then pipeline depth where latency
is free. The pass pipeline stays at nine cycles, and no useful skew is used. A
trial netlist passes its gate only with a placed worst slack of at least
+0.5 ns at 10.8507 ns, confirmed at the clock tree stage with propagated
clocks before routing. The margin covers the 0.56 to 0.78 ns that earlier
releases lost from placement to sign-off.

The placement draw of release 3.0 was chosen by a seed sweep (``make
draw-sweep``), by the gcell edges short at placement and at the first global
route, and from release 3.1 on its registers guide the placement (section
*Floorplan*). The clock tree
keeps the structure of releases 2.0 and 2.1 (section *Clock tree*), budgeted
again on the new sinks with ``make clock-budget``. The flow's ECO stage closes
setup at 10.8507 ns and hold at ff. It also buffers the ``test_mode`` nets
halfway to any load beyond 200 um, because both modes hold ``test_mode``
constant, so the timer gives those nets no slew and no repair sees them, while
the sign-off command judges their pins. ``make signoff`` builds the one
database and runs both configurations and every project check on it.

``make path-probe`` classes the setup endpoints of a placed or clock tree
stage by unit and pipeline stage, and scripts/path_classes.tcl does the same
on a routed design's extraction. The standard grade must pass every check. A
fast-grade target that three different, well-founded attempts miss stays
listed in signoff/pending with its best figure and cause.

RTL freeze
----------

The RTL was frozen at commit d197aa3, after the first whole sign-off of a routed
layout. The outline is fixed with it: a die of 2,178.56 x 1,653.76 um
(3.603 mm2) and a core of 2,167.52 x 1,642.88 um (3.561 mm2). Release 1.3 changes
the RTL once, at commit 0f3f2f6, by two clock gates and their enables for clock
power (section *Scan and clock gating*). Ports, registers, latencies and the
outline stay as they were, so the sign-off configuration stays too.

Release 1.4 left rtl/ and tb/ at release 1.3. Its window peak interrupt was a
patch applied to a copy of the sources, and its layout an ECO on release 1.3's
routed database with a sign-off configuration of its own. Release 2.0 takes
both patches into rtl/ and tb/ exactly (commit af6c141), so
``IRQ_STATUS.WINDOW_PEAK`` (bit 3) and ``IRQ_ENABLE[3]`` are in the RTL from
release 2.0 on. The interrupt adds three registers, ``peak_sent`` in the result
egress and ``irq_status[3]`` and ``irq_enable[3]`` in the register file. Ports,
pins, pin order, outline and constraints stay those of release 1.3, so the
sign-off configuration stays too, with the two window peak runs added beside
the design description's twelve.

Release 2.1 adds the spare cells and changes no RTL. Release 2.2 left rtl/,
model/ and tb/ at release 2.1 again. Its access-error interrupt was a patch of
the RTL, the model and the testbench, which make applied to a copy, and its
layout a metal-only ECO on release 2.1's routed database, with a sign-off
configuration of its own. Ports, pins, pin order, outline and constraints
stayed those of release 2.1.

Release 3.0 takes release 2.2's three patches into rtl/, model/ and tb/
exactly (commit 3660a42), and the cases are generated again from the model.
``IRQ_STATUS.ACCESS_ERROR`` (bit 4) and ``IRQ_ENABLE[4]`` are therefore in the
RTL of the register file from release 3.0 on. Ports, pins, pin order and
outline stay those of release 2.1. The RTL then changes for the fast grade's
timing only, without a change of function, latency at the ports or
registers (section *Fast grade (release 3.0)*).

Cell list
---------

The restricted library is derived from the installed sky130_fd_sc_hd files at
build time and only removes cells: ``nand4*``, ``nor4*``, ``and4*``, ``or4*``,
``a41o*``, ``a41oi*``, ``o41a*``, ``o41ai*``, ``a2111o*``, ``a2111oi*``,
``o2111a*``, ``o2111ai*``, the delay cells ``dlygate4sd*``, ``dlymetal6s*`` and
``clkdlybuf4s*``, and every cell of drive 16. The same script checks the
netlist of every stage for a banned master.

Spare cells
-----------

From release 2.1 on, the base layers hold 464 spare cells in sixteen groups,
so that a later change of function can be made in the metal masks alone, as
release 2.2 did. The spares are not in the RTL. Release 3.0 keeps the groups,
their plan and their ties, and leaves every spare unused, because the
access-error interrupt that release 2.2 built from spares is now in the RTL. The placement stage creates the groups
after global placement, each at its planned point and before the scan stitch,
and detailed placement legalizes them with the rest of the design. The group
and the bands are set at the end of ``flow/settings.tcl``, and
``flow/spares.tcl`` plans and creates the groups.

Group
~~~~~

A group holds 29 cells of the restricted list, none of them banned, placed
together so that a change finds a register and its gates within a short
route. The buffers serve a metal-only change as repeaters or hold buffers, and
the diodes as its antenna repair, because such a change can add no cell.

.. list-table::
   :header-rows: 1

   * - Kind in the name
     - Master
     - Count
     - Area (um2)
   * - ``sdfrtp``
     - ``sdfrtp_1``, the design's reset scan flop
     - 2
     - 62.56
   * - ``nand2``, ``nor2``
     - ``nand2_1``, ``nor2_1``
     - 4 each
     - 30.03
   * - ``nand3``, ``nor3``
     - ``nand3_1``, ``nor3_1``
     - 1 each
     - 10.01
   * - ``a21oi``, ``o21ai``
     - ``a21oi_1``, ``o21ai_1``
     - 2 each
     - 20.02
   * - ``a22oi``
     - ``a22oi_1``
     - 1
     - 7.51
   * - ``mux2``, ``xor2``
     - ``mux2_1``, ``xor2_1``
     - 2 each
     - 40.04
   * - ``inv``, ``buf``
     - ``inv_2``, ``buf_4``
     - 2 each
     - 22.52
   * - ``tie``
     - ``conb_1``
     - 2
     - 7.51
   * - ``diode``
     - ``diode_2``
     - 2
     - 5.00
   * - group
     -
     - 29
     - 205.20

The sixteen groups take 3,283 um2, 0.6% of the standard-cell area.

Placement
~~~~~~~~~

Eight groups sit in each logic band. The write band runs from the top of the
south row (y = 421.98 um) to the bottom of the banks (647.74 um), and the read
band from the top of the banks (1,045.24 um) to the bottom of the north row
(1,231.78 um). Both span the core's width, from x = 5.52 to 2,173.04 um, cut
into eight pieces of 270.94 um. Group g takes piece g from the west, even
groups in the lower half of the band and odd groups in the upper half. A
group's planned point is the middle of its piece at the middle of its half, and
its planned region is its piece by its half. Every cell of a band therefore has
a group within about 140 um along the band. The flow finds the bands from the
placed macros, and every coordinate below is from the block's origin.

.. list-table::
   :header-rows: 1

   * - Band
     - Group
     - Half
     - Planned point x, y (um)
     - Region x (um)
     - Region y (um)
   * - write
     - 0
     - lower
     - 140.99, 478.42
     - 5.52 to 276.46
     - 421.98 to 534.86
   * - write
     - 1
     - upper
     - 411.93, 591.30
     - 276.46 to 547.40
     - 534.86 to 647.74
   * - write
     - 2
     - lower
     - 682.87, 478.42
     - 547.40 to 818.34
     - 421.98 to 534.86
   * - write
     - 3
     - upper
     - 953.81, 591.30
     - 818.34 to 1,089.28
     - 534.86 to 647.74
   * - write
     - 4
     - lower
     - 1,224.75, 478.42
     - 1,089.28 to 1,360.22
     - 421.98 to 534.86
   * - write
     - 5
     - upper
     - 1,495.69, 591.30
     - 1,360.22 to 1,631.16
     - 534.86 to 647.74
   * - write
     - 6
     - lower
     - 1,766.63, 478.42
     - 1,631.16 to 1,902.10
     - 421.98 to 534.86
   * - write
     - 7
     - upper
     - 2,037.57, 591.30
     - 1,902.10 to 2,173.04
     - 534.86 to 647.74
   * - read
     - 0
     - lower
     - 140.99, 1,091.88
     - 5.52 to 276.46
     - 1,045.24 to 1,138.51
   * - read
     - 1
     - upper
     - 411.93, 1,185.15
     - 276.46 to 547.40
     - 1,138.51 to 1,231.78
   * - read
     - 2
     - lower
     - 682.87, 1,091.88
     - 547.40 to 818.34
     - 1,045.24 to 1,138.51
   * - read
     - 3
     - upper
     - 953.81, 1,185.15
     - 818.34 to 1,089.28
     - 1,138.51 to 1,231.78
   * - read
     - 4
     - lower
     - 1,224.75, 1,091.88
     - 1,089.28 to 1,360.22
     - 1,045.24 to 1,138.51
   * - read
     - 5
     - upper
     - 1,495.69, 1,185.15
     - 1,360.22 to 1,631.16
     - 1,138.51 to 1,231.78
   * - read
     - 6
     - lower
     - 1,766.63, 1,091.88
     - 1,631.16 to 1,902.10
     - 1,045.24 to 1,138.51
   * - read
     - 7
     - upper
     - 2,037.57, 1,185.15
     - 1,902.10 to 2,173.04
     - 1,138.51 to 1,231.78

In the release run F19 (seed 6, release 2.0's netlist) detailed placement
left every group within about 35 by 17 um of its planned point. ``make place``
draws the placed groups over their bands and regions in
``build/layout/2_place_spares.png``.

Names
~~~~~

Every spare instance is named ``spare_<band>_<group>_<kind>_<letter>``, with
the band ``write`` or ``read``, the group 0 to 7, the kind of the group table
and a letter from ``a`` within the kind (for example ``spare_write_3_nand2_c``,
``spare_read_0_sdfrtp_a`` and ``spare_read_0_tie_b``). Tie cell ``a`` of a
group drives ``spare_<band>_<group>_tie_a_low`` and
``spare_<band>_<group>_tie_a_high``, and tie cell ``b`` the two nets named
with ``b``. The flow's exceptions and the checks find the spares by these
names.

Ties
~~~~

Ties are set pin by pin.

.. list-table::
   :header-rows: 1

   * - Cell
     - Pin
     - Connection
   * - register ``a``, ``b``
     - ``D``
     - low net of tie cell ``a`` or ``b``, the register's own letter
   * -
     - ``RESET_B``
     - high net of the same tie cell
   * -
     - ``CLK``
     - ``clk``, on the free-running tree
   * -
     - ``SCE``
     - the scan-enable net
   * -
     - ``SCD``, ``Q``
     - the scan chain, as stitched for every other register
   * - gate, inverter, buffer
     - every input
     - low, on tie cells ``a`` and ``b`` in turn, one gate at a time in the
       order of the group table
   * -
     - output
     - open
   * - tie cell
     - ``LO``, ``HI``
     - its own low and high net
   * - diode
     - ``DIODE``
     - open

Every tied input leaves a defined state. In ``func`` a spare register loads 0
on every edge, and a ``mux2_1`` with ``S`` low passes its low ``A0``. ``SCE``
and ``SCD`` are never tied. With ``SCE`` tied low a register loads ``D`` = 0 in
shift instead of its chain input, so the chain returns only zeros behind it,
and a tied ``SCD`` would cut the chain.

Scan and clock
~~~~~~~~~~~~~~

The 32 spare registers are scan registers like every other, so the eight
chains hold 9,503 registers: seven chains of 1,188 and one of 1,187. A change
that uses a spare register keeps its place in a chain, and the register is
tested with the rest. When the scan stitch keeps the first stage of a
synchronizer off the end of a chain, it passes over the spares by name,
because their tied ``D`` would otherwise mark them as reset synchronizers.

The 32 spare ``CLK`` pins are ordinary sinks of the free-running ``clk`` tree,
so a change that uses a spare register needs no change to the tree. They are
counted like every other sink in the clock balance, the clock inversion,
target and slew checks, and the clock power.

Don't-touch marks
~~~~~~~~~~~~~~~~~

The spare gates, inverters, buffers, tie cells and diodes and the spare tie
nets are marked don't-touch, which puts 432 of the 464 cells under the mark.
The registers carry no mark in any stage's database, because the tree builder
stops on a don't-touch register and the clock balance moves sinks between
leaves. Each repair of slew, capacitance, setup and hold marks them for its own
run and clears the mark after it, since an unheld repair upsized a spare
register that drives a long chain wire.

Every step that edits cells, tie nets or buffers must leave the spares alone.
These are the repairs of slew, capacitance and fanout and the removal of
buffers, hold repair, antenna repair and fill in every stage, and the ECO
stage's local tie repair. The marks keep the repairs and the buffer removal
off the marked cells and nets. The local tie repair gives every load of a tie
net that carries a buffer a tie cell of its own and removes the buffers. Each
spare low tie net carries its group's ``buf_4`` inputs, so the repair skips
the spare tie cells by name. Every stage from placement on reports its spares
in its log, and each must keep all 464 with their ties (*Verification plan*,
section *Spare cells*).

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The spares enter detailed placement with the netlist, so they count in the
starting utilization, which must stay within half a point of 48% of the core
area less the macro footprints (1,090,894 um2), that is between 47.5% and
48.5%. The floorplan check adds the spares from the placed design, since the
floorplan database holds none. From release 3.0 on, the same window holds for
both grades on the one database. The table gives the room that release 2.1
left. Release 3.0's area ledger opens from the measured figure of the folded
netlist (section *Fast grade (release 3.0)*).

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Utilization (%)
   * - starting cells of release 2.0
     - 524,737
     - 48.10
   * - limit of the floorplan check
     - 529,084
     - 48.50
   * - room for spares
     - about 4,300
     - 0.40
   * - sixteen groups
     - 3,283
     - 0.30
   * - starting cells with the spares (run F19)
     - 528,020
     - 48.40

Use in release 2.2
~~~~~~~~~~~~~~~~~~

This section is the history of release 2.2. In release 3.0 the interrupt is
RTL and every spare is unused again, and commit a4f1b42 rebuilds release 2.2.

Release 2.2 built the access-error interrupt (section *Access-error
interrupt*) from group 2 of the write band, the group nearest the register
file. It used 19 of the group's 29 cells: both registers, fifteen logic gates
(one XOR2 among them, wired as an inverter on the group's free high tie) and
both inverters. Its list of used spares named each of them with its role and
the nets that the change connected to its pins, and the spare check applied
the tie rules to every spare that the list did not name.

The two registers hold the status and enable bits. Each keeps its master and
place, its ``CLK`` pin on the same leaf of the ``clk`` tree, and its ``SCD``,
``SCE`` and ``Q`` on its chain, so scan and the clock tree are those of release
2.1. Only two pins of each register move: ``RESET_B`` from the high tie net to
the core reset tree, and ``D`` from the low tie net to the new logic. The used
gates take their inputs from nets that release 2.1 already has in the register
file and the bridge, or from each other.

The group's other ten cells (two NOR2, one MUX2, one XOR2, both buffers,
both diodes and the two tie cells, which still drive the remaining ties) are
connected as in release 2.1, and so are the other fifteen groups. No spare
buffer or diode was needed, because the changed paths meet hold at ff and the
antenna rule without them.
