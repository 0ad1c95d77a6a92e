Constraints
===========

makalu-wmrx is timed in four modes: func, shift, capture and bist. Each mode
has a short SDC that sets the two clock periods that change between modes,
holds the test pins by case analysis and then reads the shared constraints
(clocks, derates, electrical settings, crossings and port budgets). The
implementation flow reads a fifth file with the functional clocks and the test
pins left free, so that placement and repair see scan paths beside the
functional ones. Sign-off reads only the four mode files.

Modes
-----

====================  =========  =======  ==================================
mode                  test_mode  scan_en  also held
====================  =========  =======  ==================================
func                  0          0
shift                 1          1        spi_mosi at 0
capture               1          0
bist                  0          0        u_core.bist_own/Q at 1
====================  =========  =======  ==================================

In bist the ownership flop of mbist is held set, so the functional macro
enables that it forces low are not timed there. Synthesis names every flop
after its RTL register and neither scan nor the clock tree renames it, so the
pin is found by the register's name. If a later flow renamed it, sign-off
would stop on a name that matches nothing rather than time the wrong mode.

In shift every flop takes its scan input, so MOSI is captured by nothing and
the tester holds it low. This is a requirement on the test program, as are
the others listed under Test program below.

Clocks
------

All clocks are created on their ports, with 0.26 ns of setup and 0.05 ns of
hold uncertainty and 5% early and late derates on cells and nets.

========  ========  ========  ========  ========
clock     func      shift     capture   bist
========  ========  ========  ========  ========
clk       8.695 ns  40 ns     8.695 ns  8.695 ns
spi_sclk  50 ns     40 ns     50 ns     50 ns
tck       100 ns    100 ns    100 ns    100 ns
========  ========  ========  ========  ========

tck is asynchronous to both other clocks in every mode. clk and spi_sclk are
asynchronous in func, capture and bist. In shift the tester drives both with
one waveform, so the SDC times them together and the lockup latch at the head
of the SPI flops gets a normal check. The configuration declares the pair
related for that reason. The crossing search follows the SDC and still treats
them as unrelated wherever the SDC bounds their paths.

Every crossing between unrelated clocks is bounded by one core period,
set_max_delay 8.695 with -ignore_clock_latency from the launching register,
and its hold check is cut. No clock group is used, so every crossing keeps a
bound. There are no paths between tck and spi_sclk, and no constraint names
that pair.

Ports
-----

Every signal port is a pad. Inputs are driven by sg13g2_buf_8, clocks
included, and every output carries the 10 pF board load. The load lies beyond
the output pads' own limits (2.1 pF and 1.2 ns) but within their delay tables,
which reach 15 pF, so the outside pins of the eleven output pads are listed
as macro pins in the configuration and are held to the table range.

The specification gives its port budgets against the pin. A delay is
therefore written against the clock alone, with no reference pin, and counts
from the clock edge at its port. at_mean_arrival is not used, because it
would add the clock tree's latency to every delay and break the minimum of
each budget once the tree is built.

==============  =================  ========  =======  =======
port            modes              clock     min      max
==============  =================  ========  =======  =======
spi_mosi        func capture bist  spi_sclk  0 ns     20 ns
spi_miso        func capture bist  spi_sclk  0 ns     25 ns
tdi, tms        all                tck       0 ns     40 ns
tdo             all                tck       0 ns     40 ns
sample_data     shift              clk       0 ns     16 ns
status          shift              clk       0 ns     20 ns
==============  =================  ========  =======  =======

TDO is launched on the falling edge of tck, so it has 10 ns from that edge to
the pin. In shift the chains enter on sample_data and leave on status. The
chain that ends in the SPI flops launches its status bit on spi_sclk, which
shift times together with clk.

The remaining ports have no budget and are bounded instead:

- rst_n, trst_n, sample_strobe, spi_cs_n, and sample_iq and sample_data
  outside shift are asynchronous. Each gets a zero input delay on the clock
  it enters, only to start its bound, a set_max_delay of one core period and
  no hold check.
- irq, and status outside shift, are quasi-static. Each must reach its pin
  within one core period of its launching register, so the host never sees
  two changes in flight.

Exceptions
----------

Every exception has its reason in a comment right above it. None is a
blanket, and every one matches paths in some mode.

=====================================  ========================  =============================================
exception                              modes                     reason
=====================================  ========================  =============================================
max delay clk to tck and back,         all                       asynchronous crossings, one core period
hold cut                                                         from the launching register
max delay clk to spi_sclk and back,    func capture bist         asynchronous crossings, as above
hold cut
max delay from rst_n and trst_n,       all                       asynchronous resets, released through
hold cut                                                         reset_sync (rst_n) or with the TAP in
                                                                 Test-Logic-Reset (trst_n)
max delay from sample_strobe and       all                       the strobe is synchronized, and the flag is
sample_iq, hold cut                                              taken with the word behind it
max delay from sample_data, hold cut   func capture bist         held 300 ns around the strobe and taken
                                                                 only behind its synchronized edge
max delay from spi_cs_n, hold cut      all                       asynchronous reset of the shift state and
                                                                 synchronized into clk
