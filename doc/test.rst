Production test
===============

makalu-wmrx is tested on the tester in two ways. Full scan covers the logic
through eight chains that enter on the sample bus and leave on the status
pins. A March C- BIST behind the JTAG TAP covers the six SRAM macros and
reports pass or fail and the first failing address of each. These notes give
the pins, both protocols and the values that a good die returns. The chain
order and the pad tables come from the final database, and the BIST sequence
below is the one that the BIST simulation runs on the final netlist.

Pins
----

Signal pads swing between IOVSS and IOVDD (3.3 V), and the core runs from
VDD (1.2 V). Every supply pad must be connected in every mode. Four pins
select the mode, and the tester changes them only while clk and spi_sclk
are low.

============  =========  =======  ======  =====  ===============================================
mode          test_mode  scan_en  trst_n  rst_n  clocks
============  =========  =======  ======  =====  ===============================================
functional    0          0        1       1      clk 115 MHz, spi_sclk from the host, tck idle
scan shift    1          1        0       1      clk and spi_sclk one 25 MHz waveform, tck 0
scan capture  1          0        0       1      clk or spi_sclk pulsed alone, tck 0
BIST          0          0        1       1      clk 115 MHz, tck 10 MHz, spi_sclk 0
============  =========  =======  ======  =====  ===============================================

In the tables below, positions run from south to north on the west and east
sides and from west to east on the north and south sides. Bond pad centres
are in um from the lower left corner of the die. "pattern" marks an input
that the scan pattern sets, "sequence" one that the BIST sequence drives,
and "not strobed" an output that the tester does not compare in that mode.

.. The pad tables below are written by scripts/pin_map.py from 8_final.odb
   (make test-pins) and are not edited by hand.

West
~~~~

===  ==============  =================  ======  =============  ============  ================  ============  =====
pos  pin             pad cell           dir     bond pad (um)  functional    scan shift        scan capture  BIST
===  ==============  =================  ======  =============  ============  ================  ============  =====
1    IOVDD           sg13g2_IOPadIOVdd  supply  105, 394       3.3 V         3.3 V             3.3 V         3.3 V
2    IOVSS           sg13g2_IOPadIOVss  supply  105, 508       0 V           0 V               0 V           0 V
3    VDD             sg13g2_IOPadVdd    supply  105, 622       1.2 V         1.2 V             1.2 V         1.2 V
4    sample_data[0]  sg13g2_IOPadIn     in      105, 736       sample bit 0  scan in, chain 0  pattern       0
5    sample_data[1]  sg13g2_IOPadIn     in      105, 850       sample bit 1  scan in, chain 1  pattern       0
6    sample_data[2]  sg13g2_IOPadIn     in      105, 964       sample bit 2  scan in, chain 2  pattern       0
7    sample_data[3]  sg13g2_IOPadIn     in      105, 1078      sample bit 3  scan in, chain 3  pattern       0
8    sample_data[4]  sg13g2_IOPadIn     in      105, 1192      sample bit 4  scan in, chain 4  pattern       0
9    sample_data[5]  sg13g2_IOPadIn     in      105, 1306      sample bit 5  scan in, chain 5  pattern       0
10   sample_data[6]  sg13g2_IOPadIn     in      105, 1420      sample bit 6  scan in, chain 6  pattern       0
11   sample_data[7]  sg13g2_IOPadIn     in      105, 1534      sample bit 7  scan in, chain 7  pattern       0
12   sample_strobe   sg13g2_IOPadIn     in      105, 1648      word strobe   0                 pattern       0
13   sample_iq       sg13g2_IOPadIn     in      105, 1762      I/Q flag      0                 pattern       0
14   VSS             sg13g2_IOPadVss    supply  105, 1876      0 V           0 V               0 V           0 V
15   IOVDD           sg13g2_IOPadIOVdd  supply  105, 1990      3.3 V         3.3 V             3.3 V         3.3 V
16   IOVSS           sg13g2_IOPadIOVss  supply  105, 2104      0 V           0 V               0 V           0 V
===  ==============  =================  ======  =============  ============  ================  ============  =====

North
~~~~~

