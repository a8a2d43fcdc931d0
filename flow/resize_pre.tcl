# test-control trees
# scan_en and test_mode are constant in every mode, and the repair leaves
# constant nets alone, so each would stay one unbuffered net on thousands of
# pins. For this step alone their case analysis is lifted, and each port gets
# a buffer that the repair then builds into a tree.
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}
