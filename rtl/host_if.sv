module host_if (
  input  logic        scan_en,

  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,
  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        res_ready,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        link_up,
  output logic        cmd_avail,
  output logic [31:0] cmd_word,
  input  logic        cmd_pop,
  output logic [4:0]  res_free,
  input  logic        res_push,
  input  logic [31:0] res_word
);

  localparam logic [3:0] RECORD_EVENT = 4'h7;

  // fabric side state
  logic        accept;
  logic        accept_q;
  logic        accept_prev_q;
  logic        push_q;
  logic [31:0] cmd_data_q;
  logic        fabric_reset_req_q;
  logic        core_reset_ack_q;
  logic        core_reset_req_sync;
  logic        fabric_reset_ack_sync;
  logic        fabric_up_q;
  logic        fabric_up_next;
  logic        fabric_clear;
  logic        core_seen_q;
  logic        fabric_seen_q;
  logic [1:0]  lost_q;
  logic [1:0]  lost_window;
  logic [2:0]  lost_sum;
  logic        event_shown_q;
  logic        event_pending;
  logic        event_taken;
  logic        cmd_push;
  logic [3:0]  cmd_free;
  logic        res_load;
  logic        res_readable;
  logic        res_pop;
  logic        res_empty;
  logic [31:0] res_head;
  logic        res_data_load;
  logic        res_data_clk;
  logic [31:0] event_word;

  // core side state
  logic        core_reset_req_q;
  logic        fabric_reset_ack_q;
  logic        fabric_reset_req_sync;
  logic        core_reset_ack_sync;
  logic        core_up_q;
  logic        core_up_next;
  logic        core_clear;
  logic        cmd_empty;
  logic [4:0]  res_fifo_free;

  // command port registers
  assign accept = cmd_valid && cmd_ready;

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      accept_q <= 1'b0;
      accept_prev_q <= 1'b0;
      push_q <= 1'b0;
    end else begin
      accept_q <= accept;
      accept_prev_q <= accept_q;
      push_q <= accept && fabric_up_next;
    end
  end

  always_ff @(posedge clk_fabric) begin
    cmd_data_q <= cmd_data;
  end

  // reset handshake, fabric side
  // each domain raises a request from its own reset and drops it once the other
  // domain acknowledges, so a reset pulse shorter than a clock period of the
  // other domain is still seen there
  sync_bit u_sync_core_req (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .d(core_reset_req_q),
    .q(core_reset_req_sync)
  );

  sync_bit u_sync_fabric_ack (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .d(fabric_reset_ack_q),
    .q(fabric_reset_ack_sync)
  );

  assign fabric_up_next = !fabric_reset_req_q && !core_reset_req_sync;
  assign fabric_clear = !fabric_up_next;

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      fabric_reset_req_q <= 1'b1;
      core_reset_ack_q <= 1'b0;
      fabric_up_q <= 1'b0;
    end else begin
      fabric_reset_req_q <= fabric_reset_req_q && !fabric_reset_ack_sync;
      core_reset_ack_q <= core_reset_req_sync;
      fabric_up_q <= fabric_up_next;
    end
  end

  // reset event contents
  // the core reset is first seen here two or three edges after it was asserted,
  // and cmd_ready falls one edge later, so the words taken at those three edges
  // are the ones lost in the window
  assign lost_window = 2'(accept_prev_q) + 2'(accept_q) + 2'(accept);
  assign lost_sum = {1'b0, event_taken ? 2'd0 : lost_q} + {1'b0, lost_window};
  assign event_pending = core_seen_q || fabric_seen_q;
  assign event_taken = event_shown_q && res_valid && res_ready;

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      core_seen_q <= 1'b0;
      fabric_seen_q <= 1'b1;
      lost_q <= 2'd0;
    end else begin
      if (core_reset_req_sync) begin
        core_seen_q <= 1'b1;
      end else if (event_taken) begin
        core_seen_q <= 1'b0;
      end

      if (event_taken) begin
        fabric_seen_q <= 1'b0;
      end

      if (fabric_up_q && core_reset_req_sync) begin
        lost_q <= lost_sum[2] ? 2'd3 : lost_sum[1:0];
      end else if (event_taken) begin
        lost_q <= 2'd0;
      end
    end
  end

  assign event_word = {RECORD_EVENT, 4'd0, 4'd0, lost_q, fabric_seen_q, core_seen_q, 16'd0};

  // command fifo, fabric to core
  // a word taken at the edge where the core reset is seen is counted as lost,
  // so it is kept out even if the link is back at the next edge
  assign cmd_push = push_q && !fabric_clear;

  async_fifo #(
    .DEPTH(8),
    .WIDTH(32)
  ) u_cmd_fifo (
    .scan_en(scan_en),
    .w_clk(clk_fabric),
    .w_rst_n(rst_fabric_n),
    .w_clear(fabric_clear),
    .w_push(cmd_push),
    .w_data(cmd_data_q),
    .w_free(cmd_free),
    .r_clk(clk_core),
    .r_rst_n(rst_core_n),
    .r_clear(core_clear),
    .r_pop(cmd_pop),
    .r_data(cmd_word),
    .r_empty(cmd_empty)
  );

  // cmd_ready is registered, so the fifo keeps room for the word taken at the
  // next edge and for the one already in the port register
  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= fabric_up_next && cmd_free >= 4'd2 + 4'(cmd_push);
    end
  end

  // result fifo, core to fabric
  async_fifo #(
    .DEPTH(16),
    .WIDTH(32)
  ) u_res_fifo (
    .scan_en(scan_en),
    .w_clk(clk_core),
    .w_rst_n(rst_core_n),
    .w_clear(core_clear),
    .w_push(res_push && !core_clear),
    .w_data(res_word),
    .w_free(res_fifo_free),
    .r_clk(clk_fabric),
    .r_rst_n(rst_fabric_n),
    .r_clear(fabric_clear),
    .r_pop(res_pop),
    .r_data(res_head),
    .r_empty(res_empty)
  );

  // result port register
  // res_ready loads the register and pops the fifo in the same cycle, because a
  // registered copy of it would repeat or lose a word
  assign res_load = res_ready || !res_valid;
  assign res_readable = !res_empty && fabric_up_next;
  assign res_pop = res_load && res_readable && !(event_pending && !event_shown_q);
  assign res_data_load = res_load && fabric_up_next && (event_pending && !event_shown_q || res_readable);

  clock_gate u_cg_res_data (
    .clk(clk_fabric),
    .enable(res_data_load || !rst_fabric_n),
    .scan_en(scan_en),
    .gated_clk(res_data_clk)
  );

  always_ff @(posedge res_data_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      res_data <= 32'd0;
    end else if (event_pending && !event_shown_q) begin
      res_data <= event_word;
    end else begin
      res_data <= res_head;
    end
  end

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      res_valid <= 1'b0;
      event_shown_q <= 1'b0;
    end else if (!fabric_up_next) begin
      res_valid <= 1'b0;
      event_shown_q <= 1'b0;
    end else if (res_load) begin
      res_valid <= event_pending && !event_shown_q || res_readable;
      event_shown_q <= event_pending && !event_shown_q;
    end
  end

  // reset handshake, core side
  sync_bit u_sync_fabric_req (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(fabric_reset_req_q),
    .q(fabric_reset_req_sync)
  );

  sync_bit u_sync_core_ack (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(core_reset_ack_q),
    .q(core_reset_ack_sync)
  );

  // the core side waits for its acknowledge to fall as well, so a second core
  // reset cannot take a stale acknowledge for its own
  assign core_up_next = !core_reset_req_q && !core_reset_ack_sync && !fabric_reset_req_sync && !fabric_reset_ack_q;
  assign core_clear = !core_up_next;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_reset_req_q <= 1'b1;
      fabric_reset_ack_q <= 1'b0;
      core_up_q <= 1'b0;
    end else begin
      core_reset_req_q <= core_reset_req_q && !core_reset_ack_sync;
      fabric_reset_ack_q <= fabric_reset_req_sync;
      core_up_q <= core_up_next;
    end
  end

  // core outputs
  // a reset of the fabric side moves its pointers at once, so reads stop on the
  // synchronized request itself, not on the registered link state
  assign link_up = core_up_q;
  assign cmd_avail = !cmd_empty && core_up_q && !fabric_reset_req_sync;
  assign res_free = core_up_q ? res_fifo_free : 5'd0;

endmodule
