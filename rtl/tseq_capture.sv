// Capture buffer of 256 entries, each with eight samples and an entry word
//
// A processed group that stores a sample writes one entry two cycles after it
// leaves the state loop. A gap too long for the 24-bit delta puts a marker in
// front of the entry, and the entries behind it then wait one cycle in a
// backlog register. After a stop the entries are read oldest first through a
// stallable pipeline into cap_q, which shows the macro outputs every cycle
// during the self-test.

// A DELTA_WIDTH below 24 only lowers the marker threshold, for simulation.
module tseq_capture #(
  parameter int DELTA_WIDTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arm,
  // The port name abort, fixed by the top, is also a C++ library name.
  // verilator lint_off SYMRSVDWORD
  input  logic         abort,
  // verilator lint_on SYMRSVDWORD
  input  logic         testing,

  input  logic         grp_valid,
  input  logic [7:0]   grp_mask,
  input  logic         grp_trig,
  input  logic [2:0]   grp_trig_pos,
  input  logic [47:0]  grp_ts,
  input  logic [255:0] samples,

  input  logic         drain_start,
  output logic         rd_valid,
  output logic [287:0] rd_data,
  input  logic         rd_ready,

  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_din,
  output logic [287:0] cap_q,

  output logic [8:0]   entry_count,
  output logic [7:0]   trig_entry,
  output logic         trig_lost,
  output logic [47:0]  last_time,
  output logic         flushed,
  output logic         read_idle
);

  // Groups since the previous entry, saturating one past the delta range
  logic [DELTA_WIDTH:0] gap;
  logic                 gap_over;
  logic                 has_entry;
  logic                 trig_stored;

  assign gap_over    = gap[DELTA_WIDTH];
  assign has_entry   = grp_valid & (grp_mask != 8'h00);
  assign trig_stored = grp_mask[grp_trig_pos];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= '0;
    end else if (arm) begin
      gap <= '0;
    end else if (grp_valid) begin
      if (has_entry) begin
        gap <= (DELTA_WIDTH + 1)'(1);
      end else if (!gap_over) begin
        gap <= gap + 1'b1;
      end
    end
  end

  // Entry formed from the group at the loop output
  logic        entry_valid;
  logic        entry_marker;
  logic        entry_trig;
  logic [7:0]  entry_mask;
  logic [23:0] entry_delta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid  <= 1'b0;
      entry_marker <= 1'b0;
      entry_trig   <= 1'b0;
      entry_mask   <= '0;
      entry_delta  <= '0;
    end else begin
      entry_valid  <= has_entry & !arm;
      entry_marker <= has_entry & gap_over;
      entry_trig   <= has_entry & grp_trig;
      entry_mask   <= grp_mask;
      entry_delta  <= gap_over ? 24'd0 : 24'(gap[DELTA_WIDTH-1:0]);
    end
  end

  // Write stage
  // The backlog shares cap_q, since acquisition and drain never overlap. A
  // marker never meets a full backlog, because it follows a group without an
  // entry and that cycle empties the backlog.
  logic         backlog_full;
  logic         backlog_trig;
  logic         backlog_load;
  logic         write;
  logic         write_group;
  logic         write_trig;
  logic [7:0]   wp;
  logic         trig_written;

  assign write        = backlog_full | entry_valid;
  assign write_group  = backlog_full | !entry_marker;
  assign write_trig   = backlog_full ? backlog_trig : entry_trig;
  assign backlog_load = entry_valid & (backlog_full | entry_marker);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog_full <= 1'b0;
      backlog_trig <= 1'b0;
    end else begin
      backlog_full <= backlog_load & !arm;
      if (backlog_load) begin
        backlog_trig <= entry_trig;
      end
    end
  end

  // Pointer, count and trigger entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wp           <= '0;
      entry_count  <= '0;
      trig_entry   <= '0;
      trig_written <= 1'b0;
      trig_lost    <= 1'b0;
      last_time    <= '0;
    end else if (arm) begin
      wp           <= '0;
      entry_count  <= '0;
      trig_entry   <= '0;
      trig_written <= 1'b0;
      trig_lost    <= 1'b0;
      last_time    <= '0;
    end else begin
      if (write) begin
        wp <= wp + 1'b1;
        if (!entry_count[8]) begin
          entry_count <= entry_count + 1'b1;
        end
      end

      if (write && write_group && write_trig) begin
        trig_entry   <= wp;
        trig_written <= 1'b1;
      end

      if (grp_valid && grp_trig && !trig_stored) begin
        trig_lost <= 1'b1;
      end
      if (write && trig_written && wp == trig_entry) begin
        trig_lost <= 1'b1;
      end

      if (has_entry) begin
        last_time <= grp_ts;
      end
    end
  end

  // Timestamp of the entry before last_time's, for the marker
  // It loads beside last_time, so in the marker's write cycle it holds the
  // group before the gap while last_time already holds the group after it.
  // Both are multiples of 8, so the low three bits are not kept.
  logic [47:3] previous_time;

  always_ff @(posedge clk) begin
    if (has_entry) begin
      previous_time <= last_time[47:3];
    end
  end

  assign flushed = !grp_valid & !entry_valid & !backlog_full;

  // Write data from backlog, marker or delay line
  logic         select_backlog;
  logic         select_marker;
  logic [287:0] group_entry;
  logic [287:0] write_data;

  assign select_backlog = backlog_full;
  assign select_marker  = !backlog_full & entry_marker;
  assign group_entry    = {entry_mask, entry_delta, samples};

  always_comb begin
    if (select_backlog) begin
      write_data = cap_q;
    end else if (select_marker) begin
      write_data = {192'd0, last_time, previous_time, 3'd0};
    end else begin
      write_data = group_entry;
    end
  end

  // Read pipeline
  logic [7:0]   rd_ptr;
  logic [8:0]   rd_left;
  logic         dout_valid;
  logic         cap_load;
  logic         issue;
  logic [287:0] dout;

  assign cap_load = dout_valid & (!rd_valid | rd_ready);
  assign issue    = (rd_left != 9'd0) & !abort & (!dout_valid | cap_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr     <= '0;
      rd_left    <= '0;
      dout_valid <= 1'b0;
      rd_valid   <= 1'b0;
    end else begin
      if (drain_start) begin
        rd_ptr  <= wp - entry_count[7:0];
        rd_left <= entry_count;
      end else if (abort) begin
        rd_left <= '0;
      end else if (issue) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_left <= rd_left - 1'b1;
      end

      dout_valid <= issue | (dout_valid & !cap_load);
      rd_valid   <= cap_load | (rd_valid & !rd_ready);
    end
  end

  assign read_idle = (rd_left == 9'd0) & !dout_valid & !rd_valid;

  // Read register, also the backlog and the self-test compare register
  always_ff @(posedge clk) begin
    if (testing || cap_load) begin
      cap_q <= dout;
    end else if (backlog_load) begin
      cap_q <= {entry_mask, entry_marker ? 24'd0 : entry_delta, samples};
    end
  end

  assign rd_data = cap_q;

  // Macros, whose functional ports stay idle while testing
  logic       mem_write;
  logic       mem_read;
  logic       mem_enable;
  logic [7:0] mem_addr;

  assign mem_write  = !testing & write;
  assign mem_read   = !testing & issue;
  assign mem_enable = mem_write | mem_read;
  assign mem_addr   = write ? wp : rd_ptr;

  for (genvar k = 0; k < 4; k++) begin : g_word
    tseq_sram_256x64 u_word (
      .clk       (clk),
      .men       (mem_enable),
      .wen       (mem_write),
      .ren       (mem_read),
      .addr      (mem_addr),
      .din       (write_data[64*k +: 64]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .dout      (dout[64*k +: 64])
    );
  end

  tseq_sram_256x32 u_entry (
    .clk       (clk),
    .men       (mem_enable),
    .wen       (mem_write),
    .ren       (mem_read),
    .addr      (mem_addr),
    .din       (write_data[287:256]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .dout      (dout[287:256])
  );

endmodule
