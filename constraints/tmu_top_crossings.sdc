# ============================================================================
# tmu_top_crossings.sdc
# Bounds on the paths between the core and fabric clocks
# ============================================================================

# clk and hclk are asynchronous. Every path between them belongs to the
# commit, snapshot and reload handshakes or to a reset status: a toggle or
# level into a two-flop synchronizer, or data held still by its handshake
# until the synchronized toggle enables the capture. Each path is bounded
# from launch to capture, and its hold check is dropped, because the two
# clock trees have no fixed phase. Clock groups would remove the bound as
# well.

# ----------------------------------------------------------------------------
# Fabric to core
# ----------------------------------------------------------------------------

# Commit and snapshot requests and the fabric reset into their
# synchronizers, and the committed set into the shadow registers behind the
# commit's clock gate. The bound is one fabric period, because hresetn
# arrives half of it after the edge, and the shadow registers load only
# after the drain, many core cycles after the synchronized request.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Core to fabric
# ----------------------------------------------------------------------------

# Commit and snapshot acknowledges, the reload request and the core reset
# status into their synchronizers, and the snapshot registers into the read
# data, bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
