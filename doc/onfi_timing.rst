ONFI bus timing budget
======================

Each channel drives an ONFI asynchronous bus at 40 MT/s from the 80 MHz flash clock, so one bus cycle is two flash cycles of 12.5 ns. WE_N and RE_N are low for one flash cycle and high for the next. Commands, addresses and write data change on the edge that takes WE_N low, so they are held for a full flash cycle on each side of the rising WE_N edge that latches them. Every output leaves from a flip-flop in the I/O cell of its own pin, on the same clock edge.

Read data is captured by an IDDRX1F behind a DELAYF on each DQ input. The IDDRX1F samples on both clock edges, so you get a sample every 6.25 ns. The sequencer picks one of eight sample phases (0 to 43.75 ns after RE_N falls) and one of 128 delay taps for each die, and training finds both.

The die limits are those of ONFI timing mode 4 in the Open NAND Flash Interface Specification, section Timing Parameters.

Assumed figures
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Clock-to-pad of an I/O flip-flop, LVCMOS18, fast slew (tCO)
     - 4.0 to 6.0 ns
     - assumed
   * - Skew between output pins of one channel
     - 0.5 ns
     - assumed
   * - Duty-cycle distortion of an output (DCD)
     - 0.3 ns
     - assumed
   * - Board trace, one way
     - 0.3 to 1.0 ns
     - assumed
   * - Input buffer and DELAYF at tap 0 (tIN)
     - 1.0 to 1.5 ns
     - assumed
   * - DELAYF step
     - 25 ps, 128 taps, 3.175 ns from tap 0 to tap 127
     - simulation figure of the primitive, assumed for silicon
   * - IDDRX1F setup plus hold aperture
     - 1.0 ns
     - assumed
   * - Flash clock jitter, cycle to cycle
     - 0.2 ns
     - assumed
   * - Drift of the read window between trainings (temperature, supply)
     - 0.5 ns each way
     - assumed
   * - Actual tREA of a die
     - 12 to 20 ns
     - assumed lower bound, mode 4 upper bound

Write cycles
------------

The die latches DQ, CLE and ALE on the rising edge of WE_N. Skew and DCD are taken from each setup and hold figure.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Mode 4 limit
     - Channel gives
     - Margin
   * - tWP, WE_N low
     - 12 ns min
     - 12.5 ns less 0.3 ns DCD
     - 0.2 ns
   * - tWH, WE_N high
     - 10 ns min
     - 12.5 ns less 0.3 ns DCD
     - 2.2 ns
   * - tWC, write cycle
     - 25 ns min
     - 25 ns less 0.2 ns jitter
     - −0.2 ns
   * - tDS, data setup
     - 10 ns min
     - 12.5 ns less 0.8 ns
     - 1.7 ns
   * - tDH, data hold
     - 5 ns min
     - 12.5 ns less 0.8 ns
     - 6.7 ns
   * - tCLS and tALS
     - 10 ns min
     - 12.5 ns less 0.8 ns
     - 1.7 ns
   * - tCLH and tALH
     - 5 ns min
     - 12.5 ns less 0.8 ns
     - 6.7 ns
   * - tCS, CE_N setup
     - 20 ns min
     - 37.5 ns less 0.5 ns
     - 17 ns

The sequencer changes CE_N one idle flash cycle before the first strobe of the new die, which gives tCS. Note that tWC and tRC are met only on average, because a 40 MT/s bus in mode 4 has no room for clock jitter. The bus can be slowed only by changing the design, because the strobe width is one flash cycle.

Waits between phases
--------------------

The long waits are counted in flash cycles from the ``cfg_wait_*`` inputs. A wait of n cycles follows the last write cycle, so the time from the last rising WE_N edge to the next strobe is (n + 1) × 12.5 ns for a read and (n + 2) × 12.5 ns for a write.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Mode 4 limit
     - Input
     - Setting
     - Time given
   * - tWHR, WE_N high to RE_N low
     - 80 ns min
     - ``cfg_wait_whr``
     - 7
     - 100 ns
   * - tADL, address to data
     - 70 ns min
     - ``cfg_wait_adl``
     - 6
     - 100 ns
   * - tWB, WE_N high to busy
     - 100 ns max
     - ``cfg_wait_wb``
     - 8
     - 125 ns
   * - tCCS, change column setup
     - 200 ns (assumed, read it from the parameter page)
     - ``cfg_wait_ccs``
     - 16
     - 212.5 ns
   * - tRHW, RE_N high to WE_N low
     - 100 ns min
     - ``cfg_wait_rhw``
     - 8
     - 125 ns

