  task automatic test_tx_read_size_change();
    fail("test tx_read_size_change not written");
  endtask
