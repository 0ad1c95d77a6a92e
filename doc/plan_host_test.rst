Host side and test logic
========================

These notes add to the plan what the frame queue, the SPI host interface, the
TAP and the march test do cycle by cycle. They are what the unit benches and
the top-level bench check against. Pins and registers stay as the interface
note gives them.

Frame queue
-----------

Commit requests
~~~~~~~~~~~~~~~

A commit_valid pulse stores the context and both header words in an
eight-entry request queue. Requests are served in the order they came. A
context stays busy until its commit is done, so at most eight requests can be
outstanding, and the demodulator must not send a second commit for a context
before commit_done names it. Each entry is written through its own clock gate,
so the 536 storage flops need no load multiplexer.

The demodulator may pulse commit_valid in the same cycle as the frame's last
staging write, never earlier, and must not write that context's staging words
again before commit_done.

Commit engine
~~~~~~~~~~~~~

The engine runs on a gated clock that stops while it is idle and the request
queue is empty. For a record of W = 2 + ceil(length / 4) words it goes through
these states:

=====  ======  =================================================================
state  cycles  work
=====  ======  =================================================================
IDLE   1       a request is waiting
ROOM   1 +     waits until W is no more than 512 less the visible words
COPY   W       writes header 0, header 1 and the payload to consecutive FIFO
               words behind the visible ones
DONE   1       pulses commit_done and frame_pulse, adds W to the visible words
=====  ======  =================================================================

With room free and no request ahead, commit_done comes W + 3 cycles after
commit_valid. In COPY cycle c the engine reads staging word c (for c below
the payload length) on queue0 port B, and writes FIFO word c on queue1 port
A. The staging word lands in the capture register two cycles later, which is
exactly the cycle in which it is written behind the two header words. Bytes
of the last word past the frame's length are cleared, because staging still
holds an earlier frame's bytes there.

The engine writes only above the visible words and the host reads only
visible words, so the two ports of queue1 never meet on one address.

Read interface
~~~~~~~~~~~~~~

The host side reads the FIFO through these clk signals.

============  =====  ================================================================
signal        from   meaning
============  =====  ================================================================
fifo_words    fq     whole visible words (0 to 512), registered; it rises by W in the
                     cycle after DONE and falls by 1 in the cycle after fifo_pop
fifo_rd_en    spi    read one word on queue1 port B this cycle
fifo_rd_next  spi    with fifo_rd_en, 0 reads the head word and 1 the word after it
fifo_rd_data  fq     the queue1 capture register, valid in the second cycle after
                     fifo_rd_en (the same register as queue1_dout)
fifo_pop      spi    pulse: the head word has been sent in full and is freed
============  =====  ================================================================

The host side asks only for visible words. fifo_rd_en and fifo_pop come from
flops, and the read address is the head pointer plus fifo_rd_next.

Host side
---------

SPI shift domain
~~~~~~~~~~~~~~~~

The shift logic runs on spi_sclk. Every rising edge samples MOSI, and the
eighth edge of a byte does the following at once:

- the byte goes to rx_byte with rx_first (set for the command) and rx_toggle
  flips,
- the output shifter loads tx_byte if the synchronized tx_toggle has changed
  since the last boundary, and 0 otherwise,
- the byte count advances, and after the command byte the read bit is kept.

MISO is the shifter's top bit, forced to 0 during the command and second
bytes and for the whole of a write transfer. The bit count, shifters, byte
count and read bit are reset while spi_cs_n is high. rx_byte, rx_first,
rx_toggle and the tx_toggle synchronizer are not, so the last byte of a
transfer still reaches clk when spi_cs_n rises right after its eighth edge.

Two resets serve the SPI domain:

============  ===================================  =====================================
reset         asserted                             released
============  ===================================  =====================================
domain        while the clk flag spi_enable is 0   when spi_enable sets, which happens
                                                   only while spi_cs_n is seen high
shift state   as above, or while spi_cs_n is high  on the fall of spi_cs_n
============  ===================================  =====================================

spi_enable is cleared by rst_n and set once the synchronized spi_cs_n is
high. In test mode both resets are rst_n_pad.

Byte handling on clk
~~~~~~~~~~~~~~~~~~~~

A change of the synchronized rx_toggle starts a six-step sequence:

1. Decode. A command byte sets the address and direction. A write byte is
   written to the current address. A read byte first removes the queue byte
   that has just been sent, if the byte on MISO came from the queue.
2. The pop, if any, settles in the frame queue.
3. For FIFO_DATA with a queue byte available, the word is read.
4. The macro read.
5. The capture register.
6. The register value, or the queue byte, goes to tx_byte, tx_toggle flips
   and the address advances.

Steps 2 to 6 run for reads only. The next read byte is handed over at most
10 clk cycles (87 ns) after the edge that ended a byte. The SPI side needs
the handover synchronized before the sixth edge of the next byte, which
leaves 300 ns at 20 MHz.

The byte fetched after the end of byte n is sent as byte n + 2, so up to two
queue bytes are in flight. Two flags follow them: one for the byte on MISO
and one for tx_byte. A queue byte is removed only at the event of the byte
that carried it, that is once all eight of its bits have been clocked. A
command byte clears both flags, so bytes fetched for a transfer that ended
early are fetched again by the next one. Within the head word a two-bit index
counts removed bytes, and the fourth removal pulses fifo_pop.

- The address advances by one after every byte, from 0x7F to 0x00, and stays
  at 0x10 (FIFO_DATA) in reads and writes.
