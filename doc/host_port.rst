Host port and register bus
==========================

The management processor reaches every register of the recorder through one QSPI port. The host port (``host_port``) samples the QSPI pins with the 50 MHz mgmt clock, decodes each access and answers the mgmt registers itself. Every other access crosses into the core through one ``handshake_bridge``. There the register bus (``register_bus``) answers the global block, passes core addresses to the core units, and carries flash, eth_tx and eth_rx addresses over one more bridge each into their own domains. The reset controller (``clock_reset``) runs in the mgmt domain. It releases every domain after power-up, holds a domain in reset on request, and watches the forwarded clock and RXC.

The command set, the status byte and the points at which a write or a read is issued are defined in Interface, section Host protocol.

Accesses
--------

A unit that answers within about 20 cycles of its own clock meets the read deadline of Interface, section Host protocol, at 10 MHz (LVDS and QSPI timing budgets, section QSPI host port). A read that misses it returns status bit 0 clear and zero data, and it counts as dropped. You can repeat it, or lower SCK to read a slow unit. Its answer can still arrive during the next access, and the port gives a core answer only to the read that it passed into the core. A read that meets the late answer is therefore dropped if it needs the core (an earlier access is still in flight), and a read of a mgmt register or an unmapped address returns its own data. In the same way, the status byte reports a late write answer only while no later access has been taken, so a write dropped behind it shows status bit 1.

Dropped accesses
----------------

The port drops an access in these cases:

.. list-table::
   :header-rows: 1

   * - Cause
     - Where it is detected
     - Status bit 2
   * - target domain, or the core, in reset (held, clock lost, PLL unlocked)
     - host port, from the reset controller's view
     - 1
   * - an earlier access is still in flight
     - host port
     - 0
   * - remote domain in reset as seen from the core
     - register bus
     - 1
   * - a reset of either side cleared a bridge while the access was in it
     - bridge (``src_dropped``)
     - 1
   * - a unit gave no ``reg_ack`` within 64 cycles of its domain
     - register bus or remote port
     - 0
   * - a remote bridge gave no answer within 1,023 core cycles
     - register bus
     - 0
   * - no answer within 250 mgmt cycles (5 µs)
     - host port, which then resets its bridge
     - 0

The reset controller gives the host port a view of each domain that asserts with the reset request and releases three mgmt cycles after the domain's own reset, one cycle later than the bridge sees it.

Note that a remote bridge that timed out stays busy until its access drains or its domain is reset, and every access to that domain is dropped meanwhile. The remote timeout fires only when a remote clock stops without its reset, which the reset controller prevents. If it happened all the same, the stalled write would execute when the clock came back.

Register map
------------

The register bus answers the global block itself (Interface, section Global), and the host port answers the mgmt block from the reset controller (Interface, section Clocks and resets).

Clocks and resets
-----------------

``board_reset_n`` resets the mgmt domain and, through it, every other domain. A domain leaves reset when the condition below holds and its RESET_HOLD bit is clear.

.. list-table::
   :header-rows: 1

   * - Domain
     - Released when
   * - core, flash
     - PLL A has been locked for 256 mgmt cycles (5.1 µs)
   * - eth_tx
     - PLL B has been locked for 256 mgmt cycles
   * - eth_rx
     - RXC has toggled for 255 mgmt cycles (5.1 µs) without a stop
   * - word
     - the forwarded-clock monitor reports the clock present

The RXC monitor is described in Recorder specification, section RXC monitor. At 10 Mb/s RXC still toggles every 400 ns, so a slow link is not taken for a stop.

Forwarded-clock monitor
~~~~~~~~~~~~~~~~~~~~~~~

A 4-bit Gray counter runs on the word clock without a reset, and the mgmt domain samples it through one ``sync_bit`` per bit. The monitor applies the two tests of Recorder specification, section Clock loss. A good window holds 96 word cycles. The count of a window can be short by less than one, and 1 % of clock tolerance takes one more, so a good window holds at least 95 at the nominal clock and at 1 % slow, two above the window limit of 93.

On a loss the loss count (CLOCK_STATUS bits 15:8) increments. The controller then restarts the edge clock path in this order: ``eclk_stop`` (ECLKSYNCB STOP) and ``clkdiv_reset`` (CLKDIVF RST) are both asserted for 16 mgmt cycles, ``clkdiv_reset`` is released while ECLKSYNCB still holds the edge clock, and ``eclk_stop`` is released 16 cycles later so the divider starts in phase. The first check window starts in the mgmt cycle after the first word step is seen, so the restart latency of ECLKSYNCB and CLKDIVF and the synchronizer latency are not counted. If no step is seen within 100 mgmt cycles, the sequence starts again. The word domain is released as Recorder specification, section Clock loss, gives, and a short window during that check starts the sequence again without counting another loss.

Ports
-----

