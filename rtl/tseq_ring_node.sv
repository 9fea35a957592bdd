// Control ring node, ring clock domain
//
// Every word passes to the output one ring cycle later. A frame whose header
// names this node is collected into an assembly register, and when its last
// needed word has arrived the access is copied into the staging registers and
// requested from the core over a four-phase handshake. The answer fills the
// read data and status words of the same frame as they pass.

module tseq_ring_node #(
  parameter int NODE = 0
) (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,

  output logic        hs_req,
  input  logic        hs_ack,
  output logic [1:0]  hs_op,
  output logic [15:0] hs_addr,
  output logic [63:0] hs_wdata,
  input  logic [2:0]  hs_code,
  input  logic [2:0]  hs_state,
  input  logic [63:0] hs_rdata
);

  localparam logic [3:0] OP_READ  = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;

  localparam logic [2:0] PENDING = 3'd0;
  localparam logic [2:0] DONE    = 3'd1;
  localparam logic [2:0] RETRY   = 3'd3;
  localparam logic [2:0] ERROR   = 3'd4;

  // Acknowledge synchronizer
  logic ack_sync;

  tseq_sync u_ack_sync (
    .clk (ring_clk),
    .d   (hs_ack),
    .q   (ack_sync)
  );

  // Header fields
  logic       header;
  logic [3:0] head_node;
  logic [3:0] head_op;
  logic [2:0] head_count;
  logic       head_bad;

  assign header     = ring_in_valid & ring_in_first;
  assign head_node  = ring_in_data[15:12];
  assign head_op    = ring_in_data[11:8];
  assign head_count = ring_in_data[2:0];
  assign head_bad   = (head_op != OP_READ && head_op != OP_WRITE)
                    || head_count == 3'd0 || head_count > 3'd4
                    || ring_in_data[7:3] != 5'd0;

  // Own frame
  logic       own;
  logic [4:0] word_index;
  logic [2:0] count;
  logic       frame_read;
  logic       frame_bad;
  logic [2:0] frame_code;
  logic [2:0] frame_state;
  logic       waiting;

  logic       word;
  logic [4:0] status_index;
  logic [4:0] last_index;
  logic       status_slot;
  logic       data_slot;
  logic [4:0] slot_offset;
  logic       start_now;
  logic       late;

  assign word         = ring_in_valid & !ring_in_first & own;
  assign status_index = 5'(count) + 5'd10;
  assign last_index   = frame_read ? 5'd1 : 5'(count) + 5'd1;
  assign status_slot  = word & (word_index == status_index);
  assign slot_offset  = word_index - 5'd10;
  assign data_slot    = word & frame_read & (word_index >= 5'd10) & (word_index < status_index);
  assign start_now    = word & !frame_bad & (word_index == last_index);
  assign late         = data_slot & (slot_offset == 5'd0) & waiting;

  // Handshake state
  // After a ring reset the node waits a few cycles before its first request,
  // so that an answer the core is still giving to a request cut by the reset
  // is not taken for the new one.
  logic       launch;
  logic [1:0] settle;
  logic       busy;
  logic       start_go;
  logic       answer;

  assign busy     = hs_req | ack_sync | launch | (settle != 2'd0);
  assign start_go = start_now & !busy & core_rst_n;
  assign answer   = hs_req & ack_sync;

  // Answer code check
  logic [2:0] answer_code;

  always_comb begin
    if (!core_rst_n) begin
      answer_code = ERROR;
    end else if (hs_code == 3'd0 || hs_code > ERROR) begin
      answer_code = ERROR;
    end else begin
      answer_code = hs_code;
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      own         <= 1'b0;
      word_index  <= '0;
      count       <= '0;
      frame_read  <= 1'b0;
      frame_bad   <= 1'b0;
      frame_code  <= PENDING;
      frame_state <= '0;
      waiting     <= 1'b0;
    end else if (header) begin
      own         <= head_node == 4'(NODE);
      word_index  <= 5'd1;
      count       <= head_count;
      frame_read  <= head_op == OP_READ;
      frame_bad   <= head_bad;
      frame_code  <= head_bad ? ERROR : PENDING;
      frame_state <= '0;
      waiting     <= 1'b0;
    end else begin
      if (word) begin
        word_index <= word_index + 1'b1;
      end
      if (status_slot) begin
        own <= 1'b0;
      end

      if (start_now) begin
        if (start_go) begin
          waiting <= 1'b1;
        end else begin
          frame_code <= RETRY;
        end
      end

      if (launch && !core_rst_n && waiting) begin
        frame_code <= RETRY;
        waiting    <= 1'b0;
      end

      if (answer && waiting) begin
        frame_code  <= answer_code;
        frame_state <= core_rst_n ? hs_state : 3'd0;
        waiting     <= 1'b0;
      end

      // A read whose answer misses its first data slot ends in error, so the
      // status never claims data that was not sent.
      if (late) begin
        frame_code  <= ERROR;
        frame_state <= '0;
        waiting     <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_req <= 1'b0;
      launch <= 1'b0;
      settle <= 2'd3;
    end else begin
      if (settle != 2'd0) begin
        settle <= settle - 1'b1;
      end
      launch <= start_go;
      if (launch && core_rst_n) begin
        hs_req <= 1'b1;
      end else if (answer) begin
        hs_req <= 1'b0;
      end
    end
  end

  // Answer data
  logic [63:0] result_data;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_data <= '0;
    end else if (answer && waiting) begin
      result_data <= hs_rdata;
    end
  end

  // Assembly of address and write data
  logic [15:0] asm_addr;
  logic [63:0] asm_data;
  logic [63:0] asm_next;
  logic        data_word;
  logic [4:0]  data_offset;

  assign data_offset = word_index - 5'd2;
  assign data_word   = word & !frame_read & (word_index >= 5'd2) & (word_index <= last_index);

  always_comb begin
    asm_next = asm_data;
    for (int k = 0; k < 4; k++) begin
      if (data_word && data_offset == 5'(k)) begin
        asm_next[16*k +: 16] = ring_in_data;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      asm_data <= '0;
    end else begin
      asm_data <= asm_next;
    end
    if (word && word_index == 5'd1) begin
      asm_addr <= ring_in_data;
    end
  end

  // Staging registers
  // They have no reset and load only while neither req nor the synchronized
  // ack is up, so a request cut by a ring reset keeps its own data.
  always_ff @(posedge ring_clk) begin
    if (start_go) begin
      hs_op    <= frame_read ? 2'd1 : 2'd2;
      hs_addr  <= frame_read ? ring_in_data : asm_addr;
      hs_wdata <= asm_next;
    end
  end

  // Output word
  logic [15:0] fill_word;
  logic [2:0]  shown_code;
  logic [15:0] read_word;

  assign shown_code = (frame_code == PENDING) ? ERROR : frame_code;
  assign read_word  = (frame_code == DONE) ? result_data[16*slot_offset[1:0] +: 16] : 16'd0;

  always_comb begin
    if (status_slot) begin
      fill_word = {9'd0, frame_state, 1'b0, shown_code};
    end else if (data_slot) begin
      fill_word = read_word;
    end else begin
      fill_word = ring_in_data;
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_first <= ring_in_first;
      ring_out_data  <= fill_word;
    end
  end

endmodule
