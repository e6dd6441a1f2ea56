# TCK AND CORE CLOCK
# BIST request and done each pass a two-stage synchronizer, and the status
# words are captured only while the synchronized done is high. The bound of
# one TCK period keeps the status words ahead of done, which needs two. It
# also bounds the scan ports against the core registers outside shift.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# RESETS
# The core and bus reset ports enter only their synchronizers in the
# functional modes, and reach the reset pins directly in test mode, where
# the tester changes them with the clocks stopped. Each is bounded to one
# period of its clock, and hold and removal are not checked.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports bus_rst_n]
set_false_path -hold -from [get_ports bus_rst_n]
# TRST clears the TAP asynchronously and is released with TMS high, so no
# TCK register changes at the release edge
set_max_delay 40.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# BUS CLOCK AND THE SCAN CHAINS
# Chain 0 enters the bus registers from scan_in[0] and leaves them for the
# core registers through a lockup latch on the bus clock. Both hops carry
# data only in shift, where every register is on tck and they are timed as
# tck paths. Elsewhere scan_en is low, and they are bounded like the other
# crossings: one TCK period from scan_in[0], whose input delay alone is
# 16 ns, and one core period from the latch, with no hold check between the
# asynchronous clocks.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks bus_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks bus_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks bus_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks bus_clk] -to [get_clocks core_clk]