===  =========  ===================  ======  =============  ===================  ==========  ============  ============
pos  pin        pad cell             dir     bond pad (um)  functional           scan shift  scan capture  BIST
===  =========  ===================  ======  =============  ===================  ==========  ============  ============
1    IOVDD      sg13g2_IOPadIOVdd    supply  394, 2403      3.3 V                3.3 V       3.3 V         3.3 V
2    tck        sg13g2_IOPadIn       in      508, 2403      JTAG clock           0           0             10 MHz clock
3    IOVSS      sg13g2_IOPadIOVss    supply  622, 2403      0 V                  0 V         0 V           0 V
4    tms        sg13g2_IOPadIn       in      736, 2403      JTAG mode select     1           1             sequence
5    VDD        sg13g2_IOPadVdd      supply  850, 2403      1.2 V                1.2 V       1.2 V         1.2 V
6    tdi        sg13g2_IOPadIn       in      964, 2403      JTAG data in         0           0             sequence
7    VSS        sg13g2_IOPadVss      supply  1078, 2403     0 V                  0 V         0 V           0 V
8    tdo        sg13g2_IOPadOut16mA  out     1192, 2403     JTAG data out        0           0             read
9    IOVDD      sg13g2_IOPadIOVdd    supply  1306, 2403     3.3 V                3.3 V       3.3 V         3.3 V
10   IOVSS      sg13g2_IOPadIOVss    supply  1420, 2403     0 V                  0 V         0 V           0 V
11   trst_n     sg13g2_IOPadIn       in      1534, 2403     1, 0 resets the TAP  0           0             1
12   VDD        sg13g2_IOPadVdd      supply  1648, 2403     1.2 V                1.2 V       1.2 V         1.2 V
13   test_mode  sg13g2_IOPadIn       in      1762, 2403     0                    1           1             0
14   VSS        sg13g2_IOPadVss      supply  1876, 2403     0 V                  0 V         0 V           0 V
15   scan_en    sg13g2_IOPadIn       in      1990, 2403     0                    1           0             0
16   IOVSS      sg13g2_IOPadIOVss    supply  2104, 2403     0 V                  0 V         0 V           0 V
===  =========  ===================  ======  =============  ===================  ==========  ============  ============

East
~~~~

===  =========  ===================  ======  =============  ==============  =================  ============  =====
pos  pin        pad cell             dir     bond pad (um)  functional      scan shift         scan capture  BIST
===  =========  ===================  ======  =============  ==============  =================  ============  =====
1    status[0]  sg13g2_IOPadOut16mA  out     2403, 394      context 0 busy  scan out, chain 0  not strobed   0
2    status[1]  sg13g2_IOPadOut16mA  out     2403, 508      context 1 busy  scan out, chain 1  not strobed   0
3    IOVDD      sg13g2_IOPadIOVdd    supply  2403, 622      3.3 V           3.3 V              3.3 V         3.3 V
4    status[2]  sg13g2_IOPadOut16mA  out     2403, 736      context 2 busy  scan out, chain 2  not strobed   0
5    status[3]  sg13g2_IOPadOut16mA  out     2403, 850      context 3 busy  scan out, chain 3  not strobed   0
6    spi_sclk   sg13g2_IOPadIn       in      2403, 964      SPI clock       25 MHz, with clk   pulse or 0    0
7    spi_cs_n   sg13g2_IOPadIn       in      2403, 1078     SPI select      1                  pattern       1
8    spi_mosi   sg13g2_IOPadIn       in      2403, 1192     SPI data in     0                  pattern       0
9    VDD        sg13g2_IOPadVdd      supply  2403, 1306     1.2 V           1.2 V              1.2 V         1.2 V
10   spi_miso   sg13g2_IOPadOut16mA  out     2403, 1420     SPI data out    not strobed        not strobed   0
11   irq        sg13g2_IOPadOut16mA  out     2403, 1534     interrupt       not strobed        not strobed   0
12   status[4]  sg13g2_IOPadOut16mA  out     2403, 1648     context 4 busy  scan out, chain 4  not strobed   0
13   status[5]  sg13g2_IOPadOut16mA  out     2403, 1762     context 5 busy  scan out, chain 5  not strobed   0
14   VSS        sg13g2_IOPadVss      supply  2403, 1876     0 V             0 V                0 V           0 V
15   status[6]  sg13g2_IOPadOut16mA  out     2403, 1990     context 6 busy  scan out, chain 6  not strobed   0
16   status[7]  sg13g2_IOPadOut16mA  out     2403, 2104     context 7 busy  scan out, chain 7  not strobed   0
===  =========  ===================  ======  =============  ==============  =================  ============  =====

