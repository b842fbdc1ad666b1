Correlator interface
====================

The correlator is seen from outside through four streaming links on ``clk``,
an APB3 slave on ``pclk``, two resets and the scan ports. Samples, ping events
and depth predictions come in on the links, configuration and replica spectra
through APB, and records of owned lags and window peaks leave on the result
stream. The arithmetic and the ownership rules that decide the content of the
records are in *Correlator specification*.

Cycle counts on this page are rising edges of ``clk`` unless they name
``pclk``. A beat is accepted at the rising edge where its valid and ready are
both high, and "the edge that accepts it" is that edge.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 10 54

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     -
     - west
     - Core clock, 76.8 MHz
   * - ``rst_n``
     - in
     - async
     - west
     - Core reset, active low
   * - ``smp_tdata[31:0]``
     - in
     - ``clk``
     - west
     - Baseband sample, I in [15:0] and Q in [31:16], two's complement
   * - ``smp_tid[2:0]``
     - in
     - ``clk``
     - west
     - Channel of the sample
   * - ``smp_tvalid``
     - in
     - ``clk``
     - west
     - Sample valid
   * - ``smp_tready``
     - out
     - ``clk``
     - west
     - Sample ready
   * - ``tx_data[31:0]``
     - in
     - ``clk``
     - west
     - Ping event: code in [31:30], transmit time in [29:0]
   * - ``tx_valid``
     - in
     - ``clk``
     - west
     - Ping event valid
   * - ``tx_ready``
     - out
     - ``clk``
     - west
     - Ping event ready
   * - ``dp_data[31:0]``
     - in
     - ``clk``
     - east
     - Depth prediction: channel in [31:29], round-trip delay in [19:0]
   * - ``dp_valid``
     - in
     - ``clk``
     - east
     - Depth prediction valid
   * - ``dp_ready``
     - out
     - ``clk``
     - east
     - Depth prediction ready
   * - ``res_tdata[63:0]``
     - out
     - ``clk``
     - east
     - Result record
   * - ``res_tlast``
     - out
     - ``clk``
     - east
     - Last record of a block
   * - ``res_tvalid``
     - out
     - ``clk``
     - east
     - Result valid
   * - ``res_tready``
     - in
     - ``clk``
     - east
     - Result ready
   * - ``pclk``
     - in
     -
     - south
     - APB clock, 25 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - south
     - APB reset, active low
   * - ``paddr[12:0]``
     - in
     - ``pclk``
     - south
     - Byte address. Bits [1:0] are ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - ``pclk``
     - south
     - APB3 controls
   * - ``pwdata[31:0]``
     - in
     - ``pclk``
     - south
     - Write data
   * - ``prdata[31:0]``
     - out
     - ``pclk``
     - south
     - Read data, zero outside the completing cycle of a read
   * - ``pready``
     - out
     - ``pclk``
     - south
     - Transfer complete
   * - ``pslverr``
     - out
     - ``pclk``
     - south
     - Transfer refused
   * - ``irq``
     - out
     - ``pclk``
     - south
     - Interrupt, active high, level
   * - ``test_mode``
     - in
     - static
     - west
     - Test mode, bypasses both reset synchronizers. Tie low in use
   * - ``scan_en``
     - in
     - ``clk``
     - west
     - Scan shift enable. Tie low in use
   * - ``scan_in[7:0]``
     - in
     - ``clk``
     - west
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - ``clk``
     - east
     - Scan chain outputs

Every data and valid input of a link is registered at its pin, and every
output comes from a register. ``res_tready`` is the exception. It drives the
result output register's enable through one gate, and the result queue's read
pointer through a few more, because a registered copy would lose or repeat a
beat when the ready drops for one cycle. The timing budgets of the ports are
listed under *Timing targets* in the specification.

Streaming links
---------------

All four links transfer a beat at a rising edge of ``clk`` where valid and
ready are both high. Valid never waits for ready, and a source must hold its
data stable while valid is high and ready is low. A ready output can fall
while valid is low.

``smp_tready`` and ``tx_ready`` are registered, and each counts a beat as
arriving in every cycle in which it is high. Each therefore falls for one
cycle in the second cycle after an accepted beat, if it was high in the cycle
between.

Samples
~~~~~~~

While nothing is held back, ``smp_tready`` is low in a cycle exactly when it
was high in the cycle before and a beat was accepted in the cycle before that.
With ``smp_tvalid`` held high, the link takes two beats in every three cycles.

