`verilator_config

// Primitive models are simulation stand-ins, not design RTL
lint_off -file "*sim/prims/*"

// The reset synchronizer drives its flops asynchronously by design
lint_off -rule SYNCASYNCNET -file "*rtl/common/sync_reset.v"

// CS_N is synchronized for the frame logic and also clears the QSPI pad enable at once
lint_off -rule SYNCASYNCNET -file "*rtl/top/robin_top.v" -match "*qspi_cs_n*"

// Counters in clocks that run before their resets rely on the flip-flops' power-up values
lint_off -rule PROCASSINIT -file "*rtl/host/clock_reset.v"
lint_off -rule PROCASSINIT -file "*rtl/eth/eth_tx_mac.v"
