  task automatic test_power_up_enable_set();
    fail("test power_up_enable_set not written");
  endtask
