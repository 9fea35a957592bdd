// Register block, core side of the ring handshake and sequencer control
//
// A request is taken when the synchronized req is seen with ack low, decoded
// and checked against the sequencer state in one cycle, and carried out as a
// one-cycle pulse in the next. ack rises once the answer registers are loaded
// and falls when req is seen low. The sequencer state machine follows the
// command pulses and the status of the capture path and the self-test.

module tseq_regs #(
  parameter int N_STATES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hs_req,
  output logic         hs_ack,
  input  logic [1:0]   hs_op,
  input  logic [15:0]  hs_addr,
  input  logic [63:0]  hs_wdata,
  output logic [2:0]   hs_code,
  output logic [2:0]   hs_state,
  output logic [63:0]  hs_rdata,

  output logic         cfg_we,
  output logic [7:0]   cfg_index,
  output logic [63:0]  cfg_wdata,
  input  logic [63:0]  match_rdata,
  input  logic [63:0]  state_rdata,

  output logic         map_req,
  output logic         map_we,
  output logic [2:0]   map_lane,
  output logic [7:0]   map_addr,
  output logic [63:0]  map_wdata,
  input  logic [511:0] map_q,

  output logic [2:0]   seq_state,
  output logic         testing,
  output logic         cmd_arm,
  output logic         cmd_halt,
  output logic         cmd_abort,
  input  logic         acq,
  input  logic         flushed,
  output logic         drain_start,
  input  logic         read_idle,
  input  logic         drain_empty,

  input  logic         trig_fired,
  input  logic [50:0]  trig_time,
  input  logic [8:0]   entry_count,
  input  logic [7:0]   trig_entry,
  input  logic         trig_lost,
  input  logic [47:0]  last_time,

  output logic         bist_start,
  output logic         bist_abort,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_aborted,
  input  logic [12:0]  bist_fail
);

  localparam logic [2:0] IDLE      = 3'd0;
  localparam logic [2:0] ACQUIRING = 3'd1;
  localparam logic [2:0] FLUSHING  = 3'd2;
  localparam logic [2:0] DRAINING  = 3'd3;
  localparam logic [2:0] TESTING   = 3'd4;

  localparam logic [2:0] DONE    = 3'd1;
  localparam logic [2:0] REFUSED = 3'd2;
  localparam logic [2:0] ERROR   = 3'd4;

  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  // Request synchronizer
  logic req_sync;

  tseq_sync u_req_sync (
    .clk (clk),
    .d   (hs_req),
    .q   (req_sync)
  );

  // Access decode
  // hs_op, hs_addr and hs_wdata are held by the node from before req rises
  // until ack is seen, so they are read here without a synchronizer.
  logic       op_read;
  logic       op_write;
  logic       space_map;
  logic [7:0] index;
  logic       is_id;
  logic       is_command;
  logic       is_status;
  logic       is_trig_time;
  logic       is_last_time;
  logic       is_start;
  logic       is_match;
  logic       is_state;
  logic       is_read_only;
  logic       is_config;
  logic       reg_known;
  logic       one_command;
  logic       idle;

  assign op_read   = hs_op == OP_READ;
  assign op_write  = hs_op == OP_WRITE;
  assign space_map = hs_addr[15];
  assign index     = hs_addr[7:0];

  assign is_id        = index == 8'h00;
  assign is_command   = index == 8'h01;
  assign is_status    = index == 8'h02;
  assign is_trig_time = index == 8'h03;
  assign is_last_time = index == 8'h04;
  assign is_start     = index == 8'h05;
  assign is_match     = index[7:4] == 4'h1;
  assign is_state     = index[7:4] == 4'h4 && {1'b0, index[3:0]} < 5'(N_STATES);
  assign is_read_only = is_id | is_status | is_trig_time | is_last_time;
  assign is_config    = is_start | is_match | is_state;
  assign reg_known    = is_read_only | is_config | is_command;

  assign one_command = hs_wdata[63:4] == 60'd0
                     && (hs_wdata[3:0] == 4'b0001 || hs_wdata[3:0] == 4'b0010
                      || hs_wdata[3:0] == 4'b0100 || hs_wdata[3:0] == 4'b1000);

  assign idle = seq_state == IDLE;

  logic [2:0] code;

  always_comb begin
    if (!op_read && !op_write) begin
      code = ERROR;
    end else if (space_map) begin
      if (hs_addr[14:11] != 4'd0) begin
        code = ERROR;
      end else begin
        code = idle ? DONE : REFUSED;
      end
    end else if (hs_addr[14:8] != 7'd0 || !reg_known) begin
      code = ERROR;
    end else if (op_read) begin
      code = DONE;
    end else if (is_read_only) begin
      code = ERROR;
    end else if (is_command) begin
      if (!one_command) begin
        code = ERROR;
      end else if ((hs_wdata[0] || hs_wdata[3]) && !idle) begin
        code = REFUSED;
      end else begin
        code = DONE;
      end
    end else begin
      code = idle ? DONE : REFUSED;
    end
  end

  // Handshake sequence
  // Step 1 carries the pulses. A register read loads its data at the end of
  // step 2, since the match slices register their read-back, and a map read
  // at the end of step 3, two edges after map_req. Ack rises with the data
  // of a register read and one cycle after that of a map read.
  logic       first_cycle;
  logic [2:0] step;
  logic       begin_access;
  logic       execute;
  logic       done;
  logic       reg_read;
  logic       map_read;

  assign begin_access = req_sync & !hs_ack & (step == 3'd0);
  assign execute      = begin_access & !first_cycle;
  assign done         = code == DONE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_cycle <= 1'b1;
    end else begin
      first_cycle <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step     <= '0;
      hs_ack   <= 1'b0;
      hs_code  <= '0;
      hs_state <= '0;
      reg_read <= 1'b0;
      map_read <= 1'b0;
    end else begin
      // A request already up in the first cycle after reset may have been
      // taken before the reset, so it is answered with error and not run.
      if (begin_access) begin
        hs_code  <= first_cycle ? ERROR : code;
        hs_state <= seq_state;
        reg_read <= execute & done & op_read & !space_map;
        map_read <= execute & done & op_read & space_map;
        step     <= first_cycle ? 3'd2 : 3'd1;
      end else if (step == 3'd2 && !map_read) begin
        hs_ack <= 1'b1;
        step   <= '0;
      end else if (step == 3'd4) begin
        hs_ack <= 1'b1;
        step   <= '0;
      end else if (step != 3'd0) begin
        step <= step + 1'b1;
      end else if (hs_ack && !req_sync) begin
        hs_ack <= 1'b0;
      end
    end
  end

  // Access registers, shared by the configuration and map buses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_index <= '0;
      cfg_wdata <= '0;
      map_lane  <= '0;
      map_we    <= 1'b0;
    end else if (execute) begin
      cfg_index <= index;
      cfg_wdata <= hs_wdata;
      map_lane  <= hs_addr[10:8];
      map_we    <= op_write;
    end
  end

  assign map_addr  = cfg_index;
  assign map_wdata = cfg_wdata;

  // Effect pulses
  logic run;

  assign run = execute & done & op_write & !space_map;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we     <= 1'b0;
      map_req    <= 1'b0;
      cmd_arm    <= 1'b0;
      cmd_halt   <= 1'b0;
      cmd_abort  <= 1'b0;
      bist_start <= 1'b0;
      bist_abort <= 1'b0;
    end else begin
      cfg_we     <= run & is_config;
      map_req    <= execute & done & space_map;
      cmd_arm    <= run & is_command & hs_wdata[0];
      cmd_halt   <= run & is_command & hs_wdata[1] & (seq_state == ACQUIRING);
      cmd_abort  <= run & is_command & hs_wdata[2]
                  & (seq_state == ACQUIRING || seq_state == FLUSHING || seq_state == DRAINING);
      bist_start <= run & is_command & hs_wdata[3];
      bist_abort <= run & is_command & hs_wdata[2] & (seq_state == TESTING);
    end
  end

  // Read data
  logic [63:0] reg_rdata;
  logic [63:0] status_word;
  logic [63:0] lane_word;

  assign status_word = {8'd0, trig_entry, 7'd0, entry_count, 3'd0, bist_fail,
                        6'd0, bist_aborted, bist_done, 3'd0, trig_lost, trig_fired, seq_state};

  always_comb begin
    reg_rdata = '0;
    case (cfg_index)
      8'h00: reg_rdata = {24'd0, 8'(N_STATES), 32'h5453_4551};
      8'h02: reg_rdata = status_word;
      8'h03: reg_rdata = {13'd0, trig_time};
      8'h04: reg_rdata = {16'd0, last_time};
      default: begin
        if (cfg_index[7:4] == 4'h1) begin
          reg_rdata = match_rdata;
        end else if (cfg_index == 8'h05 || cfg_index[7:4] == 4'h4) begin
          reg_rdata = state_rdata;
        end
      end
    endcase
  end

  assign lane_word = map_q[64*map_lane +: 64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_rdata <= '0;
    end else if (begin_access) begin
      hs_rdata <= '0;
    end else if (step == 3'd2 && reg_read) begin
      hs_rdata <= reg_rdata;
    end else if (step == 3'd3) begin
      hs_rdata <= lane_word;
    end
  end

  // Sequencer state
  // The command pulses act one cycle after the decision, together with the
  // state change, so acquiring never sees acq low before arm has raised it
  // and testing never sees the self-test idle before start has reached it.
  logic [2:0] state_next;

  always_comb begin
    state_next  = seq_state;
    drain_start = 1'b0;
    case (seq_state)
      IDLE: begin
        if (cmd_arm) begin
          state_next = ACQUIRING;
        end else if (bist_start) begin
          state_next = TESTING;
        end
      end
      ACQUIRING: begin
        if (cmd_abort) begin
          state_next = IDLE;
        end else if (!acq) begin
          state_next = FLUSHING;
        end
      end
      FLUSHING: begin
        if (cmd_abort) begin
          state_next = IDLE;
        end else if (flushed) begin
          state_next  = DRAINING;
          drain_start = 1'b1;
        end
      end
      DRAINING: begin
        if (read_idle && drain_empty) begin
          state_next = IDLE;
        end
      end
      TESTING: begin
        if (!bist_busy) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state <= IDLE;
      testing   <= 1'b0;
    end else begin
      seq_state <= state_next;
      testing   <= state_next == TESTING;
    end
  end

endmodule
