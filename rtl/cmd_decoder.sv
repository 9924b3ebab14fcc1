module cmd_decoder #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  link_up,

  input  logic                  cmd_avail,
  input  logic [31:0]           cmd_word,
  output logic                  cmd_pop,

  input  logic                  running,
  input  logic [3:0]            sample_batch,
  output logic                  search_start,
  output logic                  search_stop,
  output logic                  spec_wr_valid,
  output logic [7:0]            spec_wr_addr,
  output logic [63:0]           spec_wr_data,
  output logic                  spectrum_valid,

  output logic                  cfg_wr_valid,
  output logic [7:0]            cfg_wr_addr,
  output logic [31:0]           cfg_wr_data,
  output logic [7:0]            cfg_rd_addr,
  input  logic [31:0]           cfg_rd_data,

  output logic                  host_start_valid,
  output logic [5:0]            host_start_channel,
  output logic [5:0]            host_start_bin,
  output logic [7:0]            host_start_code,
  output logic                  host_stop_valid,
  output logic [5:0]            host_stop_channel,

  output logic [LANES-1:0]      lane_cmd_valid,
  output logic                  lane_cmd_stop,
  output logic [3:0]            lane_cmd_slot,
  output logic [3:0]            lane_cmd_tag,
  output logic [23:0]           lane_cmd_freq,
  output logic [7:0]            lane_cmd_delay,
  input  logic [LANES-1:0]      lane_cmd_ready,

  output logic [LANES-1:0]      lane_read_valid,
  output logic [3:0]            lane_read_slot,
  output logic [3:0]            lane_read_tag,
  input  logic [LANES-1:0]      lane_read_ready,
  input  logic [LANES-1:0]      lane_read_data_valid,
  input  logic [LANES*32-1:0]   lane_read_word0,
  input  logic [LANES*32-1:0]   lane_read_word1,
  output logic [LANES-1:0]      lane_read_data_ack,

  output logic                  rec_req,
  output logic [4:0]            rec_len,
  input  logic                  rec_grant,
  output logic                  rec_word_valid,
  output logic [31:0]           rec_word,
  output logic                  rec_word_event
);

  localparam logic [7:0] OP_REG_WRITE = 8'h01;
  localparam logic [7:0] OP_REG_READ = 8'h02;
  localparam logic [7:0] OP_SPECTRUM_LOAD = 8'h03;
  localparam logic [7:0] OP_SEARCH_START = 8'h04;
  localparam logic [7:0] OP_SEARCH_STOP = 8'h05;
  localparam logic [7:0] OP_CHANNEL_START = 8'h06;
  localparam logic [7:0] OP_CHANNEL_STOP = 8'h07;
  localparam logic [7:0] OP_CHANNEL_READ = 8'h08;
  localparam logic [3:0] EVENT_SPECTRUM_BUSY = 4'd2;
  localparam logic [3:0] EVENT_BAD_COMMAND = 4'd3;
  localparam logic [3:0] EVENT_NOT_LOADED = 4'd4;
  localparam logic [7:0] CHANNELS = 8'(16 * LANES);

  typedef enum logic [3:0] {
    HEADER,
    REG_DATA,
    SPEC_LOW,
    SPEC_HIGH,
    START_FREQ,
    START_DELAY,
    DISCARD,
    LANE_CMD,
    READ_REQ,
    READ_WAIT,
    RECORD,
    STREAM,
    READ_FLUSH
  } state_t;

  typedef enum logic [1:0] {
    KIND_EVENT,
    KIND_REGS,
    KIND_CHANNEL
  } kind_t;

  state_t      state_q;
  kind_t       kind_q;
  logic        command_clk;
  logic [31:0] command_q;
  logic        command_valid_q;
  logic        want_command;
  logic        take;
  logic [7:0]  opcode;
  logic [7:0]  address;
  logic [15:0] count;
  logic        channel_ok;
  logic        hold_load;
  logic        hold_clk;
  logic [31:0] hold_q;
  logic [7:0]  delay_q;
  logic [7:0]  addr_q;
  logic [15:0] remain_q;
  logic        last_word;
  logic [5:0]  channel_q;
  logic        stop_q;
  logic [3:0]  tag_q;
  logic [3:0]  event_code_q;
  logic [3:0]  read_count_q;
  logic [4:0]  index_q;
  logic [1:0]  lane_q;
  logic        lane_cmd_ready_sel;
  logic        lane_read_ready_sel;
  logic        lane_data_valid_sel;
  logic [31:0] lane_word0_sel;
  logic [31:0] lane_word1_sel;
  logic        stream_last;
  logic        rec_word_clk;
  logic [31:0] stream_word;
  logic        flush_ack;
  logic        header_load;
  logic        header_clk;
  logic        busy_reject;
  logic        start_reject;
  logic        full_load_q;
  logic        spectrum_valid_q;
  logic        position_step;
  logic        position_load;
  logic        position_clk;
  logic        delay_clk;

  // command words
  assign want_command = (state_q == HEADER || state_q == REG_DATA || state_q == SPEC_LOW || state_q == SPEC_HIGH ||
                      state_q == START_FREQ || state_q == START_DELAY || state_q == DISCARD) && !command_valid_q;
  assign cmd_pop = want_command && cmd_avail && link_up;
  assign take = command_valid_q && link_up;

  clock_gate u_cg_command (
    .clk(clk),
    .enable(cmd_pop),
    .scan_en(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_q <= cmd_word;
  end

  // header fields
  assign opcode = command_q[31:24];
  assign address = command_q[23:16];
  assign count = command_q[15:0];
  assign channel_ok = address < CHANNELS;
  assign last_word = remain_q == 16'd1;

  // lane of the addressed channel
  assign lane_q = channel_q[5:4];

  always_comb begin
    lane_cmd_ready_sel = 1'b0;
    lane_read_ready_sel = 1'b0;
    lane_data_valid_sel = 1'b0;
    lane_word0_sel = 32'd0;
    lane_word1_sel = 32'd0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_q == 2'(l)) begin
        lane_cmd_ready_sel = lane_cmd_ready[l];
        lane_read_ready_sel = lane_read_ready[l];
        lane_data_valid_sel = lane_read_data_valid[l];
        lane_word0_sel = lane_read_word0[32 * l +: 32];
        lane_word1_sel = lane_read_word1[32 * l +: 32];
      end
    end
  end

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= HEADER;
      kind_q <= KIND_EVENT;
      command_valid_q <= 1'b0;
      index_q <= 5'd0;
    end else if (!link_up) begin
      // a channel read already taken by the lane still has to free its buffer
      if (state_q == READ_FLUSH) begin
        state_q <= flush_ack ? HEADER : READ_FLUSH;
      end else if (state_q == READ_WAIT || (state_q == RECORD || state_q == STREAM) && kind_q == KIND_CHANNEL) begin
        state_q <= READ_FLUSH;
      end else begin
        state_q <= HEADER;
      end
      command_valid_q <= 1'b0;
    end else begin
      if (cmd_pop) begin
        command_valid_q <= 1'b1;
      end else if (take) begin
        command_valid_q <= 1'b0;
      end

      case (state_q)
        HEADER: begin
          if (take) begin
            kind_q <= KIND_EVENT;
            state_q <= RECORD;
            case (opcode)
              OP_REG_WRITE: begin
                if (count != 16'd0 && count <= 16'd32) begin
                  state_q <= REG_DATA;
                end
              end
              OP_REG_READ: begin
                if (count != 16'd0 && count <= 16'd15) begin
                  kind_q <= KIND_REGS;
                end
              end
              OP_SPECTRUM_LOAD: begin
                if (count != 16'd0 && count <= 16'd256) begin
                  if (!running) begin
                    state_q <= SPEC_LOW;
                  end
                end
              end
              OP_SEARCH_START: begin
                if (count == 16'd0 && spectrum_valid_q) begin
                  state_q <= HEADER;
                end
              end
              OP_SEARCH_STOP: begin
                if (count == 16'd0) begin
                  state_q <= HEADER;
                end
              end
              OP_CHANNEL_START: begin
                if (count == 16'd2 && channel_ok) begin
                  state_q <= START_FREQ;
                end
              end
              OP_CHANNEL_STOP: begin
                if (count == 16'd0 && channel_ok) begin
                  state_q <= LANE_CMD;
                end
              end
              OP_CHANNEL_READ: begin
                if (count == 16'd0 && channel_ok) begin
                  state_q <= READ_REQ;
                end
              end
              default: begin
              end
            endcase
          end
        end

        REG_DATA: begin
          if (take && last_word) begin
            state_q <= HEADER;
          end
        end

        SPEC_LOW: begin
          if (take) begin
            state_q <= SPEC_HIGH;
          end
        end

        SPEC_HIGH: begin
          if (take) begin
            state_q <= last_word ? HEADER : SPEC_LOW;
          end
        end

        START_FREQ: begin
          if (take) begin
            state_q <= START_DELAY;
          end
        end

        START_DELAY: begin
          if (take) begin
            state_q <= LANE_CMD;
          end
        end

        DISCARD: begin
          if (take && last_word) begin
            state_q <= HEADER;
          end
        end

        LANE_CMD: begin
          if (lane_cmd_ready_sel) begin
            state_q <= HEADER;
          end
        end

        READ_REQ: begin
          if (lane_read_ready_sel) begin
            state_q <= READ_WAIT;
          end
        end

        READ_WAIT: begin
          if (lane_data_valid_sel) begin
            kind_q <= KIND_CHANNEL;
            state_q <= RECORD;
          end
        end

        RECORD: begin
          if (rec_grant) begin
            index_q <= 5'd0;
            state_q <= STREAM;
          end
        end

        STREAM: begin
          index_q <= index_q + 5'd1;
          if (stream_last) begin
            if (kind_q == KIND_EVENT && remain_q != 16'd0) begin
              state_q <= DISCARD;
            end else begin
              state_q <= HEADER;
            end
          end
        end

        READ_FLUSH: begin
          if (flush_ack) begin
            state_q <= HEADER;
          end
        end

        default: begin
          state_q <= HEADER;
        end
      endcase
    end
  end

  assign flush_ack = state_q == READ_FLUSH && lane_data_valid_sel;

  // header registers
  assign header_load = take && state_q == HEADER;
  assign busy_reject = opcode == OP_SPECTRUM_LOAD && count != 16'd0 && count <= 16'd256 && running;
  assign start_reject = opcode == OP_SEARCH_START && count == 16'd0 && !spectrum_valid_q;

  clock_gate u_cg_header (
    .clk(clk),
    .enable(header_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_q <= 6'd0;
      stop_q <= 1'b0;
      event_code_q <= 4'd0;
      read_count_q <= 4'd0;
      full_load_q <= 1'b0;
    end else begin
      channel_q <= address[5:0];
      stop_q <= opcode == OP_CHANNEL_STOP;
      if (busy_reject) begin
        event_code_q <= EVENT_SPECTRUM_BUSY;
      end else if (start_reject) begin
        event_code_q <= EVENT_NOT_LOADED;
      end else begin
        event_code_q <= EVENT_BAD_COMMAND;
      end
      read_count_q <= count[3:0];
      full_load_q <= count == 16'd256;
    end
  end

  // spectrum valid: a core reset can corrupt the memory, so only a whole load after it
  // makes the spectrum usable again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_valid_q <= 1'b0;
    end else if (header_load && opcode == OP_SPECTRUM_LOAD && count == 16'd256 && !running) begin
      spectrum_valid_q <= 1'b0;
    end else if (spec_wr_valid && last_word && full_load_q) begin
      spectrum_valid_q <= 1'b1;
    end
  end

  assign spectrum_valid = spectrum_valid_q;

  // address and word count of the packet
  assign position_step = take && (state_q == REG_DATA || state_q == SPEC_HIGH) ||
                         link_up && state_q == STREAM && kind_q == KIND_REGS && index_q != 5'd0;
  assign position_load = header_load || position_step || take && state_q == DISCARD;

  clock_gate u_cg_position (
    .clk(clk),
    .enable(position_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= 8'd0;
      remain_q <= 16'd0;
    end else if (header_load) begin
      addr_q <= address;
      remain_q <= busy_reject ? {count[14:0], 1'b0} : count;
    end else begin
      if (position_step) begin
        addr_q <= addr_q + 8'd1;
      end
      if (state_q != STREAM) begin
        remain_q <= remain_q - 16'd1;
      end
    end
  end

  // held data: spectrum low word, or start frequency and bin
  assign hold_load = take && (state_q == SPEC_LOW || state_q == START_FREQ);

  clock_gate u_cg_hold (
    .clk(clk),
    .enable(hold_load),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= command_q;
  end

  clock_gate u_cg_delay (
    .clk(clk),
    .enable(take && state_q == START_DELAY),
    .scan_en(scan_en),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_q <= command_q[7:0];
  end

  // batch tag two batches ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q <= 4'd0;
    end else begin
      tag_q <= sample_batch + 4'd2;
    end
  end

  // single-cycle commands and busy-table updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_start <= 1'b0;
      search_stop <= 1'b0;
      host_start_valid <= 1'b0;
      host_stop_valid <= 1'b0;
      lane_read_data_ack <= '0;
    end else begin
      search_start <= take && state_q == HEADER && opcode == OP_SEARCH_START && count == 16'd0 && spectrum_valid_q;
      search_stop <= take && state_q == HEADER && opcode == OP_SEARCH_STOP && count == 16'd0;
      host_start_valid <= link_up && state_q == LANE_CMD && lane_cmd_ready_sel && !stop_q;
      host_stop_valid <= link_up && state_q == LANE_CMD && lane_cmd_ready_sel && stop_q;
      for (int l = 0; l < LANES; l++) begin
        lane_read_data_ack[l] <= lane_q == 2'(l) && (stream_last && kind_q == KIND_CHANNEL || flush_ack);
      end
    end
  end

  assign host_start_channel = channel_q;
  assign host_start_bin = hold_q[29:24];
  assign host_start_code = delay_q;
  assign host_stop_channel = channel_q;

  // register and spectrum writes
  assign cfg_wr_valid = take && state_q == REG_DATA;
  assign cfg_wr_addr = addr_q;
  assign cfg_wr_data = command_q;
  assign cfg_rd_addr = addr_q;

  assign spec_wr_valid = take && state_q == SPEC_HIGH;
  assign spec_wr_addr = addr_q;
  assign spec_wr_data = {command_q, hold_q};

  // lane requests, held until the lane takes them
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_cmd_valid[l] = link_up && state_q == LANE_CMD && lane_q == 2'(l);
    assign lane_read_valid[l] = link_up && state_q == READ_REQ && lane_q == 2'(l);
  end

  assign lane_cmd_stop = stop_q;
  assign lane_cmd_slot = channel_q[3:0];
  assign lane_cmd_tag = tag_q;
  assign lane_cmd_freq = hold_q[23:0];
  assign lane_cmd_delay = delay_q;
  assign lane_read_slot = channel_q[3:0];
  assign lane_read_tag = tag_q;

  // result records
  always_comb begin
    case (kind_q)
      KIND_REGS: rec_len = {1'b0, read_count_q} + 5'd1;
      KIND_CHANNEL: rec_len = 5'd3;
      default: rec_len = 5'd1;
    endcase
  end

  assign rec_req = link_up && state_q == RECORD;
  assign stream_last = link_up && state_q == STREAM && index_q == rec_len - 5'd1;

  always_comb begin
    stream_word = 32'd0;
    case (kind_q)
      KIND_REGS: begin
        stream_word = index_q == 5'd0 ? {4'h5, read_count_q, 16'd0, addr_q} : cfg_rd_data;
      end
      KIND_CHANNEL: begin
        if (index_q == 5'd0) begin
          stream_word = {4'h6, 4'd2, 2'd0, channel_q, 16'd0};
        end else if (index_q == 5'd1) begin
          stream_word = lane_word0_sel;
        end else begin
          stream_word = lane_word1_sel;
        end
      end
      default: begin
        stream_word = {4'h7, 4'd0, event_code_q, 4'd0, 16'd0};
      end
    endcase
  end

  clock_gate u_cg_rec_word (
    .clk(clk),
    .enable(link_up && state_q == STREAM),
    .scan_en(scan_en),
    .gated_clk(rec_word_clk)
  );

  always_ff @(posedge rec_word_clk) begin
    rec_word <= stream_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_word_valid <= 1'b0;
      rec_word_event <= 1'b0;
    end else begin
      rec_word_valid <= link_up && state_q == STREAM;
      rec_word_event <= link_up && state_q == STREAM && kind_q == KIND_EVENT;
    end
  end

endmodule
