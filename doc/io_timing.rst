LVDS and QSPI timing budgets
============================

LVDS lanes
----------

Each lane carries 300 Mb/s on the 150 MHz forwarded clock, so a unit interval (UI) lasts 3.33 ns. Each lane passes a DELAYF and an IDDRX2F on the edge clock. Training sets each lane's DELAYF to the centre of its eye (Ingest, framer and striper, section LVDS ingest), and bit slip and lane alignment absorb whole bits and words of skew, so static skew costs delay range and not eye width.

.. list-table:: Assumed figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Source skew between the forwarded clock and any lane, static
     - ±0.25 ns
     - assumed
   * - Source jitter of a lane against the forwarded clock
     - 0.30 ns peak to peak
     - assumed
   * - Duty-cycle distortion of the forwarded clock at the edge clock
     - ±0.10 ns
     - assumed
   * - Board skew between the clock pair and any lane pair, static
     - ±0.10 ns
     - assumed (15 mm of mismatch)
   * - Edge clock jitter added by the pad, ECLKSYNCB and the edge clock tree
     - 0.05 ns
     - assumed
   * - IDDRX2F setup plus hold
     - 0.60 ns
     - assumed, to be checked against the ECP5 family data sheet for grade 8
   * - DELAYF step and range
     - 25 ps, 3.175 ns from tap 0 to tap 127
     - assumed, the simulation figure of the primitive, as in the ONFI bus timing budget
   * - Drift of the DELAYF delay with temperature and supply over a recording
     - ±0.15 ns
     - assumed
   * - Drift of the source's clock-to-data delay over a recording
     - ±0.10 ns
     - assumed

Everything that moves after training, or that training cannot see, comes off the eye:

.. list-table:: Eye at the IDDRX2F
   :header-rows: 1

   * - Item
     - ns
   * - Unit interval
     - 3.33
   * - Source jitter
     - −0.30
   * - Duty-cycle distortion, the short half period
     - −0.20
   * - Edge clock jitter
     - −0.05
   * - IDDRX2F setup plus hold
     - −0.60
   * - Tap quantization, half a step each side
     - −0.03
   * - DELAYF drift, both ways
     - −0.30
   * - Source drift, both ways
     - −0.20
   * - Eye left
     - 1.65, or 0.83 on each side of the sample point

The DELAYF covers 3.175 ns of the 3.33 ns UI, so 0.16 ns of phase is reached by no tap. When the eye centre falls there, the nearest tap lies 0.08 ns off centre, and the smaller side keeps 0.75 ns. Training does not repeat while a lane stays locked, so both drift allowances must hold for a whole recording. A relock without training blocks keeps the last trained taps, also across a reset of the word domain. Only a lock on data blocks alone before the first training uses tap 64 with no eye search, which this budget does not cover.

QSPI host port
--------------

The 50 MHz mgmt clock samples SCK, CS_N and IO[3:0] through a two-flop ``sync_bit`` each, five samples in an SCK period at 10 MHz. The port sees a rising edge 40 to 60 ns after the edge at the pin, when the synchronized SCK is high and was low one cycle before, and it takes the IO nibble that passed through its synchronizers on the same mgmt edge.

The pad enable of ``qspi_io`` does not wait for the synchronizers. A flip-flop set at the status phase holds it, and the CS_N pin clears that flip-flop asynchronously and also gates its output, so the enable falls through one LUT path as CS_N rises. The flip-flop is low whenever CS_N falls, so the release of its clear has no recovery hazard. ``flow/report.py`` takes that path from pad to pad out of nextpnr's timing report and fails a layout in which it exceeds 38 ns or is missing.

.. list-table:: Assumed figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Host clock-to-output on IO after the falling SCK edge
     - 15 ns maximum
     - assumed
   * - Host setup and hold on IO at the rising SCK edge
     - 5 ns and 2 ns
     - assumed
   * - Skew between SCK and any IO line at the recorder's pins
     - ±2 ns
     - assumed
   * - Recorder clock-to-pad of a LVCMOS33 output, DRIVE 8
     - 3 to 8 ns
     - assumed
   * - Recorder LVCMOS33 input buffer, pad to fabric
     - 2 ns maximum
     - assumed
   * - Recorder LVCMOS33 output disable, enable to high impedance at the pad
     - 8 ns maximum
     - assumed
   * - Skew between CS_N and any IO line at the host
     - ±2 ns
     - assumed

The budget at 10 MHz:

.. list-table::
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - Each SCK phase seen by at least one mgmt sample
     - 50 ns high or low against one 20 ns period
     - 30 ns
   * - IO setup at the recorder
     - 50 − 15 (host output) − 2 (skew)
     - 33 ns
   * - IO hold at the recorder, sample taken up to two mgmt cycles after the edge
     - 50 − 40 − 2
     - 8 ns
   * - Output setup at the host
     - 100 − 60 (synchronizer and register) − 8 (pad) − 5 (host setup)
     - 27 ns
   * - Output hold at the host
     - 40 + 3 − 2
     - 41 ns
   * - CS_N high between accesses, seen by two mgmt samples
     - 50 ns assumed minimum against 40 ns
     - 10 ns
   * - ``qspi_io`` released after CS_N rises, before the host drives the next frame
     - 50 − 2 (skew) − 2 (input buffer) − 8 (output disable) − routed path
     - 38 ns less the routed path

The IO hold margin shrinks as the duty cycle moves away from 50 %, which sets the limit of 45 ns for each SCK phase at 10 MHz.

A read has six SCK periods for its round trip, from its last address nibble to the sixth dummy clock (Interface, section Host protocol). One mgmt cycle goes to registering the request and one to capturing the answer, which leaves 600 − 40 = 560 ns at 10 MHz. The synchronizers delay the issue and the latch alike, so they cost nothing here. The five dummy clocks before the port drives IO are the turnaround. A read that misses the window is handled as Host port and register bus, section Accesses, gives.

What is not covered
-------------------

Nothing here is measured, and the out-of-context timing runs do not reach the I/O cells.
