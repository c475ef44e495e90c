# CLOCK TREE
# core_clk enters at mid-height on the west edge, where the top's spine taps
# it, and the tree spreads east along both rows. The 34 shadow banks hang
# behind their clock gates, so levels are balanced to keep the gated flops
# within the strip's 0.3 ns share of the skew.
set clock_buffers [list \
  ${cell_library}__clkbuf_4 \
  ${cell_library}__clkbuf_8 \
  ${cell_library}__clkbuf_16]
clock_tree_synthesis -root_buf ${cell_library}__clkbuf_16 -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