South
~~~~~

===  =====  =================  ======  =============  =================  =====================  ============  =============
pos  pin    pad cell           dir     bond pad (um)  functional         scan shift             scan capture  BIST
===  =====  =================  ======  =============  =================  =====================  ============  =============
1    IOVDD  sg13g2_IOPadIOVdd  supply  394, 105       3.3 V              3.3 V                  3.3 V         3.3 V
2    IOVSS  sg13g2_IOPadIOVss  supply  508, 105       0 V                0 V                    0 V           0 V
3    VDD    sg13g2_IOPadVdd    supply  622, 105       1.2 V              1.2 V                  1.2 V         1.2 V
4    VSS    sg13g2_IOPadVss    supply  736, 105       0 V                0 V                    0 V           0 V
5    IOVDD  sg13g2_IOPadIOVdd  supply  850, 105       3.3 V              3.3 V                  3.3 V         3.3 V
6    IOVSS  sg13g2_IOPadIOVss  supply  964, 105       0 V                0 V                    0 V           0 V
7    VDD    sg13g2_IOPadVdd    supply  1078, 105      1.2 V              1.2 V                  1.2 V         1.2 V
8    VSS    sg13g2_IOPadVss    supply  1192, 105      0 V                0 V                    0 V           0 V
9    IOVDD  sg13g2_IOPadIOVdd  supply  1306, 105      3.3 V              3.3 V                  3.3 V         3.3 V
10   IOVSS  sg13g2_IOPadIOVss  supply  1420, 105      0 V                0 V                    0 V           0 V
11   IOVDD  sg13g2_IOPadIOVdd  supply  1534, 105      3.3 V              3.3 V                  3.3 V         3.3 V
12   IOVSS  sg13g2_IOPadIOVss  supply  1648, 105      0 V                0 V                    0 V           0 V
13   clk    sg13g2_IOPadIn     in      1762, 105      115 MHz clock      25 MHz, with spi_sclk  pulse or 0    115 MHz clock
14   rst_n  sg13g2_IOPadIn     in      1876, 105      0 resets the chip  1                      1             1
15   IOVDD  sg13g2_IOPadIOVdd  supply  1990, 105      3.3 V              3.3 V                  3.3 V         3.3 V
16   IOVSS  sg13g2_IOPadIOVss  supply  2104, 105      0 V                0 V                    0 V           0 V
===  =====  =================  ======  =============  =================  =====================  ============  =============

.. End of the pad tables.

Scan
----

Every flop except the TAP's is on one of eight chains, 6,154 flops in all.
In test mode the core reset synchronizer is bypassed, so rst_n acts directly
on every flop, and spi_cs_n resets nothing. The clock gates take scan_en as
their test enable, so they are open through shift and follow their own
enables in capture. The TAP is held in Test-Logic-Reset by trst_n at 0,
which keeps TDO at 0 and the BIST start request low. The SRAM macros are not
on the chains and are tested by the BIST.

Entering and leaving test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. With clk, spi_sclk and tck low, set trst_n to 0 and keep rst_n at 1.
2. Set test_mode and scan_en to 1. The status pins now show the chain
   tails.
3. Shift the first pattern in, alternating shift and capture as below.
4. To leave, stop the clocks, set scan_en and test_mode to 0, and pulse
   rst_n and trst_n low. The chip then starts as after power-up.

spi_mosi must be 0 in shift, because the shift constraints hold it there.
The other inputs that the pad tables mark are held where they say.

Shift
~~~~~

The tester drives clk and spi_sclk from one timing set, so both trees see
one 25 MHz waveform. A rising edge moves every chain by one flop. Chain k
takes sample_data[k] at that edge and the last flop of the chain drives
status[k] through the status multiplexer.