.. list-table:: ``host_port``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``qspi_sck``, ``qspi_cs_n``, ``qspi_io_in``
     - in
     - 1, 1, 4
     - QSPI pins, sampled by ``clk_mgmt``, and ``qspi_cs_n`` also clears the pad enable directly
   * - ``qspi_io_out``, ``qspi_io_oe``
     - out
     - 4, 1
     - output nibble and its enable, for the pad buffer, the enable low whenever ``qspi_cs_n`` is high
   * - ``host_irq_n``
     - out
     - 1
     - interrupt, active low
   * - ``domain_reset``
     - in
     - 5
     - reset view from ``clock_reset``, RESET_HOLD bit order
   * - ``mgmt_reg_*``
     - out, in
     -
     - mgmt registers, read data one cycle after ``mgmt_reg_valid``
   * - ``bus_valid``, ``bus_ready``, ``bus_write``, ``bus_addr``, ``bus_wdata``
     - out, in, out
     - 1, 1, 1, 16, 32
     - access in the core domain
   * - ``bus_rsp_valid``, ``bus_rsp_dropped``, ``bus_rsp_in_reset``, ``bus_rsp_rdata``
     - in
     - 1, 1, 1, 32
     - answer from the register bus
   * - ``interrupt_pending``
     - in
     - 1
     - from the register bus, core domain

.. list-table:: ``register_bus``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``bus_*``, ``bus_rsp_*``
     - in, out
     -
     - access from the host port
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - out
     - 1, 1, 16, 32
     - core register bus
   * - ``unit_ack``, ``unit_rdata``
     - in
     - 8, 256
     - answer of core unit ``reg_addr[11:8]``, unit 0 unused
   * - ``flash_reg_*``, ``eth_tx_reg_*``, ``eth_rx_reg_*``
     - out, in
     -
     - the same bus in each remote domain
   * - ``record_enable``, ``monitor_enable``, ``playback_enable``
     - out
     - 1
     - CONTROL
   * - ``recording``, ``link_locked``, ``media_full``, ``power_fail_active``
     - in
     - 1
     - STATUS
   * - ``command_valid``, ``command_code``
     - out
     - 1, 8
     - one-cycle pulse when COMMAND is written
   * - ``command_finish``, ``command_failed``
     - in
     - 1
     - end of the command and its result
   * - ``time_load``, ``time_load_value``, ``time_now``
     - out, out, in
     - 1, 48, 48
     - time base
   * - ``interrupt_sources``
     - in
     - 8
     - one-cycle pulses that set INTERRUPT_STATUS
   * - ``interrupt_pending``
     - out
     - 1
     - to the host port

.. list-table:: ``clock_reset``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``board_reset_n``, ``pll_a_locked``, ``pll_b_locked``
     - in
     - 1
     - asynchronous inputs
   * - ``clk_word``, ``clk_core``, ``clk_flash``, ``clk_eth_rx``, ``clk_eth_tx``
     - in
     - 1
     - domain clocks for the reset synchronizers and the monitors
   * - ``rst_mgmt``, ``rst_word``, ``rst_core``, ``rst_flash``, ``rst_eth_rx``, ``rst_eth_tx``
     - out
     - 1
     - domain resets
   * - ``domain_reset``
     - out
     - 5
     - reset view for the host port
   * - ``eclk_stop``, ``clkdiv_reset``
     - out
     - 1
     - ECLKSYNCB STOP and CLKDIVF RST
   * - ``forwarded_clock_present``, ``rxc_present``
     - out
     - 1
     - monitor results, mgmt domain
   * - ``mgmt_reg_*``
     - in, out
     -
     - RESET_HOLD and CLOCK_STATUS

Verification
------------

``tests/unit/host/run.sh`` builds two Verilator testbenches. The host testbench drives the port with its own QSPI host model at 10 MHz against ``clock_reset``, ``register_bus`` and a register stand-in in each domain.

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
   * - plain accesses
     - a write and read in every domain, the mgmt registers, unmapped space, the global block, interrupts
   * - domain held in reset
     - for core, flash, eth_tx and eth_rx, a write and a read are dropped with status bits 1 and 2 set, and the write is never executed after the release
   * - first access after a release
     - the last nibble of a write is swept in 10 ns steps from 50 ns before to 190 ns after each reset release, and of a read in 20 ns steps. Each write is either dropped with bit 2 set and never executed, or executed exactly once. Both outcomes occur for every domain.
   * - reset in mid-access
     - a flash write in flight when PLL A unlocks is dropped and never executed
   * - RXC stopped during an eth_rx read
     - the read is not valid, the port still answers, CLOCK_STATUS shows RXC absent, eth_rx reads are dropped until RXC returns
   * - bus timeout
     - a core unit and a flash unit that never answer cost one dropped access each
   * - forwarded clock stopped for 3 µs, interrupted for 1 µs
     - the word domain is reset within 2.6 µs, released once the clock is back, and the loss count reads 1 and then 2

The power-fail testbench is described in Power fail, section Verification. The word domain has no registers, so accesses into it are not tested. The restart sequence runs against behavioural ECLKSYNCB and CLKDIVF models, so it shows the order of STOP and RST but not the hardware's restart behaviour.