tRHW is counted by the bus engine from every read and status read, and every setting from 0 to 255 gives at least (n + 1) × 12.5 ns from RE_N high to WE_N low (3,200 ns at 255). tWW (100 ns from a WP_N change to the next write) is a fixed 9 cycles. A flash reset loads both counts, so the first write after it also keeps tRHW and tWW.

EDO read window
---------------

The die starts to drive byte i tREA after RE_N falls and holds it until tRHOH after RE_N rises, or until tRLOH after the next fall, whichever is later. The last byte of a burst has no next fall, so its window is the narrowest. Measured at the die, it lasts

    12.5 ns + tRHOH − tREA = 12.5 + 15 − 20 = 7.5 ns.

The flash clock edge that launches RE_N low is time 0. The window reaches the IDDRX1F at

    start = tCO + 2 × board + tREA + tIN, end = 12.5 ns + tCO + 2 × board + tRHOH + tIN.

Both ends move together with tCO, board and tIN, so for one die at one moment the width stays 7.5 ns. The capture uses part of it:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Window at the die, last byte of a burst
     - 7.5
   * - IDDRX1F aperture
     - −1.0
   * - Clock jitter
     - −0.2
   * - Duty-cycle distortion of RE_N
     - −0.3
   * - Drift between trainings, both ways
     - −1.0
   * - Usable window
     - 5.0

Why training is needed
----------------------

With the assumed figures, the start of the window lies between 4.0 + 0.6 + 12 + 1.0 = 17.6 ns and 6.0 + 2.0 + 20 + 1.5 = 29.5 ns. That spread of 11.9 ns is more than twice the usable window and wider than the 6.25 ns between IDDRX1F samples, so no fixed sample point works for every die and board, and each die is trained on its own.

A delay of d moves the effective sample point d earlier. The DELAYF covers 3.175 ns, which is less than the 6.25 ns between samples, so the reachable sample points form bands 3.175 ns wide with gaps of 3.075 ns. A usable window of 5 ns always contains part of a band. In the worst case the gap sits in the middle of the window, and the best point is then (5.0 − 3.075) / 2 = 0.96 ns from the nearer edge.

Training places every passing sample of its sweep (ONFI channel, section Read capture and training) on one time axis, counting 250 taps to a phase at the nominal step, and takes the earliest and latest passing times as the window. It then picks the reachable sample point nearest the window's centre, so a window whose centre falls in a gap is served by the nearer band edge. At least ``cfg_train_min`` taps of window must pass, or the training fails and the die keeps its old setting. If the real step differs from 25 ps by 20 %, the estimate of the centre moves by at most 20 % of the 3.175 ns band, about 0.6 ns.

The drift allowance assumes that each die is retrained before its window moves by 0.5 ns. A training takes about 0.4 µs at each of its 128 taps, so retraining both dies of a channel once a second would take about 0.01 % of the bus. The RTL trains a die only after each RESET, so the drift allowance does not yet hold over a long recording (Design review, DR-27).

Status and marker reads
-----------------------

Status polls and the single-byte reads of the marker column do not depend on training, so the channel can reset and poll its dies before any training. They hold RE_N low for 50 ns and sample at phase 6, 37.5 ns after the launch edge. The latest start of the window is 29.5 ns, and a full tap of delay moves the sample to 34.3 ns, which leaves 4.8 ns of setup. The byte is held until at least 50 + 4.0 + 15 = 69 ns.

What is not covered
-------------------

The read-timing corners of ONFI channel, section Testing, include a window cut to 5 ns with its centre in a gap between bands. The die model checks every mode 4 limit above except tCCS. None of the assumed figures has been measured, and the DELAYF model steps by exactly the nominal 25 ps.
