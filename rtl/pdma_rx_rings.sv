// Block rings: four ring memories, with head and count per queue in flip-flops
//
// Queue q lives in macro q mod 4, so neighbouring queues use different ports. Posts
// and block returns append at a ring's tail one at a time, and each append is shown
// to the engines, so the engine holding the queue can take the block into its
// read-ahead window. A queue that binds an engine has its first two slots read at
// fixed times, the head in stage 1 and the slot after it in stage 2, so both blocks
// are known before its next packet decides. Each macro serves one access a cycle,
// binding reads first, then appends, then the engines' read request. An append or a
// read request that a binding read holds off raises start_hold, which keeps the next
// packet start out, so that binding leaves the macro free within three cycles.
module pdma_rx_rings (
  input  logic clk,
  input  logic rst,

  // block posts
  input  logic post_valid,
  output logic post_ready,
  input  logic [5:0] post_queue,
  input  logic [3:0] post_block,
  input  logic [51:0] post_addr,

  // block returns
  input  logic return_valid,
  output logic return_ready,
  input  logic [5:0] return_queue,
  input  logic [3:0] return_block,
  input  logic [51:0] return_addr,

  // binding of the packet in stage 1
  input  logic stage1_valid,
  input  logic [5:0] stage1_queue,
  input  logic stage1_miss,
  output logic [3:0] lookup_head,
  output logic [4:0] lookup_count,
  output logic bind_read_valid,
  output logic [5:0] bind_read_queue,
  output logic [3:0] bind_read_slot,
  output logic [51:0] bind_read_block,

  // engine reads
  output logic request_ready,
  output logic [5:0] request_held_queue,
  input  logic request_valid,
  input  logic [5:0] request_queue,
  input  logic [3:0] request_slot,
  output logic read_valid,
  output logic read_block_valid,
  output logic [5:0] read_queue,
  output logic [3:0] read_slot,
  output logic [51:0] read_block,

  // appends and pops
  output logic append_valid,
  output logic [5:0] append_queue,
  output logic [3:0] append_slot,
  output logic [51:0] append_block,
  input  logic pop_valid,
  input  logic [5:0] pop_queue,
  input  logic [3:0] pop_slot,

  // no packet start in the next cycle
  output logic start_hold,

  output logic ev_ring_overflow
);

  localparam int QUEUES = 64;
  localparam int MACROS = 4;

  logic [3:0] head [QUEUES];
  logic [4:0] count [QUEUES];

  // post input register
  logic held_valid;
  logic [5:0] held_queue;
  logic [3:0] held_block;
  logic [51:0] held_addr;
  logic post_take;
  logic held_next;

  // binding reads
  logic bind_second;
  logic [5:0] bind_second_queue;
  logic [3:0] bind_second_slot;
  logic bind_issue;
  logic [5:0] bind_issue_queue;
  logic [3:0] bind_issue_slot;
  logic bind_issue_known;
  logic [MACROS-1:0] bind_port;

  // engine read request
  logic held_request;
  logic [5:0] held_request_queue;
  logic [3:0] held_request_slot;
  logic request_cancel;
  logic request_issue;
  logic request_drop;
  logic [MACROS-1:0] request_port;

  // append stage
  logic choose_return;
  logic return_last;
  logic [5:0] source_queue;
  logic [3:0] source_head;
  logic [4:0] source_count;
  logic stage_load;
  logic stage_valid;
  logic stage_full;
  logic [5:0] stage_queue;
  logic [3:0] stage_slot;
  logic [3:0] stage_block;
  logic [51:0] stage_addr;
  logic [MACROS-1:0] binding_macro;
  logic write_commit;
  logic write_drop;
  logic [MACROS-1:0] write_port;
  logic append_waits;
  logic request_waits;

  // macro ports
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;
  logic [7:0] macro_address [MACROS];
  logic [63:0] macro_wdata [MACROS];
  logic [63:0] macro_rdata [MACROS];

  // reads in flight
  logic bind_issued;
  logic bind_issued_known;
  logic bind_read_known;
  logic [5:0] bind_issued_queue;
  logic [3:0] bind_issued_slot;
  logic request_issued;
  logic request_issued_read;
  logic [5:0] request_issued_queue;
  logic [3:0] request_issued_slot;

  // post input register
  assign post_take = post_valid & post_ready;
  assign held_next = (held_valid & ~(stage_load & ~choose_return)) | post_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      post_ready <= 1'b0;
    end else begin
      held_valid <= held_next;
      post_ready <= ~held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (post_take) begin
      held_queue <= post_queue;
      held_block <= post_block;
      held_addr <= post_addr;
    end
  end

  // binding reads
  assign lookup_head = head[stage1_queue];
  assign lookup_count = count[stage1_queue];

  always_ff @(posedge clk) begin
    if (rst) begin
      bind_second <= 1'b0;
    end else begin
      bind_second <= stage1_miss & (lookup_count > 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    bind_second_queue <= stage1_queue;
    bind_second_slot <= lookup_head + 4'd1;
  end

  // Stage 1 and stage 2 never both hold a packet, so the two reads never meet.
  // Every miss takes its port, and the read of an empty ring is dropped on return,
  // so that the ring count stays off the path that settles the port.
  assign bind_issue = stage1_miss | bind_second;
  assign bind_issue_queue = stage1_valid ? stage1_queue : bind_second_queue;
  assign bind_issue_slot = stage1_valid ? lookup_head : bind_second_slot;
  assign bind_issue_known = ~stage1_valid | (lookup_count != 5'd0);
  assign bind_port = bind_issue ? (MACROS'(1) << bind_issue_queue[1:0]) : '0;

  // engine read request, held until its macro is free
  // A request that arrives while the held read cannot issue replaces it. The
  // dropped read is still answered, without a block, so that its engine clears
  // the pending slot and asks again.
  assign request_ready = ~held_request;
  assign request_held_queue = held_request_queue;
  assign request_issue = held_request & ~bind_port[held_request_queue[1:0]]
    & ~write_port[held_request_queue[1:0]];
  assign request_drop = held_request & ~request_issue & request_valid;
  assign request_port = request_issue ? (MACROS'(1) << held_request_queue[1:0]) : '0;

  // A held read can wait while its queue is evicted, bound again and popped on.
  // Once its slot is popped, the read could land 15 or more pops later in the
  // window of the slot's next pass, so it is cancelled then, without an answer.
  // No engine waits for one, since an engine pops a slot only with its block in
  // hand.
  assign request_cancel = held_request & pop_valid & (pop_queue == held_request_queue)
    & (pop_slot == held_request_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_request <= 1'b0;
    end else begin
      held_request <= (held_request & ~request_issue & ~request_cancel) | request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      held_request_queue <= request_queue;
      held_request_slot <= request_slot;
    end
  end

  // Posts and returns take turns into the append stage, which finds the tail and
  // checks for a full ring as it loads. A pop moves head and count together, so the
  // tail it found stays right until the append is written. Pops arrive a cycle
  // after the decision, when the queue's engine is still bound.
  assign choose_return = return_valid & ~(held_valid & return_last);
  assign source_queue = choose_return ? return_queue : held_queue;
  assign source_head = head[source_queue];
  assign source_count = count[source_queue];
  assign stage_load = ~stage_valid & (return_valid | held_valid);
  assign return_ready = stage_load & choose_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      return_last <= 1'b0;
    end else begin
      if (stage_load) begin
        stage_valid <= 1'b1;
        return_last <= choose_return;
      end else if (write_commit | write_drop) begin
        stage_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_full <= source_count[4];
      stage_queue <= source_queue;
      stage_slot <= source_head + source_count[3:0];
      stage_block <= choose_return ? return_block : held_block;
      stage_addr <= choose_return ? return_addr : held_addr;
    end
  end

  // An append keeps off any macro that binding may read in this cycle, hit or miss,
  // so that its port is settled by registers alone. An engine bound in the same
  // cycle as an append to its queue still sees it, a cycle later.
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      binding_macro[macro] = (stage1_valid & (stage1_queue[1:0] == 2'(macro)))
        | (bind_second & (bind_second_queue[1:0] == 2'(macro)));
    end
  end

  // A packet start reads its queue's macro in the next cycle on a miss, and again in
  // the cycle after, and starts come at most every second cycle, so misses can hold
  // a macro in every cycle. An append or a read request that waits for a binding
  // read takes the next start away. Binding then leaves every macro free by the
  // third cycle of a wait, and an append commits at the latest then. A read request
  // goes in that cycle or, behind an append, in the next. Waits that end in the next
  // cycle anyway take no start away. A hit reads nothing: it holds an append for its
  // one cycle only, since neither a second read nor another packet in stage 1 can
  // follow it. A read request behind an append is free in the next cycle unless a
  // start already made misses there, since the stage is empty then and the append
  // kept the second read of an earlier miss off its macro.
  assign append_waits = stage_valid & ~stage_full & bind_port[stage_queue[1:0]];
  assign request_waits = held_request & bind_port[held_request_queue[1:0]];
  assign start_hold = append_waits | request_waits;

  assign write_drop = stage_valid & stage_full;
  assign write_commit = stage_valid & ~stage_full & ~binding_macro[stage_queue[1:0]];
  assign write_port = write_commit ? (MACROS'(1) << stage_queue[1:0]) : '0;

  // engines see the append a cycle after it is written
  always_ff @(posedge clk) begin
    if (rst) begin
      append_valid <= 1'b0;
      ev_ring_overflow <= 1'b0;
    end else begin
      append_valid <= write_commit;
      ev_ring_overflow <= write_drop;
    end
  end

  always_ff @(posedge clk) begin
    append_queue <= stage_queue;
    append_slot <= stage_slot;
    append_block <= stage_addr;
  end

  // head and count, with an append and a pop able to meet
  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (rst) begin
        head[queue] <= 4'd0;
        count[queue] <= 5'd0;
      end else begin
        if (pop_valid & (pop_queue == 6'(queue))) begin
          head[queue] <= head[queue] + 4'd1;
        end
        case ({write_commit & (stage_queue == 6'(queue)), pop_valid & (pop_queue == 6'(queue))})
          2'b10: count[queue] <= count[queue] + 5'd1;
          2'b01: count[queue] <= count[queue] - 5'd1;
          default: count[queue] <= count[queue];
        endcase
      end
    end
  end

  // macro input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= '0;
      macro_we <= '0;
    end else begin
      macro_ce <= bind_port | request_port | write_port;
      macro_we <= write_port;
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (bind_port[macro]) begin
        macro_address[macro] <= {bind_issue_queue[5:2], bind_issue_slot};
      end else if (request_port[macro]) begin
        macro_address[macro] <= {held_request_queue[5:2], held_request_slot};
      end else begin
        macro_address[macro] <= {stage_queue[5:2], stage_slot};
      end
      macro_wdata[macro] <= {8'd0, stage_addr, stage_block};
    end
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_ring
    pdma_ram_256x64 u_ring (
      .clk(clk),
      .ce(macro_ce[macro]),
      .we(macro_we[macro]),
      .addr(macro_address[macro]),
      .wdata(macro_wdata[macro]),
      .rdata(macro_rdata[macro])
    );
  end

  // read data arrives two cycles after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      bind_issued <= 1'b0;
      bind_read_known <= 1'b0;
      request_issued <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      bind_issued <= bind_issue;
      bind_read_known <= bind_issued & bind_issued_known;
      request_issued <= request_issue | request_drop;
      read_valid <= request_issued;
    end
  end

  always_ff @(posedge clk) begin
    bind_issued_known <= bind_issue_known;
    bind_issued_queue <= bind_issue_queue;
    bind_issued_slot <= bind_issue_slot;
    bind_read_queue <= bind_issued_queue;
    bind_read_slot <= bind_issued_slot;
    request_issued_read <= request_issue;
    request_issued_queue <= held_request_queue;
    request_issued_slot <= held_request_slot;
    read_block_valid <= request_issued_read;
    read_queue <= request_issued_queue;
    read_slot <= request_issued_slot;
  end

  assign bind_read_valid = bind_read_known;
  assign bind_read_block = macro_rdata[bind_read_queue[1:0]][55:4];
  assign read_block = macro_rdata[read_queue[1:0]][55:4];

endmodule
