// Memory self-test engine for all 13 macros
//
// March C- runs twice, with a solid and then a checkerboard background, on
// every macro at once through the shared self-test port, one operation per
// cycle. Read data is compared after the map and capture output registers,
// two edges after the read leaves the port registers, and each macro has a
// sticky fail bit. Guard cycles with both enables low surround every change
// of bist_en, also when the run is aborted.

module tseq_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  // The port name abort, fixed by the top, is also a C++ library name.
  // verilator lint_off SYMRSVDWORD
  input  logic         abort,
  // verilator lint_on SYMRSVDWORD
  output logic         busy,
  output logic         done,
  output logic         aborted,
  output logic [12:0]  fail,

  output logic         bist_en,
  output logic         bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [7:0]   bist_addr,
  output logic [63:0]  bist_din,

  input  logic [511:0] map_q,
  input  logic [287:0] cap_q
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] ENTER = 2'd1;
  localparam logic [1:0] RUN   = 2'd2;
  localparam logic [1:0] LEAVE = 2'd3;

  // Engine clock, running from start to the end of the last guard cycle
  logic engine_clk;
  logic phase_busy;

  tseq_clock_gate u_gate (
    .clk     (clk),
    .enable  (phase_busy | start),
    .scan_en (scan_en),
    .gclk    (engine_clk)
  );

  // March position
  logic [1:0] phase;
  logic [1:0] guard;
  logic       background;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic       abort_seen;

  assign phase_busy = phase != IDLE;
  assign busy       = phase_busy;

  // Element decode
  // Elements 0 to 5: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0.
  logic two_ops;
  logic down;
  logic op_read;
  logic op_value;
  logic address_end;
  logic element_end;
  logic last_op;

  assign two_ops     = element != 3'd0 && element != 3'd5;
  assign down        = element == 3'd3 || element == 3'd4;
  assign op_read     = (two_ops & !second) | (element == 3'd5);
  assign op_value    = (element == 3'd1 || element == 3'd3) ? second
                     : (element == 3'd2 || element == 3'd4) ? !second
                     : 1'b0;
  assign address_end = down ? (address == 8'h00) : (address == 8'hFF);
  assign element_end = address_end & (!two_ops | second);
  assign last_op     = element_end & (element == 3'd5) & background;

  function automatic logic [63:0] pattern(input logic checkered, input logic value, input logic odd);
    if (checkered) begin
      pattern = {32{2'b01}} ^ {64{value ^ odd}};
    end else begin
      pattern = {64{value}};
    end
  endfunction

  // Sequence and guard cycles
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= IDLE;
      guard      <= '0;
      abort_seen <= 1'b0;
      done       <= 1'b0;
      aborted    <= 1'b0;
      bist_en    <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase      <= ENTER;
            guard      <= '0;
            abort_seen <= 1'b0;
            done       <= 1'b0;
            aborted    <= 1'b0;
            bist_en    <= 1'b1;
          end
        end
        ENTER: begin
          guard <= guard + 1'b1;
          if (abort) begin
            phase      <= LEAVE;
            guard      <= '0;
            abort_seen <= 1'b1;
          end else if (guard == 2'd1) begin
            phase <= RUN;
          end
        end
        RUN: begin
          if (abort) begin
            phase      <= LEAVE;
            guard      <= '0;
            abort_seen <= 1'b1;
          end else if (last_op) begin
            phase <= LEAVE;
            guard <= '0;
          end
        end
        default: begin
          guard <= guard + 1'b1;
          if (guard == 2'd1) begin
            bist_en <= 1'b0;
          end
          if (guard == 2'd3) begin
            phase   <= IDLE;
            done    <= !abort_seen;
            aborted <= abort_seen;
          end
        end
      endcase
    end
  end

  // March counters
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      background <= 1'b0;
      element    <= '0;
      second     <= 1'b0;
      address    <= '0;
    end else if (phase == IDLE) begin
      background <= 1'b0;
      element    <= '0;
      second     <= 1'b0;
      address    <= '0;
    end else if (phase == RUN && !abort) begin
      if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!element_end) begin
          address <= down ? address - 1'b1 : address + 1'b1;
        end else if (element == 3'd5) begin
          element    <= '0;
          background <= 1'b1;
          address    <= '0;
        end else begin
          element <= element + 1'b1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'h00;
        end
      end
    end
  end

  // Port registers
  // Every background repeats with a period of two bits, so the write data
  // needs only an even and an odd bit register.
  logic       issue;
  logic       din_even;
  logic       din_odd;
  logic [1:0] write_bits;
  logic       tag_read;
  logic       tag_checkered;
  logic       tag_value;

  assign issue      = (phase == RUN) & !abort;
  assign write_bits = 2'(pattern(background, op_value, address[0]));

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men      <= 1'b0;
      bist_wen      <= 1'b0;
      bist_ren      <= 1'b0;
      bist_addr     <= '0;
      din_even      <= 1'b0;
      din_odd       <= 1'b0;
      tag_read      <= 1'b0;
      tag_checkered <= 1'b0;
      tag_value     <= 1'b0;
    end else begin
      bist_men <= issue;
      bist_wen <= issue & !op_read;
      bist_ren <= issue & op_read;
      tag_read <= issue & op_read;
      if (issue) begin
        bist_addr     <= address;
        din_even      <= write_bits[0];
        din_odd       <= write_bits[1];
        tag_checkered <= background;
        tag_value     <= op_value;
      end
    end
  end

  assign bist_din = {32{din_odd, din_even}};

  // Compare two edges after the read
  logic check_read;
  logic check_checkered;
  logic check_value;
  logic check_odd;
  logic compare;
  logic compare_checkered;
  logic compare_value;
  logic compare_odd;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read        <= 1'b0;
      check_checkered   <= 1'b0;
      check_value       <= 1'b0;
      check_odd         <= 1'b0;
      compare           <= 1'b0;
      compare_checkered <= 1'b0;
      compare_value     <= 1'b0;
      compare_odd       <= 1'b0;
    end else begin
      check_read        <= tag_read;
      check_checkered   <= tag_checkered;
      check_value       <= tag_value;
      check_odd         <= bist_addr[0];
      compare           <= check_read;
      compare_checkered <= check_checkered;
      compare_value     <= check_value;
      compare_odd       <= check_odd;
    end
  end

  logic [63:0] expected;
  logic [12:0] mismatch;

  assign expected = pattern(compare_checkered, compare_value, compare_odd);

  for (genvar i = 0; i < 8; i++) begin : g_lane
    assign mismatch[i] = map_q[64*i +: 64] != expected;
  end

  for (genvar k = 0; k < 4; k++) begin : g_word
    assign mismatch[8 + k] = cap_q[64*k +: 64] != expected;
  end

  assign mismatch[12] = cap_q[287:256] != expected[31:0];

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (phase == IDLE && start) begin
      fail <= '0;
    end else if (compare) begin
      fail <= fail | mismatch;
    end
  end

endmodule
