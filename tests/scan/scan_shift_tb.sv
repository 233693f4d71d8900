// Scan shift through every chain of the gate-level netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int FILL_MARGIN = 8;
  localparam real PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  minv dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .gram_valid (1'b0),
    .gram_ready (),
    .gram_data  (64'd0),
    .gram_sop   (1'b0),
    .gram_exp   (6'd0),
    .inv_valid  (),
    .inv_ready  (1'b0),
    .inv_data   (),
    .inv_sop    (),
    .inv_eop    (),
    .inv_exp    (),
    .csr_req    (1'b0),
    .csr_write  (1'b0),
    .csr_addr   (8'd0),
    .csr_wdata  (32'd0),
    .csr_ack    (),
    .csr_rdata  (),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  int marker_delay [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  logic [31:0] random_state [CHAINS];
  int longest;
  int fill;
  int total;
  int failures;

  function automatic logic [31:0] next_random(logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? 32'h0040_0007 : 32'h0);
  endfunction

  // Each pass fills the chains with zeros, then shifts in a single one as the marker and a random sequence
  task automatic shift_pass(input logic reset_level);
    core_rst_n = reset_level;
    reg_rst_n = reset_level;
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = 32'h1234_5678 + 32'(chain) * 32'h9e37_79b9;
      marker_delay[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    for (int cycle = 0; cycle < total; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle - length[chain];
        if (source >= 0) begin
          expected = sent[chain][source] ^ invert[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
        if (cycle >= fill && marker_delay[chain] < 0 && (scan_out[chain] ^ invert[chain][0]) === 1'b1) begin
          marker_delay[chain] = cycle - fill;
        end

        if (cycle < fill) begin
          sent[chain][cycle] = 1'b0;
        end else if (cycle == fill) begin
          sent[chain][cycle] = 1'b1;
        end else begin
          random_state[chain] = next_random(random_state[chain]);
          sent[chain][cycle] = random_state[chain][0];
        end
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD / 2 - 1);
      core_clk = 1'b1;
      reg_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      reg_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = mismatches[chain] == 0 && marker_delay[chain] == length[chain] && compared[chain] > 2 * length[chain];
      $display("SCAN resets %0d chain %0d length %0d inverting %0d marker after %0d cycles compared %0d mismatches %0d first at cycle %0d %s",
               reset_level, chain, length[chain], invert[chain], marker_delay[chain],
               compared[chain], mismatches[chain], first_mismatch[chain], good ? "PASS" : "FAIL");
      if (!good) begin
        failures++;
      end
    end
  endtask

  initial begin
    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no polarity for chain %0d", chain);
        $finish;
      end
      invert[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    fill = longest + FILL_MARGIN;
    total = fill + 1 + 2 * longest + 64;
    if (total > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Shift runs with the resets released and with them held, since test mode passes them straight in
    shift_pass(1'b1);
    shift_pass(1'b0);

    $display("SCAN %s: %0d chain checks failed, %0d cycles a pass", failures == 0 ? "PASS" : "FAIL", failures, total);
    $finish;
  end

endmodule