=============  =========================================================
pin            timing in each 40 ns shift cycle
=============  =========================================================
clk, spi_sclk  rise at 0 ns, fall at 20 ns
sample_data    may change from 0 to 16 ns after the rising edge, held to
               the next rising edge (input delay 16 ns of 40 ns)
status         valid from 20 ns after the rising edge to the next rising
               edge into 10 pF (output delay 20 ns of 40 ns)
=============  =========================================================

We drive sample_data at 5 ns and strobe status at 35 ns. The sign-off times
the shift mode with these budgets at every corner.

The longest chain has 770 flops, so a load with its unload takes 770 shift
cycles (30.8 us at 25 MHz). Status shows the last flop of each chain before
the first shift edge, so the first unloaded bit is strobed ahead of the
first rising edge and the last one after edge 769 of a 770-flop chain.
Shorter chains are padded at the head of the load.

Capture
~~~~~~~

1. Stop clk and spi_sclk low after the last shift edge, set scan_en to 0
   and wait at least 40 ns.
2. Pulse one domain while the other stays low. clk is pulsed at 115 MHz
   (8.695 ns from launch to capture). spi_sclk is pulsed at its own rate of
   20 MHz (50 ns from launch to capture). The capture constraints time
   each domain at that rate, and the two domains are asynchronous there, so
   they are never pulsed in one capture.
3. Set scan_en to 1 with the clocks low, wait at least 40 ns and shift.

In capture the status pins show the chain tails and are read by the next
shift, not strobed.

Lockup latch
~~~~~~~~~~~~

Chain 4 runs from the clk tree to the spi_sclk tree, and a lockup latch
(scan_lockup_4, sg13g2_dllrq_1) sits between the two. Its gate is the clock
of the clk flop ahead of it, and it is open while that clock is low. At a
rising edge it still holds the bit of the previous cycle, so the first
spi_sclk flop takes the right bit even when spi_sclk rises up to half a
shift period (20 ns) after clk. The latch passes the new bit at the falling
edge and adds no shift cycle. Its reset is tied inactive. No other chain
changes clock tree.

Chains
~~~~~~

=====  ==============  ==========  =====  ==============  ========================
chain  scan in         scan out    flops  clocks          lockup latch
=====  ==============  ==========  =====  ==============  ========================
0      sample_data[0]  status[0]   769    clk
1      sample_data[1]  status[1]   769    clk
2      sample_data[2]  status[2]   769    clk
3      sample_data[3]  status[3]   770    clk
4      sample_data[4]  status[4]   769    clk, spi_sclk   scan_lockup_4, after 735
5      sample_data[5]  status[5]   769    clk
6      sample_data[6]  status[6]   769    clk
7      sample_data[7]  status[7]   770    clk
=====  ==============  ==========  =====  ==============  ========================

The chains are within 0.10% of their mean length of 769.2 flops and are
ordered by placement. doc/scan_chains.txt gives the order of every flop,
position 1 being the one next to the scan input, with its clock, its clock
gate and its instance name. It is written by scripts/chain_order.py from the
final database (``make scan-order``, into build/makalu/scan_chains_final.txt)
and copied to doc/ by ``make scan-order-doc``. The sign-off run compares the
committed copy with the one built from its own final database and fails when
they differ, so the copy is refreshed whenever the layout changes.

BIST
----

The march is started and read through the TAP, with the chip in functional
mode and clk at 115 MHz. The TAP follows IEEE 1149.1, with a 4-bit
instruction register that captures 0001 and no boundary-scan register. TMS
and TDI may change from 0 to 40 ns after the rising edge of tck. TDO changes
on the falling edge and is valid within 10 ns of it, so the tester samples
it ahead of the next rising edge.

===========  ====  =======  ==================================================
instruction  code  DR bits  use
===========  ====  =======  ==================================================
IDCODE       0001  32       0x65742001 (1.0: 0x15742001, 1.1: 0x25742001, 2.0: 0x35742001, 3.0: 0x45742001, 4.0: 0x55742001), in Test-Logic-Reset
BIST_START   1000  1        a 1 shifted in starts one march at Update-DR
BIST_STATUS  1001  80       the result, captured in Capture-DR
BYPASS       1111  1        every other code also selects the bypass bit
===========  ====  =======  ==================================================

