# Clock tree settings

# Buffers
# The tree builder takes its root buffer, its inner levels and its
# leaves each from one cell. sg13g2_buf_8 drives a 300 um segment with two
# branch inputs (about 60 fF) at 0.07 ns of slew at slow, and sg13g2_buf_4
# drives a leaf of eight flip-flops within 50 um (about 45 fF) at 0.09 ns.
# Every buffer is then sized to its load in clock_fanout.tcl.
# Dummy loads, which only even out the tree builder's own branches, are left
# out.

# Leaves and spacing
# The kit's Liberty limits every pin to a fanout of 8, clock buffers too, so
# a leaf holds 8 sinks at most. At 0.18 ns of slew a sg13g2_buf_2 leaf drives
# about 53 fF; eight clock pins take 22 fF, which leaves about 215 um of wire,
# the net of eight sinks within 50 um. On the trunk a buffer every 300 um
# keeps the slew under 0.1 ns with a third of the stages of 100 um spacing.
export PRE_CTS_TCL = $(CALTRG_FLOW)/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 -distance_between_buffers 300 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -dont_use_dummy_load -no_insertion_delay

# Balance
# The tree builder's own balance puts its delay buffers in the trunk above
# the clock gates, where they ran in idle (1.46 of 2.45 mW in release 1.2).
# It is turned off, and clock_balance.tcl pads each gate's subtree below the
# gate instead.

# Repair after the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CALTRG_FLOW)/cts_repair.tcl
export CALTRG_SDC = $(CALTRG_ROOT)/constraints/caltrg_func.sdc
export CALTRG_SHIFT_SDC = $(CALTRG_ROOT)/constraints/caltrg_shift.sdc
export HOLD_SLACK_MARGIN = 0.05