Beats accepted before the first beat of channel 0 after ``rst_n`` are
discarded. That first beat is sample 0 of channel 0, and every other channel
counts its samples from its first beat after it. The sample time of a channel
is the number of samples accepted on that channel before the sample, modulo
2\ :sup:`30`. ``SAMPLE_COUNT`` reads channel 0's count.

A channel reaches a block boundary with a sample as described under *Time
base, history and blocks* in the specification, and that sample is the
block's newest. From the boundary until the block has read its 256 samples
from the history rings, no sample of the same channel is written. Such a beat
is held at the head of a two-beat input buffer, and every later beat waits
behind it whatever its channel. The buffer takes one more beat at most, and
``smp_tready`` stays low from then until the hold ends.
``IRQ_STATUS.SAMPLE_STALL`` is set once for every beat that is held. No
accepted sample is ever dropped after the time base has started.

Ping events
~~~~~~~~~~~

A ping event carries the code in [31:30] and the transmit time in [29:0], in
sample times of the block's own time base. The link holds up to three events:
two in the buffer at the west pins and one on its way to, or waiting at, the
ping scheduler at the east end. The link brings the scheduler one event at a
time, so the scheduler takes an event four cycles after the edge that accepts
it or five cycles after it took the event before, whichever is later, unless it
is busy. When the scheduler takes events at once, back-to-back events are
accepted at edges 0, 1, 3, 8, 13 and then every five cycles. While the
scheduler holds an event back, the link takes two more and then keeps
``tx_ready`` low until the scheduler takes one. While the link holds no event,
``tx_ready`` is high in every cycle.

The scheduler is busy while a block's window snapshot runs and while an earlier
event waits for a slot. The snapshot takes the 92 edges after the edge at which
the block starts, so the first event after it is taken at the 93rd edge. It
begins only once the scheduler has written the records of the block before. A
block that starts in the cycle after the previous block ends therefore waits up
to two cycles more when that block's last lags close windows. A block that
starts during the snapshot of a block without codes waits for that snapshot to
end before its own begins.

The scheduler judges an event against ``CODE_ENABLE`` as it stands in the
cycle it takes the event. An event of a disabled code is discarded and sets
``IRQ_STATUS.TX_DISCARD``. An event of an enabled code takes slot 0 of the
code if it is free, otherwise slot 1, and stores the code's lead and length
and every channel's latest depth prediction as they stand then. When both
slots of the code are in use, the event waits at the scheduler and is looked
at again only after the next block's snapshot. It then takes a slot that the
snapshot released, is discarded if its code is disabled by then, or waits for
the next block.

A ping takes part in a block if the scheduler took it no later than the cycle
in which the block starts. With the scheduler free and the engine idle, a ping
accepted at or before the edge that accepts the block's newest sample takes
part, and a ping accepted one cycle later does not.

Depth predictions
~~~~~~~~~~~~~~~~~

A depth prediction carries the channel in [31:29] and the predicted
round-trip delay, in sample periods, in [19:0]. Bits [28:20] are ignored.
``dp_ready`` is high whenever the core is out of reset, so every prediction is
accepted in the cycle it is offered. It replaces that channel's latest
prediction at the next edge, and a later prediction for the same channel
replaces it in turn.

A prediction only affects pings that the scheduler takes later. A ping takes
every prediction accepted before it, together with it, or up to two cycles
after it. A prediction accepted three or more cycles after a ping reaches that
ping only if the scheduler held the ping back, so you must not rely on either
outcome there. Windows that exist, and the blocks that use them, never change.

Results
~~~~~~~

Every record is one 64-bit beat. ``res_tlast`` is high on the last record that
a block produces. A block that owns no lag and closes no window produces no
record. Records leave in the order in which the block produces them (see
*Record order*). While ``res_tvalid`` is high and ``res_tready`` low, the beat
stays on the port unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Content
   * - [63]
     - ``kind``
     - 0 for a lag record, 1 for a window peak record
   * - [62:61]
     - ``code``
     - Code that owns the lag, or whose window closed
   * - [60:58]
     - ``channel``
     - Channel of the block
   * - [57:28]
     - ``time``
     - Echo time of the lag, or of the window's peak lag
   * - [27:0]
     - ``magnitude``
     - Bits [30:3] of the squared magnitude of the lag, or of the peak