Sequence
~~~~~~~~

Before the sequence, hold rst_n and trst_n low for at least 20 clk cycles
with clk running, tck low and test_mode and scan_en at 0. Raise trst_n,
then rst_n 10 clk cycles later, and give at least 20 clk cycles before the
first tck edge. Every data and instruction scan starts and ends in
Run-Test/Idle, and data registers shift bit 0 first.

====  ======================  ====================  ================  ============================  ===
step  action                  TMS, first to last    TDI               TDO in the shift cycles       tck
====  ======================  ====================  ================  ============================  ===
1     reset the TAP           11111 0               0                 0                             6
2     read IDCODE             100, 31 x 0, 1, 10    0                 0x65742001                    37
3     load BIST_START         1100, 0001, 10        0001 in Shift-IR  1000                          10
4     start the march         100, 1, 10            1 in Shift-DR     0                             6
5     load BIST_STATUS        1100, 0001, 10        1001 in Shift-IR  1000                          10
6     wait in Run-Test/Idle   500 x 0               0                 0                             500
7     read BIST_STATUS        100, 79 x 0, 1, 10    0                 the result                    85
====  ======================  ====================  ================  ============================  ===

8. With tck low, pulse rst_n low for at least 20 clk cycles. This returns
   the memories to the receiver, whose contents the march has destroyed.

The sequence takes 654 tck, 65.4 us at 10 MHz. The march starts within four
clk cycles of the Update-DR of step 4 and takes 5,125 clk cycles, 44.6 us at
115 MHz. The result is captured in step 7 at tck 513 after that Update-DR,
51.3 us later. In the simulation of the final netlist done is first captured
with a wait of 435 tck, so the wait of 500 leaves 6.5 us for a slower clk,
down to about 101 MHz.

Result register
~~~~~~~~~~~~~~~

=======  =====================================================================
bits     contents of BIST_STATUS
=======  =====================================================================
0        done, the last march has finished
1        running
2 to 7   fail flags of ring0, ring1, history, context, queue0, queue1
8-16     first failing address of ring0
17-25    first failing address of ring1
26-34    first failing address of history
35-43    first failing address of context (35 to 40 used, 41 to 43 read 0)
44-52    first failing address of queue0
53-61    first failing address of queue1
62, 63   0
64-79    clk cycles of the last march, saturating at 65535
=======  =====================================================================

The flags, addresses and cycle count read 0 until done is set. An address
field is 0 where its flag is clear. The first failing address is the word
of the first read that mismatched in march order, and the down elements
read from the top word, so it is not always the lowest failing word. No bit
position is recorded.

==========  =======================================  ===============================
macro       instance                                 type
==========  =======================================  ===============================
ring0       u_core.u_capture_ring.u_ring0.u_macro    RM_IHPSG13_1P_512x64_c2_bm_bist
ring1       u_core.u_capture_ring.u_ring1.u_macro    RM_IHPSG13_1P_512x64_c2_bm_bist
history     u_core.u_correlator.u_history.u_macro    RM_IHPSG13_1P_512x64_c2_bm_bist
context     u_core.u_demodulator.u_context.u_macro   RM_IHPSG13_1P_64x64_c2_bm_bist
queue0      u_core.u_frame_queue.u_queue0.u_macro    RM_IHPSG13_2P_512x32_c2_bm_bist
queue1      u_core.u_frame_queue.u_queue1.u_macro    RM_IHPSG13_2P_512x32_c2_bm_bist
==========  =======================================  ===============================

A good die returns these values:

- IDCODE 0x65742001 in step 2, that is 1000 0000 0000 0100 0010 1110 1010
  0110 on TDO in shift order. Dies of releases 1.0, 1.1, 2.0, 3.0 and 4.0
  return 0x15742001, 0x25742001, 0x35742001, 0x45742001 and 0x55742001,
  whose last four bits in shift order are 1000, 0100, 1100, 0010 and 1010.
