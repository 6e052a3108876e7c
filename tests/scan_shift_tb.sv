// Shift of a pseudo-random pattern through every scan chain of the routed netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;

  logic        clk = 1'b0;
  logic [7:0]  scan_in = 'x;
  wire  [7:0]  scan_out;
  wire         host_ack;
  wire  [31:0] host_rdata;
  wire  [15:0] dfe_gain;
  wire  [5:0]  dfe_rf_step;

  // One tester clock on all four clock ports, resets off, shift on
  clpc dut (
      .clk_core     (clk),
      .clk_dfe      (clk),
      .clk_fb       (clk),
      .clk_host     (clk),
      .rst_core_n   (1'b1),
      .rst_dfe_n    (1'b1),
      .rst_fb_n     (1'b1),
      .rst_host_n   (1'b1),
      .scan_mode    (1'b1),
      .scan_en      (1'b1),
      .scan_in      (scan_in),
      .scan_out     (scan_out),
      .dfe_ref_valid(1'b0),
      .dfe_ref_i    (16'd0),
      .dfe_ref_q    (16'd0),
      .dfe_slot     (1'b0),
      .dfe_gain     (dfe_gain),
      .dfe_rf_step  (dfe_rf_step),
      .fb_valid     (1'b0),
      .fb_i         (12'd0),
      .fb_q         (12'd0),
      .host_req     (1'b0),
      .host_we      (1'b0),
      .host_addr    (8'd0),
      .host_wdata   (32'd0),
      .host_ack     (host_ack),
      .host_rdata   (host_rdata)
  );

  // SRAM models quiet
  defparam dut.\u_mem.u_ref_ram0.u_macro .VERBOSE = 0;
  defparam dut.\u_mem.u_ref_ram1.u_macro .VERBOSE = 0;
  defparam dut.\u_mem.u_ref_ram2.u_macro .VERBOSE = 0;
  defparam dut.\u_mem.u_ref_ram3.u_macro .VERBOSE = 0;
  defparam dut.\u_mem.u_cap_ram0.u_macro .VERBOSE = 0;
  defparam dut.\u_mem.u_cap_ram1.u_macro .VERBOSE = 0;
  defparam dut.\u_mem.u_cap_ram2.u_macro .VERBOSE = 0;
  defparam dut.\u_mem.u_cap_ram3.u_macro .VERBOSE = 0;

  always #(PERIOD / 2) clk = ~clk;

  int length[CHAINS];
  int expected[CHAINS];
  bit falling_head[CHAINS];

  // Chain lengths and head edges, as the chain report and the netlist give them
  // A chain that starts on falling-edge flops comes out one shift early, because its head
  // takes scan_in in the cycle where it is given, half a period ahead of the rising-edge
  // flops behind it. Lockup latches add no shift.
  task automatic read_chains();
    int head;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) $fatal(1, "no +length%0d", k);
      if (!$value$plusargs($sformatf("falling_head%0d=%%d", k), head)) $fatal(1, "no +falling_head%0d", k);
      falling_head[k] = head != 0;
      expected[k] = length[k] - int'(falling_head[k]);
    end
  endtask

  initial begin
    int longest, shifts, seed;
    bit sent[CHAINS][$];
    logic seen[CHAINS][$];
    int found[CHAINS];
    int errors[CHAINS];
    int failed;

    read_chains();
    longest = 0;
    foreach (length[k]) longest = length[k] > longest ? length[k] : longest;
    // Every flop is filled once and shifted out again, with a few bits to spare.
    shifts = 2 * longest + 16;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Shift: scan_in changes a quarter period after the rising edge and scan_out is read a
    // quarter period before the next one, as the tester does.
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(posedge clk);
      #(PERIOD / 4);
      for (int k = 0; k < CHAINS; k++) begin
        sent[k].push_back(1'($urandom));
        scan_in[k] = sent[k][cycle];
      end
      #(PERIOD / 2);
      for (int k = 0; k < CHAINS; k++) seen[k].push_back(scan_out[k]);
    end

    // Every flop starts unknown and scan_in is unknown until the first shift, so the first
    // known bit at scan_out is the first bit sent.
    failed = 0;
    $display("scan shift: %0d shifts at %.0f ns, seed %0d", shifts, PERIOD, seed);
    $display("chain  flops  head     shifts  found  bits  wrong");
    for (int k = 0; k < CHAINS; k++) begin
      found[k] = -1;
      for (int cycle = 0; cycle < shifts; cycle++) begin
        if (!$isunknown(seen[k][cycle])) begin
          found[k] = cycle;
          break;
        end
      end
      errors[k] = 0;
      if (found[k] != expected[k]) errors[k]++;
      for (int cycle = expected[k]; cycle < shifts; cycle++) begin
        if (seen[k][cycle] !== sent[k][cycle - expected[k]]) errors[k]++;
      end
      $display("%5d  %5d  %s  %6d  %5d  %4d  %5d", k, length[k], falling_head[k] ? "falling" : "rising ",
               expected[k], found[k], shifts - expected[k], errors[k]);
      if (errors[k]) failed++;
    end

    if (failed) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (errors[k] == 0) continue;
        for (int cycle = expected[k]; cycle < shifts; cycle++) begin
          if (seen[k][cycle] !== sent[k][cycle - expected[k]]) begin
            $display("chain %0d: first wrong bit at shift %0d, sent %b at shift %0d, read %b", k, cycle,
                     sent[k][cycle - expected[k]], cycle - expected[k], seen[k][cycle]);
            break;
          end
        end
      end
      $error("scan shift FAILED on %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan shift PASSED: every bit of every chain came out unchanged and in order");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 10000);
    $fatal(1, "scan shift did not finish");
  end

endmodule
