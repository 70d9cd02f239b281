  // A max_payload change during a packet, a max_read change during a read,
  // a power-up with a rate gate enabled and its clock stopped, and posts and
  // doorbells among packets that hold a ring memory, and the packet rate on
  // bound queues while posts and returns join their rings.
`include "pdma_tb_payload_change.svh"
`include "pdma_tb_read_size_change.svh"
`include "pdma_tb_power_up_enable.svh"
`include "pdma_tb_ring_hold.svh"
`include "pdma_tb_ring_rate.svh"

  function automatic bit fix_test(string name);
    return name inside {"wr_payload_change", "tx_read_size_change", "power_up_enable_set", "rx_ring_hold",
                         "rx_ring_rate"};
  endfunction

  task automatic fix_run(input string name);
    case (name)
      "wr_payload_change": test_wr_payload_change();
      "tx_read_size_change": test_tx_read_size_change();
      "rx_ring_hold": test_rx_ring_hold();
      "rx_ring_rate": test_rx_ring_rate();
      default: test_power_up_enable_set();
    endcase
  endtask

  initial begin
    wait (running);
    if (fix_test(test_name)) begin
      fix_run(test_name);
      finished = 1;
    end
  end