- 1, 0, 0, 0 on TDO in the four Shift-IR cycles of steps 3 and 5.
- BIST_STATUS 0x1405_0000_0000_0000_0001 in step 7: done 1, running 0, no
  flag, every address 0 and 5,125 cycles. On TDO that is a 1, 63 zeros and
  then 1010 0000 0010 1000.
- status, irq and spi_miso at 0 throughout.

Any other BIST_STATUS fails the die. A die with a fail flag set shows which
macro failed and at which word.

Resets during a march
~~~~~~~~~~~~~~~~~~~~~

- rst_n low stops the march at once and returns the memories to the
  receiver. It clears done, running, the flags, the addresses and the cycle
  count, and returns the instruction to IDCODE without moving the TAP's
  state. BIST_STATUS, loaded again, then reads all zeros, and a new march
  needs steps 3 to 7.
- trst_n low takes the TAP to Test-Logic-Reset with IDCODE and leaves the
  march running. One tck with TMS at 0 and step 5 again bring the full
  result in step 7.
- tck must be still while rst_n changes. A start request is never made by
  either reset.

A start while a march runs is ignored, and a start after a march runs it
again from the beginning.

Simulation
----------

scripts/bist_sim.py (``make bist-sim``) runs tests/bist/bist_tb.sv on the
netlist with the kit's cell, pad and SRAM models in Icarus. The bench drives
the power-up and steps 1 to 8 above, taking the wait of step 6 from the
table in this document, and the script fails when the bench's tck count of
any step differs from the table. Six runs are made:

- good, the sequence as written,
- trst_n and rst_n, each pulsed 200 tck into the wait of step 6 and
  followed by a new load of BIST_STATUS,
- three netlist copies, each with one stuck bit in one macro of each type,
  whose model copy keeps that bit on every write.

A run passes when IDCODE, both instruction captures, the pins and
BIST_STATUS are as listed for a good die, except that the rst_n run must
read all zeros and a planted run must show exactly its macro's flag and its
word as the first failing address. ``make bist-sim-bad`` shows the check
failing on a netlist with ring1's march address bit 8 tied low, on one whose
context compare flop is tied low so that the planted context bit goes
unreported, on a procedure whose step 1 count differs from the bench, and
on a missing netlist.

scripts/scan_shift.py (``make scan-shift``, and in ``make final-checks``)
shifts random bits through every chain of the netlist and finds each chain's
delay from scan in to scan out, which must equal its length in the chain
order file.

Results
~~~~~~~

The figures in these notes come from the final database of run
clean-82c45f4 (release 4.3) and from the netlist that flow/makalu/netlist.tcl
wrote from it, in ``make final-checks``. bist-sim-bad was last run on an
earlier layout of the same scan and BIST logic, the flow run that finished
at 19:45 UTC on 22 December 2026.

=============================================  ==========================================================
run                                            result
=============================================  ==========================================================
scripts/chain_order.py on 8_final.odb          8 chains of 769 and 770 flops, 6,154 in all, 1 lockup
                                               latch
scripts/scan_shift.py on 8_final.v             8 of 8 chains shift with their listed length, 1,640
                                               cycles
bist-sim, good                                 BIST_STATUS 0x1405_0000_0000_0000_0001, 5,125 cycles
bist-sim, trst_n in the march                  the same
bist-sim, rst_n in the march                   all zeros
bist-sim, history word 300 bit 17 at 1         history flag only, first failing address 300
bist-sim, context word 41 bit 50 at 0          context flag only, first failing address 41
bist-sim, queue1 word 450 bit 9 at 0           queue1 flag only, first failing address 450
bist-sim-bad (22 December run)                 fails on ring1 address bit 8 tied low (ring1 at 256),
                                               on the blind context compare (no flag), on a step 1
                                               of 5 tck and on a missing netlist
signoff rebuilt, doc/scan_chains.txt           pass in release 4.3's sign-off; in the 22 December run it
                                               failed on a copy written from 5_scan.odb
=============================================  ==========================================================

No scan pattern set has been generated or simulated, and capture has not
been simulated on any netlist. The shift timing at the pins rests on the
sign-off timing of the shift mode, not on a simulation with delays, since
the shift and BIST simulations run the netlist without back-annotation.