Behind the output register the result queue holds 16 records, and no record
is formed without room in it. The magnitude unit reads a lag only while the
queue has room for every record that the lags already read can still give,
for this lag's record, and for one peak record for each window of the pass's
code still to close in the block. The peak record of a window that ended
before the block's t0 comes at the start of its code's pass, and it waits
until the queue has a free entry. While ``res_tready`` is low, the block
therefore goes on until the queue is full less the pass's reserve, or full at
the start of a pass that begins with such a peak record, and then waits.
Nothing is lost or reordered, and the block ends later by the time it
waited.

Record order
~~~~~~~~~~~~

A block processes its codes in increasing code order. For each code it walks
the lags from the block's first to its last. Before the first lag it writes the
peak record of every window of the code that ended before the block's first lag
and is still open on the channel, older window first. After each lag it writes
the lag record, if the code owns the lag, and then the peak record of the
code's window whose last lag this was, if one ends there. A peak record is
written only for a window that owned at least one lag on the channel.

Blocks
------

A block starts when it leaves the block queue. That is at the fourth edge after
the edge that accepts its newest sample, when the beat is written at once and
no other block runs, and otherwise in the cycle after the previous block ends.
Blocks start in the order of their boundaries, and the queue holds at most one
waiting block of each channel. At its start a block takes ``CODE_ENABLE``,
``PRODUCT_SHIFT`` and the windows of the ping slots, and it keeps them to its
end. ``STATUS.BUSY`` is high from its start to its end. In the cycle in which
a block leaves the queue, ``BUSY`` still reads 0 and ``BLOCK_CHANNEL`` still
shows the previous block, so between back-to-back blocks ``BUSY`` is low for
one cycle.

A block computes every code enabled at its start, whether or not the code has
a window. A block that starts with no code enabled only releases every ping
slot and ends at once, but its snapshot keeps the ping scheduler busy as for
any block (see *Ping events*). Every block, with or without codes, sets
``IRQ_STATUS.BLOCK_DONE`` when it ends and loads ``BLOCK_CYCLES``. The count
runs from the ring write of the newest sample, three cycles after the edge
that accepts it when the beat is written at once, to the cycle in which the
last lag has been judged. It includes any wait in the queue, any sample write
that delays the load, and any wait for the result stream, and it counts modulo
2\ :sup:`16`.

APB3 slave
----------

The slave follows APB3 with wait states and ignores ``penable``. It takes one
access at a time, and accesses may follow each other back to back. Every
access takes at least three ``pclk`` cycles in the access phase, because it
crosses to ``clk`` and back. The access is performed once in the ``clk``
domain, at some cycle after its setup phase begins and before ``pready``
rises, so a write has taken effect when ``pready`` rises. An access is
refused, that is answered with ``pslverr`` high and ``prdata`` of zero, when
the core is in reset, when it addresses a hole in the map, or when it writes a
replica word of a code that is enabled or used by the running block. A refused
access changes no register and no replica word. From release 2.2 on, a hole
access or refused replica write sets ``IRQ_STATUS.ACCESS_ERROR``, and that is
its only effect. An access refused because the core is in reset sets nothing.
Writes to read-only registers are ignored without error.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - Offset
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CODE_ENABLE``
     - RW
     - 0
     - [3:0] one enable bit for each code
   * - 0x004
     - ``PRODUCT_SHIFT``
     - RW
     - 15
     - [3:0] right shift applied to each spectral product
   * - 0x008
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - [29:0] samples of channel 0 that have left the input buffer since the
       time base started. A beat in the pin register or the buffer, held or
       not, is not yet counted
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - see the table below
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - 0
     - see the table below
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0] one enable for each ``IRQ_STATUS`` bit (bit 3 from release 1.4 on,
       bit 4 from release 2.2 on)
   * - 0x018
     - ``BLOCK_CYCLES``
     - RO
     - 0
     - [15:0] cycles of the last block that ended (see *Blocks*)
   * - 0x01C
     - ``BLOCK_CYCLES_MAX``
     - RO, write clears
     - 0
     - [15:0] largest ``BLOCK_CYCLES`` since reset or the last write
   * - 0x040 + 8k
     - ``CODE_LEAD[k]``
     - RW
     - 0
     - [15:0] lead of code k's window, in sample periods
   * - 0x044 + 8k
     - ``CODE_LENGTH[k]``
     - RW
     - 0
     - [15:0] length of code k's window, in sample periods
   * - 0x1000 + 4(256k + b)
     - ``REPLICA[k][b]``
     - RW
     - undefined
     - Bin b of code k's replica spectrum, I in [15:0], Q in [31:16]