- A snapshot (FIFO_WORDS_HI, TICK1 to TICK3, SWEEP_HI) is taken whenever its
  low register is fetched in step 6, whether or not that byte is then sent.
- An RC counter's next value is the event count added to 0 when a write
  clears it in that cycle, and to its value otherwise, saturating at 255.
- irq is a flop, one cycle behind its condition.

JTAG TAP
--------

The TAP follows the IEEE 1149.1 state diagram on the rising edge of tck. The
instruction register updates on the rising edge that leaves Update-IR, half
a cycle after the standard's falling edge. This cannot be seen at the pins,
because the earliest use of the new instruction is the next Capture-DR.
Test-Logic-Reset selects IDCODE.

- One 80-bit shift register holds IDCODE (bits 31:0, TDI entering at bit 31)
  and BIST_STATUS (TDI entering at bit 79).
- One bit serves BYPASS, BIST_START and every unused code. Capture-DR clears
  it.
- TDO is a flop on the falling edge of tck. It carries the shift register's
  bit 0 in Shift-DR and Shift-IR and is 0 in every other state.

BIST_START does not toggle a flop. Update-DR with a 1 raises
bist_start_request for exactly one tck period. trst_n clears it, so a TAP
reset can end a request but never make one. A toggle would have flipped on
trst_n and started a march.

BIST_STATUS captures done and running from two synchronizers on tck. The fail
flags, addresses and cycle count are captured behind the synchronized done
and read 0 while it is low. They cannot change while done is high.

March test
----------

Start and ownership
~~~~~~~~~~~~~~~~~~~

bist_start_request passes a two-stage synchronizer on clk. A march starts on
a rising edge of its output, ignored in the first three cycles after rst_n
and while a march is running. So a request left high by a TAP that was never
reset cannot start a march after rst_n. bist_own sets at most four clk
cycles after the request rises, and only rst_n clears it. It reaches the
wrappers directly and forces every functional enable low from the next
cycle.

Sequence
~~~~~~~~

All six macros step together through March C- with solid data, one operation
a cycle, on one address counter.

=======  =========  ===========  ======================
element  direction  operations   cycles (N = 512)
=======  =========  ===========  ======================
M0       up         w0           512
M1       up         r0, w1       1,024
M2       up         r1, w0       1,024
M3       down       r0, w1       1,024
M4       down       r1, w0       1,024
M5       down       r0           512
=======  =========  ===========  ======================

A read and its write at one address take two cycles on every macro. On the
two-port macros the read goes to port B and the write to port A. The context
macro takes part only while the address is below 64, so it gets a full
March C- over its 64 words.

Counting from the cycle that takes the start, with edge k the kth clk edge
after it:

=======  =============================================================
edge     event
=======  =============================================================
0        bist_own and bist_running set, functional enables forced low
1        A_BIST_EN and B_BIST_EN rise
2        first march operation presented (sampled at edge 3)
5121     last operation presented (M5, address 0)
5124     last mismatch registered
5125     last fail recorded, BIST_EN falls, done sets, running clears
=======  =============================================================

A pass thus takes 5,125 clk cycles (44.6 us), and bist_cycles reads 5125.
Both enables of every port are low at the edges on each side of each
BIST_EN change. An rst_n in a march drops every enable at once, which breaks
that rule for one access. The macro contents are lost after a march anyway.

Compare and results
~~~~~~~~~~~~~~~~~~~

A read presented in cycle c is in the wrapper's capture register in cycle
c + 2. The expected value and address follow in a two-stage pipeline. With
solid data a word is good when it is all zeros or all ones, so each macro
has one AND tree and one OR tree, and its mismatch is registered in cycle
c + 2. In cycle c + 3 the first mismatch of each macro sets its fail flag
and keeps its address. Later mismatches change nothing. A start clears the
flags, addresses and cycle count. A fail address is 0 where its flag is
clear.

Test control
------------

test_ctrl holds the core reset synchronizer (two clk stages, bypassed in test
mode) and the status multiplexer, status = test_mode ? scan_out : ctx_valid.

Clock crossings
---------------

The names are relative to the unit. Every crossing is bounded by one core
period with set_max_delay and its hold check is cut.

=======================  =========  =========  ====================================================
signal                   from       to         scheme
=======================  =========  =========  ====================================================
spi_cs_n                 pad        clk        synchronizer u_cs_sync (host_spi), sets spi_enable
rx_toggle                spi_sclk   clk        synchronizer u_regs.u_rx_sync
rx_byte, rx_first        spi_sclk   clk        held data, taken when the synchronized rx_toggle
                                               changes, stable for a byte (400 ns)
tx_toggle                clk        spi_sclk   synchronizer u_shift.u_tx_sync
tx_byte                  clk        spi_sclk   held data, loaded only when the synchronized
                                               tx_toggle has changed, written at least 300 ns
                                               before use
spi_enable               clk        spi_sclk   reset, released only while spi_cs_n is high, when
                                               spi_sclk does not run
spi_cs_n                 pad        spi_sclk   reset of the shift state, released at its fall
bist_start_request       tck        clk        synchronizer u_request_sync (mbist)
bist_done, bist_running  clk        tck        synchronizers u_done_sync, u_running_sync (jtag_tap)
bist_fail, _fail_addr,   clk        tck        held data, captured only behind the synchronized
bist_cycles                                    done, constant while done is high
rst_n_pad                pad        clk        reset synchronizer (test_ctrl)
=======================  =========  =========  ====================================================

A new march clears done in its first cycle and the results with it. The TAP
can capture BIST_STATUS again only after an instruction scan, at least ten
tck periods after the start's Update-DR, by which time the synchronized done
is low.