max delay to irq                       all                       quasi-static
max delay to status                    func capture bist         quasi-static
false path to spi_miso                 shift                     carries no scan data and is not strobed
case analysis on test_mode, scan_en    all                       mode pins, set by the tester or the board
case analysis on spi_mosi              shift                     held low by the tester, captured by nothing
case analysis on bist_own              bist                      the march owns the macros for the whole run
=====================================  ========================  =============================================

Exceptions inside one clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A false or multicycle path between registers of one clock would need a proof
or a testbench assertion. There is none. Sign-off's exception check reports
no false or multicycle path inside a clock in any mode.

One exception ends on a port of the clock that launches it: the false path to
spi_miso in shift, from the spi_sclk shift flops. It rests on the test
program rather than on the design. The test patterns strobe only the status
pads in shift (interface note, Test mode), so no pattern observes spi_miso
while the chains shift.

The hold cuts on the asynchronous inputs run from a port to registers of the
clock that its nominal input delay names. That clock only starts the bound,
and the input has no phase relation to it, so these are crossing cuts and not
exceptions inside a clock.

Crossings
---------

The crossing search runs on the final netlist in every mode with that mode's
case analysis. Each crossing that the specification calls asynchronous has
one entry in the configuration.

===========================================  =========  =========  ============  ==================================
from                                         from       to         scheme        how it is safe
===========================================  =========  =========  ============  ==================================
sample_strobe                                pad        clk        synchroniser  u_strobe_sync
sample_data, sample_iq                       pad        clk        qualified     held 300 ns, taken on the
                                                                                 synchronized strobe edge
spi_cs_n (to u_cs_sync)                      pad        clk        synchroniser  u_cs_sync, then sets spi_enable
rx_toggle                                    spi_sclk   clk        synchroniser  u_regs.u_rx_sync
rx_byte, rx_first                            spi_sclk   clk        qualified     held a byte, taken when the
                                                                                 synchronized toggle changes
tx_toggle                                    clk        spi_sclk   synchroniser  u_shift.u_tx_sync
tx_byte                                      clk        spi_sclk   qualified     written 300 ns ahead, loaded when
                                                                                 the synchronized toggle changed
bist_start_request                           tck        clk        synchroniser  u_request_sync
bist_done, bist_running                      clk        tck        synchroniser  u_done_sync, u_running_sync
bist_fail, bist_fail_addr, bist_cycles       clk        tck        qualified     constant while done is high,
                                                                                 captured behind synchronized done
rst_n (func, bist)                           pad        clk        reset         reset_sync of test_ctrl
rst_n (shift, capture)                       pad        all        other         synchronizer bypassed in test
                                                                                 mode, held high by the tester
trst_n                                       pad        tck        other         see below
spi_enable                                   clk        spi_sclk   other         releases only while spi_cs_n is
                                                                                 high and spi_sclk is idle
spi_cs_n (to the shift state)                pad        spi_sclk   other         the host drops it 25 ns or more
                                                                                 before the first edge
===========================================  =========  =========  ============  ==================================

The reset scheme needs a release synchronizer in the domain that the reset
clears. Three resets have none, and their entries are of the scheme other,
which sign-off takes on the written reason:

- trst_n clears the TAP directly. In Test-Logic-Reset every TAP flop takes
  its reset value again on the next tck edge, except the state, whose next
  code (Run-Test/Idle) differs from the reset code in one bit, and the first
  stages of u_done_sync and u_running_sync, which take bist_done and
  bist_running and can go to 1. Their second stages take the reset value on
  that edge whether or not the release is seen. A release near a tck edge
  therefore ends in a legal state.
- spi_enable is a clk flop that releases the SPI domain only while spi_cs_n
  is seen high, when the host does not clock spi_sclk.
- spi_cs_n releases the shift state on its fall, at least 25 ns before the
  first spi_sclk edge. A synchronizer on spi_sclk could not serve either
  reset, because spi_sclk does not run while they are released.

The CONTROL and THRESHOLD registers cross no clock. The SPI byte handshake
delivers each written byte on clk, where the registers live and are read, so
no entry of the scheme static is needed. In test mode spi_cs_n still reaches
the shift-state reset pins through the gate that rst_n drives, and the same
entry covers it. The shift mode is not searched once the chains are stitched,
since every flop then takes its scan input.

Test program
------------

The constraints assume these conditions, which the test program must keep:

- test_mode and scan_en are static within each mode and change only while
  the clocks are stopped.
- rst_n is high through shift and capture.
- spi_mosi is held low in shift, and spi_miso is not strobed in shift.

What was checked
----------------

The early sign-off run (constraints only, ideal clocks, no parasitics) passes
on the placed database: lock, sdc (44 items), constrained (33) and exceptions
(3), with 29 exceptions in all. It also passes on a copy with the chains
stitched. The crossing search finds 2,532 crossings and passes in every mode,
both before stitching and on the stitched copy, where shift is no longer
searched. The structure check on the stitched copy accepts its one lockup
latch, and equivalence with scan_en and test_mode at 0 proves all 11 outputs,
the status pads included, equal to the synthesized netlist.

The whole-run timing checks judge the budgets against the built clock tree and
hold the pad pins to their tables. They run in every whole sign-off run, on
the routed and extracted database, and each run's record gives their
results.
