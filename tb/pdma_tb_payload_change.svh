  task automatic test_wr_payload_change();
    fail("test wr_payload_change not written");
  endtask
