// Four-state reset of the routed netlist: every reset alone and all together, from all-X
`timescale 1ns / 1ps

module reset_tb;

  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 40;

  logic clk_core = 1'b0;
  logic clk_dfe = 1'b0;
  logic clk_fb = 1'b0;
  logic clk_host = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_dfe_n = 1'b1;
  logic rst_fb_n = 1'b1;
  logic rst_host_n = 1'b1;

  wire        host_ack;
  wire [31:0] host_rdata;
  wire [15:0] dfe_gain;
  wire [5:0]  dfe_rf_step;
  wire [7:0]  scan_out;

  // Functional mode, quiet inputs
  clpc dut (
      .clk_core     (clk_core),
      .clk_dfe      (clk_dfe),
      .clk_fb       (clk_fb),
      .clk_host     (clk_host),
      .rst_core_n   (rst_core_n),
      .rst_dfe_n    (rst_dfe_n),
      .rst_fb_n     (rst_fb_n),
      .rst_host_n   (rst_host_n),
      .scan_mode    (1'b0),
      .scan_en      (1'b0),
      .scan_in      (8'd0),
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

  // Clocks
  // clk_core is high for 8.138 ns of its 12.207 ns, as the SDC times it, and clk_dfe follows
  // it by 0.1 ns on the 4:3 frame. clk_fb and clk_host run at unrelated phases.
  initial forever begin
    clk_core = 1'b1;
    #8.138 clk_core = 1'b0;
    #4.069;
  end
  initial begin
    #0.1;
    forever #8.138 clk_dfe = ~clk_dfe;
  end
  initial begin
    #3.7;
    forever #8.138 clk_fb = ~clk_fb;
  end
  initial begin
    #5.3;
    forever #12.5 clk_host = ~clk_host;
  end

  // Unknown outputs
  // Every control output is sampled each nanosecond once checking starts, and each sample
  // with an unknown bit counts against the phase in force.
  string phase = "start";
  bit checking = 1'b0;
  int unknown[string][string];
  realtime first_unknown[string];

  function automatic void count(string output_name, bit is_unknown);
    if (!is_unknown) return;
    if (!unknown.exists(phase) || !unknown[phase].exists(output_name)) begin
      unknown[phase][output_name] = 0;
      if (!first_unknown.exists(phase)) first_unknown[phase] = $realtime;
    end
    unknown[phase][output_name]++;
  endfunction

  initial forever begin
    #1;
    if (checking) begin
      count("host_ack", $isunknown(host_ack));
      count("host_rdata", $isunknown(host_rdata));
      count("dfe_gain", $isunknown(dfe_gain));
      count("dfe_rf_step", $isunknown(dfe_rf_step));
`ifdef STATE_FLOP
      // A register with no output of its own, such as a flag that only a read shows
      count(`"`STATE_FLOP`", $isunknown(dut.`STATE_FLOP.Q));
`endif
    end
  end

  function automatic string pad(string text);
    while (text.len() < 12) text = {text, " "};
    return text;
  endfunction

  task automatic wait_edges(string clock_name, int edges);
    repeat (edges) begin
      case (clock_name)
        "clk_core": @(posedge clk_core);
        "clk_dfe":  @(posedge clk_dfe);
        "clk_fb":   @(posedge clk_fb);
        default:    @(posedge clk_host);
      endcase
    end
    #1;
  endtask

  // One reset, or all four, held for RESET_CYCLES edges of its clock and released
  task automatic pulse(string name);
    realtime released;
    phase = name;
    case (name)
      "rst_core_n": rst_core_n = 1'b0;
      "rst_dfe_n":  rst_dfe_n = 1'b0;
      "rst_fb_n":   rst_fb_n = 1'b0;
      "rst_host_n": rst_host_n = 1'b0;
      default: {rst_core_n, rst_dfe_n, rst_fb_n, rst_host_n} = '0;
    endcase
    case (name)
      "rst_core_n": wait_edges("clk_core", RESET_CYCLES);
      "rst_dfe_n":  wait_edges("clk_dfe", RESET_CYCLES);
      "rst_fb_n":   wait_edges("clk_fb", RESET_CYCLES);
      default:      wait_edges("clk_host", RESET_CYCLES);
    endcase
    {rst_core_n, rst_dfe_n, rst_fb_n, rst_host_n} = '1;
    checking = 1'b1;
    released = $realtime;
    wait_edges("clk_host", SETTLE_CYCLES);
    $display("%s released at %9.3f ns, then  host_ack %b  host_rdata %h  dfe_gain %h  dfe_rf_step %h  scan_out %b",
             pad(name), released, host_ack, host_rdata, dfe_gain, dfe_rf_step, scan_out);
  endtask

  initial begin
    static string phases[$] = '{"all four", "rst_core_n", "rst_dfe_n", "rst_fb_n", "rst_host_n"};
    int failed;
    string name, output_name;

    // The netlist must start unknown, or the check proves nothing.
    wait_edges("clk_host", 4);
    $display("reset check: before any reset  host_ack %b  dfe_gain %h", host_ack, dfe_gain);
    if (!$isunknown({host_ack, host_rdata, dfe_gain, dfe_rf_step})) $fatal(1, "the outputs are known before any reset");

    foreach (phases[i]) pulse(phases[i]);

    // scan_out is left out: in functional mode it shows the last flop of each chain, and
    // most chains end on data registers that reset does not clear.
    failed = 0;
    $display("phase        unknown samples after release");
    foreach (phases[i]) begin
      name = phases[i];
      if (!unknown.exists(name)) begin
        $display("%s none", pad(name));
        continue;
      end
      failed++;
      void'(unknown[name].first(output_name));
      do begin
        $display("%s %s unknown in %0d samples, first at %.3f ns", pad(name), output_name, unknown[name][output_name],
                 first_unknown[name]);
      end while (unknown[name].next(output_name));
    end
    if (failed) $error("reset check FAILED: control outputs unknown after %0d of %0d resets", failed, phases.size());
    else $display("reset check PASSED: no control output unknown after any reset");
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "reset check did not finish");
  end

endmodule