All other word addresses below 0x1000 are holes. Unused bits read as zero.

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Content
   * - [0]
     - ``BUSY``
     - A block is running (see *Blocks* for the cycle between back-to-back
       blocks)
   * - [1]
     - ``STARTED``
     - The time base has started
   * - [5:2]
     - ``BLOCK_CODES``
     - Codes of the running block, zero while none runs
   * - [8:6]
     - ``BLOCK_CHANNEL``
     - Channel of the running block, or of the last block while none runs
   * - [16:9]
     - ``SLOT_VALID``
     - Ping slots in use, bit 2k + s for slot s of code k

.. list-table:: ``IRQ_STATUS``
   :header-rows: 1
   :widths: 12 22 66

   * - Bit
     - Field
     - Set when
   * - [0]
     - ``BLOCK_DONE``
     - a block ends, also one that started with no code enabled
   * - [1]
     - ``SAMPLE_STALL``
     - a sample beat is held back by the hold rule, once for each beat
   * - [2]
     - ``TX_DISCARD``
     - the scheduler discards a ping event of a disabled code
   * - [3]
     - ``WINDOW_PEAK``
     - a window peak record (bit 63 of the beat, ``kind`` = 1) is transferred
       on the result stream, that is at a ``clk`` edge with ``res_tvalid`` and
       ``res_tready`` both high; once for each such record, never for a lag
       record. From release 1.4 on; in earlier releases the bit reads as zero
   * - [4]
     - ``ACCESS_ERROR``
     - the register file performs an access that it refuses: a read or write
       of a hole, or a write of a replica word of a code that is enabled or
       used by the running block. From release 2.2 on; in earlier releases
       the bit reads as zero

Bits [31:5] of ``IRQ_STATUS`` and ``IRQ_ENABLE`` read as zero, and writes to
them have no effect. Before release 2.2 this holds for bits [31:4].

Bits [2:0] are set at the ``clk`` edge after their event. ``WINDOW_PEAK`` is
set at the second ``clk`` edge counted from the edge that transfers the peak
record: that edge registers the transfer into a one-cycle pulse beside the
result egress's output register, and the register file sets the bit at the
next edge. A peak record held on the port under backpressure sets the bit once,
at the edge after the edge that finally takes it, and never before.

``ACCESS_ERROR`` is set at the ``clk`` edge that performs the refused access,
the same edge that captures the refusal for ``pslverr``, so it is set before
that access's ``pready`` rises and every later access sees it. These do not
set it:

* An access that is performed and not refused, whatever its address and data.
  A write to a read-only register and a replica read of a running code are
  such accesses.
* An access refused while the core is in reset, or in the window after
  ``rst_n`` rises in which the register file does not yet perform accesses
  (see *Resets at the ports*). The bridge answers it without reaching the
  register file.

A write of 1 to bit 4 clears it. The clear is itself an access that is
performed and not refused, and the slave takes one access at a time, so a
clear and a new ``ACCESS_ERROR`` never fall in one ``clk`` cycle.

``irq`` is high while any ``IRQ_STATUS`` bit is set together with its enable
bit. It follows a change of either register after one ``clk`` cycle and two
``pclk`` edges, so for ``WINDOW_PEAK`` with ``IRQ_ENABLE[3]`` set, ``irq``
rises one ``clk`` cycle and two ``pclk`` edges after the bit is set. For
``ACCESS_ERROR`` with ``IRQ_ENABLE[4]`` set, ``irq`` rises within one ``pclk``
cycle of the refused access's ``pready``, and either may come first.

No register has a side effect on read. Two have one on write:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Write
   * - ``IRQ_STATUS``
     - Every bit written as 1 is cleared. Bits written as 0 are kept.
   * - ``BLOCK_CYCLES_MAX``
     - The register is cleared, whatever the data.

