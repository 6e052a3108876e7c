// SRAM control: reference ring, capture windows, stream reads and host window reads.
// Every new reference sample is written to the 2,048-word ring until the ring holds
// 1,024 samples past the capture start, and stays held until the sequencer releases
// it. Feedback samples fill the capture bank, and the two banks swap roles at each
// capture start. All SRAM inputs are registered here, read data is registered at the
// macro pins and a second register after a mux carries it on, so a request in cycle
// c returns its data in cycle c + 4.
module mem_ctrl (
    input  logic        clk,
    input  logic        rst,

    input  logic        ref_valid,
    input  logic [31:0] ref_sample,
    input  logic        dfe_in_reset,
    input  logic        fb_valid,
    input  logic [23:0] fb_sample,
    input  logic        fb_gap,
    input  logic        fb_in_reset,

    input  logic        capture_start,
    input  logic        ring_release,
    output logic        fresh,
    output logic        ref_full,
    output logic        fb_full,
    output logic        gap_seen,
    output logic        host_bank,
    output logic [15:0] ref_stamp,
    output logic [15:0] fb_stamp,

    input  logic        stream_valid,
    input  logic [10:0] stream_ref_offset,
    input  logic        stream_fb_read,
    input  logic [9:0]  stream_fb_index,
    input  logic [3:0]  stream_tag,
    output logic        out_valid,
    output logic [3:0]  out_tag,
    output logic [31:0] out_ref,
    output logic [23:0] out_fb,

    input  logic        host_read,
    input  logic [9:0]  host_addr,
    output logic        host_valid,
    output logic [23:0] host_data
);

  localparam int WINDOW = 1024;

  logic [10:0] write_pointer;
  logic [10:0] start_pointer;
  logic        ring_hold;
  logic        counting;
  logic [9:0]  after_count;
  logic [10:0] fresh_count;
  logic        ring_write;
  logic [10:0] ring_read_index;

  logic        capture_bank;
  logic        bank_now;
  logic        filling;
  logic [10:0] fb_count;
  logic [9:0]  fb_index;
  logic        cap_write;

  logic [8:0]  ring_addr;
  logic [31:0] ring_wdata;
  logic        ring_write_n;
  logic [3:0]  ring_select_n;
  logic [8:0]  cap_addr [2];
  logic [31:0] cap_wdata;
  logic [1:0]  cap_write_n;
  logic [3:0]  cap_select_n;

  logic [31:0] ring_dout [4];
  logic [31:0] cap_dout [4];
  logic [31:0] ring_read [4];
  logic [23:0] cap_read [4];

  logic [2:0]  pipe_valid;
  logic [3:0]  pipe_tag [3];
  logic [1:0]  pipe_ring [3];
  logic [1:0]  pipe_cap [3];
  logic [2:0]  pipe_host;
  logic [1:0]  pipe_host_cap [3];

  // Ring write pointer and hold
  // The hold starts once 1,024 samples have been written from the capture start on,
  // so the ring keeps the 1,024 before it and the 1,024 after it.
  assign ring_write = ref_valid & ~ring_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (ring_write) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_hold <= 1'b0;
      counting <= 1'b0;
      after_count <= '0;
    end else if (ring_release) begin
      ring_hold <= 1'b0;
      counting <= 1'b0;
    end else if (capture_start) begin
      counting <= 1'b1;
      after_count <= 10'(ring_write);
    end else if (counting && ring_write) begin
      after_count <= after_count + 1'b1;
      if (after_count == 10'(WINDOW - 1)) begin
        ring_hold <= 1'b1;
        counting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_start) begin
      start_pointer <= write_pointer;
    end
  end

  assign ref_full = ring_hold;

  // Fresh samples since the last release
  always_ff @(posedge clk) begin
    if (rst || dfe_in_reset || (ring_release && ring_hold)) begin
      fresh_count <= '0;
    end else if (ring_write && !fresh) begin
      fresh_count <= fresh_count + 1'b1;
    end
  end

  assign fresh = fresh_count[10];

  // Capture bank and window fill
  assign bank_now = capture_start ? ~capture_bank : capture_bank;
  assign cap_write = fb_valid & (capture_start | filling);

  always_ff @(posedge clk) begin
    if (rst) begin
      // The first capture after a reset fills window A
      capture_bank <= 1'b1;
      filling <= 1'b0;
      fb_count <= '0;
      gap_seen <= 1'b0;
    end else begin
      capture_bank <= bank_now;
      if (capture_start) begin
        fb_count <= 11'(fb_valid);
        gap_seen <= fb_valid & fb_gap;
        filling <= 1'b1;
      end else if (cap_write) begin
        fb_count <= fb_count + 1'b1;
        gap_seen <= gap_seen | fb_gap;
      end
      if (ring_release || (cap_write && fb_index == 10'(WINDOW - 1))) begin
        filling <= 1'b0;
      end
    end
  end

  assign fb_index = capture_start ? 10'd0 : fb_count[9:0];
  assign fb_full = fb_count[10];
  assign host_bank = ~capture_bank;

  // Sample stamps
  always_ff @(posedge clk) begin
    if (rst || dfe_in_reset) begin
      ref_stamp <= '0;
    end else if (ref_valid) begin
      ref_stamp <= ref_stamp + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || fb_in_reset) begin
      fb_stamp <= '0;
    end else if (fb_valid) begin
      fb_stamp <= fb_stamp + 1'b1;
    end
  end

  // Ring inputs
  // Ring writes and stream reads never meet, because streams run only while the
  // ring is held.
  assign ring_read_index = start_pointer + stream_ref_offset;

  always_ff @(posedge clk) begin
    ring_addr <= ring_write ? write_pointer[8:0] : ring_read_index[8:0];
    ring_wdata <= ref_sample;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_write_n <= 1'b1;
      ring_select_n <= '1;
    end else begin
      ring_write_n <= ~ring_write;
      for (int i = 0; i < 4; i++) begin
        ring_select_n[i] <= ~((ring_write && write_pointer[10:9] == 2'(i))
                            || (stream_valid && ring_read_index[10:9] == 2'(i)));
      end
    end
  end

  // Capture inputs
  // The host window is always the bank that the measurement does not use, so a host
  // read never meets a capture write or a stream read on one SRAM.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (cap_write && bank_now == 1'(b)) begin
        cap_addr[b] <= fb_index[8:0];
      end else if (stream_valid && stream_fb_read && capture_bank == 1'(b)) begin
        cap_addr[b] <= stream_fb_index[8:0];
      end else begin
        cap_addr[b] <= host_addr[8:0];
      end
    end
    cap_wdata <= {8'd0, fb_sample};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_write_n <= '1;
      cap_select_n <= '1;
    end else begin
      for (int b = 0; b < 2; b++) begin
        cap_write_n[b] <= ~(cap_write && bank_now == 1'(b));
        for (int h = 0; h < 2; h++) begin
          cap_select_n[2*b+h] <= ~((cap_write && bank_now == 1'(b) && fb_index[9] == 1'(h))
                                 || (stream_valid && stream_fb_read && capture_bank == 1'(b)
                                     && stream_fb_index[9] == 1'(h))
                                 || (host_read && bank_now != 1'(b) && host_addr[9] == 1'(h)));
        end
      end
    end
  end

  // SRAMs
  sram_512x32 u_ref_ram0 (
      .clk     (clk),
      .select_n(ring_select_n[0]),
      .write_n (ring_write_n),
      .mask    (4'hF),
      .addr    (ring_addr),
      .wdata   (ring_wdata),
      .rdata   (ring_dout[0])
  );

  sram_512x32 u_ref_ram1 (
      .clk     (clk),
      .select_n(ring_select_n[1]),
      .write_n (ring_write_n),
      .mask    (4'hF),
      .addr    (ring_addr),
      .wdata   (ring_wdata),
      .rdata   (ring_dout[1])
  );

  sram_512x32 u_ref_ram2 (
      .clk     (clk),
      .select_n(ring_select_n[2]),
      .write_n (ring_write_n),
      .mask    (4'hF),
      .addr    (ring_addr),
      .wdata   (ring_wdata),
      .rdata   (ring_dout[2])
  );

  sram_512x32 u_ref_ram3 (
      .clk     (clk),
      .select_n(ring_select_n[3]),
      .write_n (ring_write_n),
      .mask    (4'hF),
      .addr    (ring_addr),
      .wdata   (ring_wdata),
      .rdata   (ring_dout[3])
  );

  sram_512x32 u_cap_ram0 (
      .clk     (clk),
      .select_n(cap_select_n[0]),
      .write_n (cap_write_n[0]),
      .mask    (4'hF),
      .addr    (cap_addr[0]),
      .wdata   (cap_wdata),
      .rdata   (cap_dout[0])
  );

  sram_512x32 u_cap_ram1 (
      .clk     (clk),
      .select_n(cap_select_n[1]),
      .write_n (cap_write_n[0]),
      .mask    (4'hF),
      .addr    (cap_addr[0]),
      .wdata   (cap_wdata),
      .rdata   (cap_dout[1])
  );

  sram_512x32 u_cap_ram2 (
      .clk     (clk),
      .select_n(cap_select_n[2]),
      .write_n (cap_write_n[1]),
      .mask    (4'hF),
      .addr    (cap_addr[1]),
      .wdata   (cap_wdata),
      .rdata   (cap_dout[2])
  );

  sram_512x32 u_cap_ram3 (
      .clk     (clk),
      .select_n(cap_select_n[3]),
      .write_n (cap_write_n[1]),
      .mask    (4'hF),
      .addr    (cap_addr[1]),
      .wdata   (cap_wdata),
      .rdata   (cap_dout[3])
  );

  // Read registers at the pins
  // Read data leaves the macro after the falling edge of clk_core and has 4 ns to
  // get here, so these registers take it with nothing in front of them.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      ring_read[i] <= ring_dout[i];
      cap_read[i] <= cap_dout[i][23:0];
    end
  end

  // Request sideband, in step with the SRAM
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
      pipe_host <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], stream_valid};
      pipe_host <= {pipe_host[1:0], host_read};
    end
  end

  always_ff @(posedge clk) begin
    pipe_tag[0] <= stream_tag;
    pipe_ring[0] <= ring_read_index[10:9];
    pipe_cap[0] <= {capture_bank, stream_fb_index[9]};
    pipe_host_cap[0] <= {~bank_now, host_addr[9]};
    for (int s = 1; s < 3; s++) begin
      pipe_tag[s] <= pipe_tag[s-1];
      pipe_ring[s] <= pipe_ring[s-1];
      pipe_cap[s] <= pipe_cap[s-1];
      pipe_host_cap[s] <= pipe_host_cap[s-1];
    end
  end

  // Pipeline register after the read mux
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      host_valid <= 1'b0;
    end else begin
      out_valid <= pipe_valid[2];
      host_valid <= pipe_host[2];
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= pipe_tag[2];
    out_ref <= ring_read[pipe_ring[2]];
    out_fb <= cap_read[pipe_cap[2]];
    host_data <= cap_read[pipe_host_cap[2]];
  end

endmodule
