  // Tests added with the functional ECO: the stale ring read at full size,
  // and the counterexamples of the protocol models as sequences at the ports.
`include "pdma_tb_stale_read.svh"
`include "pdma_tb_counterexamples.svh"

  function automatic bit eco1_test(string name);
    return stale_read_test(name) || counterexample_test(name);
  endfunction

  task automatic eco1_run(input string name);
    if (stale_read_test(name))
      stale_read_run(name);
    else
      counterexample_run(name);
  endtask

  initial begin
    wait (running);
    if (eco1_test(test_name)) begin
      eco1_run(test_name);
      finished = 1;
    end
  end