Resets at the ports
-------------------

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own clock. It must be held low for at least the length
given under *Minimum reset lengths* in the specification, with both clocks
running. The two resets may overlap in any way and be released in either
order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - What the ports show
   * - ``rst_n`` falls
     - ``smp_tready``, ``tx_ready``, ``dp_ready`` and ``res_tvalid`` fall at
       once, before the next edge of ``clk``.
   * - ``rst_n`` low
     - No link takes or gives a beat. Every APB access that starts completes
       with ``pslverr`` high, ``prdata`` zero and no effect, and sets no
       ``ACCESS_ERROR``. ``irq`` falls within two ``pclk`` edges. After a
       ``presetn`` release, though, the slave takes an access only from the
       third ``pclk`` edge and judges the core's reset state at that edge. An
       access whose setup phase began earlier, while ``rst_n`` was low, is
       therefore performed normally if the core has left reset by then, three
       ``clk`` edges after ``rst_n`` rises.
   * - ``rst_n`` rises
     - ``tx_ready`` and ``dp_ready`` rise at the third edge after it,
       ``smp_tready`` at the fourth. An APB access whose setup phase begins
       within four ``pclk`` cycles after it may still be refused with
       ``pslverr`` and no effect, and then sets no ``ACCESS_ERROR``. Later
       accesses are performed.
   * - ``presetn`` low
     - ``pready``, ``pslverr`` and ``irq`` are low. An access in progress is
       dropped without ``pready``. ``IRQ_STATUS`` and ``IRQ_ENABLE`` keep
       their bits.
   * - ``presetn`` rises
     - The slave takes accesses again from the third ``pclk`` edge after the
       release, once its synchronizer has released. While the core is out of
       reset, the first access after it completes normally. ``irq`` shows the
       interrupt again at the fourth ``pclk`` edge after the release, because
       its synchronizer is reset by the synchronized ``presetn``.

What each reset clears inside the block, and why the replicas are left
undefined, is given under *What each reset does* in the specification.

Where requests meet
-------------------

The tables give the outcome wherever two requests can meet on one address or
resource. The work banks, the transform engine, the product lanes and the
magnitude unit have no user outside the block sequencer, which runs one block
at a time, so no request from the ports reaches them.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Sample write and block load on one history ring
     - The sample write takes the ring in that cycle and the load waits one
       cycle. Both complete, and the block's ``BLOCK_CYCLES`` grows by one
       for every sample written during its load. The write is of another
       channel, because the block's own channel is held until its load ends.
   * - Sample write and an APB replica access
     - They use different macros and do not meet.
   * - APB replica read and the product lanes on one replica macro
     - The lanes go first. With two lanes both replica macros are read in
       each of the first 128 cycles of a product phase, and with one lane
       each macro in every other cycle. The access waits with ``pready`` low
       for at most 128 cycles of ``clk`` with two lanes and 1 with one lane,
       then returns the stored word, also of a code that the lanes are reading.
   * - APB replica write and the product lanes
     - A write to a code that is enabled, or in the running block's
       ``BLOCK_CODES``, is refused with ``pslverr`` and the word is unchanged.
       The check is made when the access is performed, and the refusal sets
       ``ACCESS_ERROR`` (from release 2.2 on). Any other write waits
       behind the lanes as a read does and is then performed.

Ping scheduler and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Ping event and a write that disables its code
     - The event is judged when the scheduler takes it. An event accepted
       after the write's ``pready`` is discarded. An event accepted earlier
       meets either value, whichever stands when the scheduler takes it. A
       slot already taken stays until the start of the next block, which
       releases every slot of a code disabled at that start and clears its
       running peaks without a record.
   * - Write that enables a code while its event is pending
     - An event still in the link, or waiting for a slot, is judged against
       the new value when the scheduler takes it, so it takes a slot. An event
       that the scheduler took before the write was performed stays
       discarded.
   * - Event waiting for a slot and later events
     - Later events wait behind it, whatever their code. Once the link holds
       three events, ``tx_ready`` stays low.
   * - Ping event and a block start
     - See *Ping events*. A ping taken after the start takes part from the
       next block.
   * - Depth prediction and a ping
     - See *Depth predictions*.
   * - Depth prediction for a channel whose block is in flight
     - The block, and every window that exists, keep their depths. The
       prediction applies to pings that the scheduler takes later.
   * - Two windows that hold one lag
     - The window with the later transmit time owns the lag. On equal times
       the lower code wins.
   * - New ping of a code whose older window is still open
     - The older window ends at the earlier of its own end and the new
       window's start, on every channel.
   * - Write of ``CODE_ENABLE`` or ``PRODUCT_SHIFT`` and a block start
     - The block takes the value that stands at its start, and a block that
       waits in the queue starts in the cycle after the previous block ends
       (see *Blocks*). A write whose ``pready`` comes before the block starts
       reaches it, as does every write whose ``pready`` comes before the edge
       that accepts the block's newest sample. A write whose setup phase
       begins after the block starts reaches the next block only. Between the
       two, either outcome can occur.
   * - Write of ``CODE_LEAD[k]`` or ``CODE_LENGTH[k]`` and a ping of code k
     - The ping keeps the values that stand when the scheduler takes it.
       Windows that exist never change.

