// Register port: four-phase handshake from clk_host into clk_core and back.
// The request and its word are registered on clk_host, the request crosses through a
// synchronizer, and the core then takes the held word, which stays put until host_ack. The
// core performs the access, keeps the read data in a register and raises its
// acknowledge, which crosses back and is answered on host_ack with that data.
module host_bridge (
    input  logic        host_clk,
    input  logic        host_rst,
    input  logic        host_req,
    input  logic        host_we,
    input  logic [7:0]  host_addr,
    input  logic [31:0] host_wdata,
    output logic        host_ack,
    output logic [31:0] host_rdata,
    input  logic        core_clk,
    input  logic        core_rst,
    output logic        access,
    output logic        access_write,
    output logic [7:0]  access_addr,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [31:0] access_rdata
);

  logic        req_held;
  logic        we_held;
  logic [7:0]  addr_held;
  logic [31:0] wdata_held;
  logic        ack_seen;
  logic        req_seen;
  logic        busy;
  logic        ack_core;
  logic [31:0] rdata_core;

  // Host side
  // The request is registered on clk_host, so a host reset drops it at once and
  // the core has finished with it before the host side leaves reset.
  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      req_held <= 1'b0;
    end else begin
      req_held <= host_req;
    end
  end

  // The request word is taken on the edge where the request rises and then held, so
  // the core samples clk_host flops rather than the pins.
  always_ff @(posedge host_clk) begin
    if (!req_held) begin
      we_held <= host_we;
      addr_held <= host_addr;
      wdata_held <= host_wdata;
    end
  end

  sync_bit #(.ASYNC_RESET(1'b1)) u_ack_sync (
      .clk(host_clk),
      .rst(host_rst),
      .d  (ack_core),
      .q  (ack_seen)
  );

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      host_ack <= 1'b0;
      host_rdata <= '0;
    end else if (ack_seen && req_held && !host_ack) begin
      host_ack <= 1'b1;
      host_rdata <= rdata_core;
    end else if (!ack_seen) begin
      host_ack <= 1'b0;
    end
  end

  // Core side
  sync_bit u_req_sync (
      .clk(core_clk),
      .rst(core_rst),
      .d  (req_held),
      .q  (req_seen)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      access <= 1'b0;
      busy <= 1'b0;
      ack_core <= 1'b0;
    end else begin
      access <= req_seen & ~busy & ~ack_core;
      if (req_seen && !busy && !ack_core) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      if (!req_seen) begin
        ack_core <= 1'b0;
      end else if (busy && access_done) begin
        ack_core <= 1'b1;
      end
    end
  end

  // Request and result words
  always_ff @(posedge core_clk) begin
    if (req_seen && !busy && !ack_core) begin
      access_write <= we_held;
      access_addr <= addr_held;
      access_wdata <= wdata_held;
    end
  end

  always_ff @(posedge core_clk) begin
    if (busy && access_done) begin
      rdata_core <= access_rdata;
    end
  end

endmodule
