// Register port protocol checker
module clpc_host_check (
  input logic clk_host,
  input logic rst_host_n,
  input logic rst_core_n,
  input logic armed,
  input logic host_req,
  input logic host_we,
  input logic host_ack,
  input logic [31:0] host_rdata,
  output int errors,
  output int acks
);
  timeunit 1ns;
  timeprecision 1ps;

  logic ack_seen = 0;
  logic req_seen = 0;
  logic request_acked = 0;
  logic read_held = 0;
  logic [31:0] rdata_held = 0;

  initial begin
    errors = 0;
    acks = 0;
  end

  task automatic report(input string what);
    errors++;
    $display("BENCH FAIL host port: %s (at %0.1f ns)", what, $realtime);
  endtask

  // Inputs change 2 ns after the rising edge, so the falling edge sees settled pins
  always @(negedge clk_host) begin
    if (armed) begin
      if (!rst_host_n) begin
        if (host_ack !== 1'b0) report("host_ack not low during the host reset");
        if (host_rdata !== 32'd0) report("host_rdata not 0 during the host reset");
        ack_seen = 0;
        req_seen = 0;
        request_acked = 0;
        read_held = 0;
      end else begin
        if (host_ack === 1'b1 && !ack_seen) begin
          if (req_seen !== 1'b1) report("host_ack rose without host_req");
          if (request_acked) report("second host_ack for one request");
          if (!rst_core_n) report("host_ack rose while the core is in reset");
          request_acked = 1;
          acks++;
          read_held = (host_we === 1'b0);
          rdata_held = host_rdata;
        end else if (host_ack === 1'b1 && read_held && host_rdata !== rdata_held) begin
          report("host_rdata changed while host_ack is high");
        end
        if (host_ack === 1'b0 && ack_seen && host_req === 1'b1) report("host_ack fell before host_req");
        if (host_ack !== 1'b0 && host_ack !== 1'b1) report("host_ack unknown");
        if (host_req === 1'b0 && host_ack === 1'b0) request_acked = 0;
        if (host_ack === 1'b0) read_held = 0;
        ack_seen = (host_ack === 1'b1);
        req_seen = (host_req === 1'b1);
      end
    end
  end

endmodule
