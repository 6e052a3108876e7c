// Self-checking bench for sram_512x32
`timescale 1ns / 1ps

module sram_512x32_tb;

  localparam real HIGH_TIME = 8.138;
  localparam real LOW_TIME = 4.069;
  localparam int WORDS = 512;

  logic        clk;
  logic        test_enable;
  logic        select_n;
  logic        write_n;
  logic [3:0]  mask;
  logic [8:0]  addr;
  logic [31:0] wdata;
  logic [31:0] rdata;

  sram_512x32 dut (
      .clk        (clk),
      .test_enable(test_enable),
      .select_n   (select_n),
      .write_n    (write_n),
      .mask       (mask),
      .addr       (addr),
      .wdata      (wdata),
      .rdata      (rdata)
  );

  // Clock
  initial clk = 1'b0;

  always begin
    #(LOW_TIME) clk = 1'b1;
    #(HIGH_TIME) clk = 1'b0;
  end

  // Reference model and bench state
  logic [31:0] model[WORDS];
  int          order[WORDS];
  logic [31:0] random_state;
  int          seed = 1;
  logic        pending = 1'b0;
  logic [8:0]  pending_addr = 9'd0;
  logic [31:0] pending_word = 32'd0;
  int          reads_checked = 0;
  int          writes_issued = 0;
  string       run_name = "all";

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $fatal(1);
  endtask

  // Random numbers
  // A local xorshift generator gives the same sequence for a seed in every simulator.
  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [8:0] random_addr();
    return 9'(random_word());
  endfunction

  function automatic logic [3:0] random_mask();
    return 4'(random_word());
  endfunction

  function automatic logic random_bit();
    return 1'(random_word() >> 31);
  endfunction

  function automatic logic [31:0] byte_merge(input logic [31:0] old_word, input logic [3:0] byte_mask,
                                             input logic [31:0] data);
    logic [31:0] word = old_word;
    for (int b = 0; b < 4; b++) if (byte_mask[b]) word[8*b+:8] = data[8*b+:8];
    return word;
  endfunction

  task automatic check_read();
    if (!pending) return;
    if (rdata !== pending_word)
      fail($sformatf("%s: read of word %0d gave %h, expected %h at %0t", run_name, pending_addr, rdata,
                     pending_word, $realtime));
    reads_checked++;
  endtask

  // One cycle
  // Inputs are driven 1 ns after the previous rising edge. The read issued one edge earlier is
  // checked at this edge, before any register here takes its new value.
  task automatic step(input logic scan, input logic sel_n, input logic wr_n, input logic [3:0] byte_mask,
                      input logic [8:0] address, input logic [31:0] data);
    test_enable = scan;
    select_n = sel_n;
    write_n = wr_n;
    mask = byte_mask;
    addr = address;
    wdata = data;
    @(posedge clk);
    check_read();
    pending = 1'b0;
    if (scan) begin
      if (!wr_n) begin
        model[{1'b0, address[7:0]}] = byte_merge(model[{1'b0, address[7:0]}], byte_mask, data);
        model[{1'b1, address[7:0]}] = byte_merge(model[{1'b1, address[7:0]}], byte_mask, data);
        writes_issued++;
      end
    end else if (!sel_n) begin
      if (!wr_n) begin
        model[address] = byte_merge(model[address], byte_mask, data);
        writes_issued++;
      end else begin
        pending = 1'b1;
        pending_addr = address;
        pending_word = model[address];
      end
    end
    #1;
  endtask

  // Accesses
  task automatic write(input logic [8:0] address, input logic [3:0] byte_mask, input logic [31:0] data);
    step(1'b0, 1'b0, 1'b0, byte_mask, address, data);
  endtask

  task automatic read(input logic [8:0] address);
    step(1'b0, 1'b0, 1'b1, random_mask(), address, random_word());
  endtask

  task automatic idle();
    step(1'b0, 1'b1, random_bit(), random_mask(), random_addr(), random_word());
  endtask

  task automatic shift(input logic wr_n);
    step(1'b1, random_bit(), wr_n, random_mask(), random_addr(), random_word());
  endtask

  task automatic random_access();
    logic [8:0] address = random_addr();
    if (random_bit()) read(address);
    else write(address, random_mask(), random_word());
  endtask

  // Whole memory
  // Each word carries its own address in the top bits, so a word stored twice or read from the
  // wrong place never matches by chance.
  task automatic fill();
    for (int a = 0; a < WORDS; a++) write(9'(a), 4'hf, {9'(a), 23'(random_word())});
    idle();
  endtask

  task automatic shuffle_order();
    for (int i = 0; i < WORDS; i++) order[i] = i;
    for (int i = WORDS - 1; i > 0; i--) begin
      logic [8:0] j = 9'({1'b0, random_word()} % (i + 1));
      int held = order[i];
      order[i] = order[j];
      order[j] = held;
    end
  endtask

  task automatic check_all();
    shuffle_order();
    for (int i = 0; i < WORDS; i++) read(9'(order[i]));
    idle();
  endtask

  // Runs
  task automatic run_every_address();
    fill();
    for (int a = 0; a < WORDS; a++) read(9'(a));
    for (int a = WORDS - 1; a >= 0; a--) read(9'(a));
    check_all();
  endtask

  task automatic run_masks();
    logic [8:0] address;
    fill();

    // all masks on one word of each half
    for (int half = 0; half < 2; half++) begin
      address = {1'(half), 8'(random_word())};
      for (int m = 0; m < 16; m++) begin
        write(address, 4'(m), random_word());
        read(address);
        read(address ^ 9'h100);
      end
    end

    // all masks on scattered words
    for (int m = 0; m < 16; m++) begin
      for (int k = 0; k < 8; k++) begin
        address = {1'(k), 8'(random_word())};
        write(address, 4'(m), random_word());
        read(address);
      end
    end

    // masked writes back to back
    for (int k = 0; k < 32; k++) begin
      address = random_addr();
      repeat (3) write(address, random_mask(), random_word());
      read(address);
    end

    check_all();
  endtask

  task automatic run_cross();
    logic [7:0] pool[16];
    logic [7:0] low;
    logic       half;
    fill();

    // alternate halves every cycle
    // Low addresses come from a pool of 16 so that reads often land on words written shortly before.
    for (int i = 0; i < 16; i++) pool[i] = 8'(random_word());
    for (int i = 0; i < 800; i++) begin
      logic [8:0] address = {1'(i), pool[4'(random_word())]};
      if (random_bit()) read(address);
      else write(address, random_mask(), random_word());
    end

    // aliasing on one low address
    for (int i = 0; i < 64; i++) begin
      low  = 8'(random_word());
      half = random_bit();
      write({half, low}, 4'hf, random_word());
      read({~half, low});
      read({half, low});
      write({~half, low}, random_mask(), random_word());
      read({half, low});
      read({~half, low});
    end

    check_all();
  endtask

  task automatic run_other_half();
    logic [8:0] address;
    fill();
    for (int i = 0; i < 200; i++) begin
      address = random_addr();
      write(address, random_mask(), random_word());
      read(address ^ 9'h100);
      read(address);
      write(address, random_mask(), random_word());
      read({~address[8], 8'(random_word())});
      read(address);
    end
    check_all();
  endtask

  task automatic run_idle();
    fill();
    repeat (400) idle();
    check_all();

    // idle gaps between accesses
    for (int i = 0; i < 300; i++) begin
      random_access();
      repeat (1 + random_word() % 3) idle();
    end
    check_all();
  endtask

  // Reset with an access in flight
  // A core reset has no pin here, so it is select_n held high from the cycle after the access.
  // The other inputs take either cleared register values or anything at all.
  task automatic reset_cycle();
    if (random_bit()) step(1'b0, 1'b1, 1'b0, 4'h0, 9'd0, 32'd0);
    else idle();
  endtask

  task automatic run_reset();
    logic [8:0] address;
    fill();
    for (int i = 0; i < 150; i++) begin
      address = random_addr();
      if (random_bit()) begin
        read(address);
        repeat (1 + random_word() % 4) reset_cycle();
      end else begin
        write(address, random_mask(), random_word());
        repeat (1 + random_word() % 4) reset_cycle();
        read(address);
      end
    end
    check_all();
  endtask

  // Scan shift with an access in flight, then a write while shifting
  task automatic run_scan();
    logic [8:0] address;
    fill();

    // read in flight
    for (int i = 0; i < 30; i++) begin
      address = random_addr();
      read(address);
      repeat (3 + random_word() % 6) shift(1'b1);
      read(address);
    end

    // write in flight
    for (int i = 0; i < 30; i++) begin
      address = random_addr();
      write(address, random_mask(), random_word());
      repeat (3 + random_word() % 6) shift(1'b1);
      read(address);
      read(address ^ 9'h100);
    end
    check_all();

    // write while shifting
    // With the override on both macros are clocked, so the write lands on the same low address in
    // both halves whatever select_n and bit 8 say.
    step(1'b1, 1'b1, 1'b0, 4'hf, 9'h15a, 32'hc3a5_5a3c);
    read(9'h05a);
    read(9'h15a);
    step(1'b1, 1'b0, 1'b0, 4'h5, 9'h0a5, 32'h9669_0ff0);
    step(1'b1, 1'b1, 1'b1, 4'hf, 9'h1a5, 32'h0);
    read(9'h1a5);
    read(9'h0a5);
    if (model[9'h05a] !== 32'hc3a5_5a3c || model[9'h15a] !== 32'hc3a5_5a3c ||
        model[9'h0a5][7:0] !== 8'hf0 || model[9'h1a5][7:0] !== 8'hf0 ||
        model[9'h0a5][23:16] !== 8'h69 || model[9'h1a5][23:16] !== 8'h69)
      fail("scan: reference model did not take the shift writes in both halves");

    // normal accesses after the override falls
    repeat (300) random_access();
    check_all();
  endtask

  task automatic run_named(input string name);
    int reads_before = reads_checked;
    run_name = name;
    case (name)
      "every_address": run_every_address();
      "masks": run_masks();
      "cross": run_cross();
      "other_half": run_other_half();
      "idle": run_idle();
      "reset": run_reset();
      "scan": run_scan();
      default: fail($sformatf("no run named %s", name));
    endcase
    if (reads_checked == reads_before) fail($sformatf("%s: no read was checked", name));
    $display("run %s: %0d reads checked", name, reads_checked - reads_before);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", run_name));
    random_state = seed == 0 ? 32'd1 : 32'(seed);
    $timeformat(-9, 3, " ns", 0);
    repeat (4) idle();

    if (run_name == "all") begin
      run_named("every_address");
      run_named("masks");
      run_named("cross");
      run_named("other_half");
      run_named("idle");
      run_named("reset");
      run_named("scan");
    end else begin
      run_named(run_name);
    end

    $display("%0d reads checked, %0d writes issued", reads_checked, writes_issued);
    $display("BENCH PASS");
    $finish;
  end

  // Time-out
  initial begin
    #1ms;
    fail($sformatf("%s: time-out", run_name));
  end

endmodule
