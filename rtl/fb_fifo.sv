// Feedback FIFO from clk_fb to clk_core, eight entries of a gap flag and one sample.
// Gray pointers cross through synchronizers, and the reader takes an entry only once
// the synchronized write pointer shows it. Either side's reset starts a four-phase
// handshake: the resetting side raises its reset flag, the other side clears its
// pointer and acknowledges, and neither side moves data again until both flags and
// both acknowledges are low, so both pointers restart from zero together.
module fb_fifo (
    input  logic        wr_clk,
    input  logic        wr_rst,
    input  logic        wr_valid,
    input  logic [23:0] wr_sample,
    input  logic        rd_clk,
    input  logic        rd_rst,
    output logic        rd_valid,
    output logic [23:0] rd_sample,
    output logic        rd_gap,
    output logic        fb_in_reset
);

  localparam int POINTER_STAGES = 3;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [24:0] entry [8];

  logic [3:0]  wr_ptr;
  logic [3:0]  wr_gray;
  logic        wr_flag;
  logic        wr_ack;
  logic        gap_pending;
  logic [3:0]  rd_gray_seen;
  logic        rd_flag_seen;
  logic        rd_ack_seen;
  logic        wr_run;
  logic        full;
  logic        write;

  logic [3:0]  rd_ptr;
  logic [3:0]  rd_gray;
  logic        rd_flag;
  logic        rd_ack;
  logic [3:0]  wr_gray_seen;
  logic        wr_flag_seen;
  logic        wr_ack_seen;
  logic        rd_run;
  logic        read;

  // Crossings into clk_fb
  sync_bit #(.ASYNC_RESET(1'b1)) u_rd_flag_sync (
      .clk(wr_clk),
      .rst(wr_rst),
      .d  (rd_flag),
      .q  (rd_flag_seen)
  );

  sync_bit #(.ASYNC_RESET(1'b1)) u_rd_ack_sync (
      .clk(wr_clk),
      .rst(wr_rst),
      .d  (rd_ack),
      .q  (rd_ack_seen)
  );

  for (genvar i = 0; i < 4; i++) begin : g_rd_gray_sync
    sync_bit #(.ASYNC_RESET(1'b1)) u_sync (
        .clk(wr_clk),
        .rst(wr_rst),
        .d  (rd_gray[i]),
        .q  (rd_gray_seen[i])
    );
  end

  // Crossings into clk_core
  // The write pointer takes one stage more than the writer's flags. After a writer
  // reset the reader then sees the flag no later than any bit of the cleared pointer,
  // and never reads against a half-cleared pointer.
  sync_bit u_wr_flag_sync (
      .clk(rd_clk),
      .rst(rd_rst),
      .d  (wr_flag),
      .q  (wr_flag_seen)
  );

  sync_bit u_wr_ack_sync (
      .clk(rd_clk),
      .rst(rd_rst),
      .d  (wr_ack),
      .q  (wr_ack_seen)
  );

  for (genvar i = 0; i < 4; i++) begin : g_wr_gray_sync
    sync_bit #(.STAGES(POINTER_STAGES)) u_sync (
        .clk(rd_clk),
        .rst(rd_rst),
        .d  (wr_gray[i]),
        .q  (wr_gray_seen[i])
    );
  end

  // Write side
  assign wr_run = ~wr_flag & ~wr_ack & ~rd_flag_seen & ~rd_ack_seen;
  assign full = wr_gray == {~rd_gray_seen[3:2], rd_gray_seen[1:0]};
  assign write = wr_valid & wr_run & ~full;

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_flag <= 1'b1;
      wr_ack <= 1'b0;
      wr_ptr <= '0;
      gap_pending <= 1'b0;
    end else begin
      wr_flag <= wr_flag & ~rd_ack_seen;
      wr_ack <= rd_flag_seen & (wr_gray == 4'd0);
      if (rd_flag_seen) begin
        wr_ptr <= '0;
        gap_pending <= 1'b0;
      end else if (write) begin
        wr_ptr <= wr_ptr + 1'b1;
        gap_pending <= 1'b0;
      end else if (wr_valid && wr_run) begin
        gap_pending <= 1'b1;
      end
    end
  end

  // The published pointer has no asynchronous clear. It clears on the first clk_fb
  // edge after the reset flag has risen, so it can never change ahead of the flag.
  always_ff @(posedge wr_clk) begin
    if (wr_flag || rd_flag_seen) begin
      wr_gray <= '0;
    end else if (write) begin
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      entry[wr_ptr[2:0]] <= {gap_pending, wr_sample};
    end
  end

  // Read side
  assign rd_run = ~rd_flag & ~rd_ack & ~wr_flag_seen & ~wr_ack_seen;
  assign read = rd_run & (rd_gray != wr_gray_seen);

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_flag <= 1'b1;
      rd_ack <= 1'b0;
      rd_ptr <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_flag <= rd_flag & ~wr_ack_seen;
      rd_ack <= wr_flag_seen & (rd_gray == 4'd0);
      rd_valid <= read;
      if (wr_flag_seen) begin
        rd_ptr <= '0;
        rd_gray <= '0;
      end else if (read) begin
        rd_ptr <= rd_ptr + 1'b1;
        rd_gray <= to_gray(rd_ptr + 1'b1);
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (read) begin
      {rd_gap, rd_sample} <= entry[rd_ptr[2:0]];
    end
  end

  assign fb_in_reset = wr_flag_seen;

endmodule
