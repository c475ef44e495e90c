# CLOCK TREE
# core_clk enters at mid-height on the west edge, where the top's spine taps
# it, and the tree spreads east along both rows. The 34 shadow banks hang
# behind their clock gates, which the tree builder balances against the
# free registers.
set clock_buffers [list \
  ${cell_library}__clkbuf_4 \
  ${cell_library}__clkbuf_8 \
  ${cell_library}__clkbuf_16]
clock_tree_synthesis -root_buf ${cell_library}__clkbuf_16 -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# The port buffer from placement drives the long wire to the tree's root, so
# it gets the root's strength. It is swapped only now because the tree
# builder takes a net behind a clock buffer for a finished tree.
set clock_port_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
foreach pin [$clock_port_net getITerms] {
  set instance [$pin getInst]
  if {[[$instance getMaster] getName] eq $port_buffer_cell} {
    $instance swapMaster [[ord::get_db] findMaster ${cell_library}__clkbuf_16]
  }
}
set_propagated_clock [all_clocks]