Result stream
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - ``res_tready`` low and the magnitude unit
     - The magnitude phase stops reading lags while the result queue lacks
       room (see *Results*) and goes on as the stream drains.
   * - ``res_tready`` low and the block timing
     - The running block ends later, and so do the blocks that wait behind
       it. Blocks queue, one for each channel at most, and a channel with a
       waiting block holds the sample link (see *Samples*). ``BLOCK_CYCLES``
       includes the wait, so it can exceed the 3,600-cycle bound, which holds
       only while the stream takes every record at once.
   * - ``res_tready`` low and ``rst_n``
     - The records on the port and in the queue are lost.

Registers with side effects
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - ``IRQ_STATUS`` clear and a new event of the same bit
     - In one ``clk`` cycle the event wins, and the bit stays set. An event
       before the write's setup phase is cleared, one after its ``pready`` is
       kept, and one during the access can be either.
   * - ``IRQ_STATUS.WINDOW_PEAK`` clear and a peak record on the result
       stream
     - The event is the registered transfer, one ``clk`` cycle after the edge
       that takes the record. A clear performed in that cycle meets the event
       and the event wins, so the bit stays set. A clear performed in the
       cycle of the transfer itself is also overridden, since the bit is set
       one edge later. A clear performed two or more cycles after the transfer
       clears the bit.
   * - ``IRQ_STATUS.ACCESS_ERROR`` clear and a refused access
     - They are two APB accesses and never meet in one ``clk`` cycle. A
       refused access performed before the clear is cleared by it, and one
       performed after it sets the bit again.
   * - Write of ``BLOCK_CYCLES_MAX`` and a block ending
     - In one ``clk`` cycle the register takes the ending block's figure. A
       block that ends during the access leaves either its figure or zero.
   * - Read of any register and the event that changes it
     - The read returns the value in the ``clk`` cycle in which it is
       performed, and changes nothing.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - ``rst_n`` alone in the middle of traffic
     - The ``clk`` domain is cleared as *What each reset does* in the
       specification lists, ``IRQ_STATUS`` and ``IRQ_ENABLE`` with all their
       bits, ``WINDOW_PEAK``, ``ACCESS_ERROR`` and their enables among them,
       and the registered peak transfer, so a record taken in the last cycle
       before the reset sets no bit. Samples and ping events accepted but not
       yet used are lost, the running and waiting blocks give no further record,
       and the records in the queue and on the port are lost. After the
       release you must load the replicas, configure and enable the codes
       again, and realign the transmit sequencer to ``SAMPLE_COUNT``.
   * - ``rst_n`` alone during an APB access
     - The access completes with ``pslverr`` if the core was in reset before
       it was performed. If it was performed first, it completes normally or
       with ``pslverr``, and the reset clears what it wrote, or leaves the
       replica undefined, and clears the ``ACCESS_ERROR`` that a refused
       access set. It never takes effect after the reset.
   * - ``presetn`` alone in the middle of traffic
     - Only the ``pclk`` side of the bridge is cleared. Configuration,
       replicas, interrupts, links and blocks go on untouched:
       ``IRQ_STATUS`` and ``IRQ_ENABLE`` keep every bit, ``WINDOW_PEAK``,
       ``ACCESS_ERROR`` and their enables among them, and peak records
       transferred meanwhile still set ``WINDOW_PEAK``. ``irq`` is low while
       ``presetn`` is low and shows the interrupt again at the fourth ``pclk``
       edge after its release.
   * - ``presetn`` alone during an APB access
     - The master sees no ``pready``. The access takes effect once or not at
       all, including a replica access that waits behind the lanes, and never
       after a later access. A refused access that the register file
       performed before ``presetn`` cut the ``pclk`` side sets
       ``ACCESS_ERROR``, although the master sees neither ``pready`` nor
       ``pslverr``.
   * - Both resets, together or overlapping
     - Each has its own effect above, in any order.
   * - An APB access in the first cycle after a reset
     - After ``presetn`` it completes normally. After ``rst_n`` it completes
       normally, or with ``pslverr`` and no effect, ``ACCESS_ERROR``
       included.
