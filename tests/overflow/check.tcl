# Feeds routed_overflow a route's output through the logger, as the global
# router prints it: TEST_CASE table gives a table with 7 overflowed gcells,
# TEST_CASE none gives output with no table.
source flow/lib/overflow.tcl
proc fake_route {with_table} {
  utl::report "\[INFO GRT-0096\] Final congestion report:"
  if {$with_table} {
    utl::report "Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow"
    utl::report "met1            272444         62945           23.10%             1 /  0 /  2"
    utl::report "Total          1165249        232064           19.92%             2 /  2 / 7"
  }
  utl::report "\[INFO GRT-0018\] Total wirelength: 1914874 um"
}
set count [routed_overflow "test route" {fake_route [expr {$::env(TEST_CASE) eq "table"}]}]
puts "COUNT $count"
