// Generated cell models of the flops and clock gates against their data sheet function

`timescale 1ns/1ps

module cell_check_tb;

  localparam int SCAN_FLOPS = 9;
  localparam int PLAIN_FLOPS = 9;
  localparam int RESET_FLOPS = 3;
  localparam int GATES = 6;
  localparam int CYCLES = 2000;

  logic clk = 1'b0;
  logic data = 1'b0;
  logic scan_data = 1'b0;
  logic scan_enable = 1'b0;
  logic reset_n = 1'b1;
  logic set_n = 1'b1;
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  wire [SCAN_FLOPS-1:0] scan_qn;
  wire [PLAIN_FLOPS-1:0] plain_qn;
  wire [RESET_FLOPS-1:0] reset_qn;
  wire [GATES-1:0] gated;

  // Scan flops
  SDFHx1_ASAP7_75t_L  u_sdfh1_l  (.CLK(clk), .D(data), .SE(scan_enable), .SI(scan_data), .QN(scan_qn[0]));
  SDFHx2_ASAP7_75t_L  u_sdfh2_l  (.CLK(clk), .D(data), .SE(scan_enable), .SI(scan_data), .QN(scan_qn[1]));
  SDFHx3_ASAP7_75t_L  u_sdfh3_l  (.CLK(clk), .D(data), .SE(scan_enable), .SI(scan_data), .QN(scan_qn[2]));
  SDFHx1_ASAP7_75t_R  u_sdfh1_r  (.CLK(clk), .D(data), .SE(scan_enable), .SI(scan_data), .QN(scan_qn[3]));
  SDFHx2_ASAP7_75t_R  u_sdfh2_r  (.CLK(clk), .D(data), .SE(scan_enable), .SI(scan_data), .QN(scan_qn[4]));
  SDFHx3_ASAP7_75t_R  u_sdfh3_r  (.CLK(clk), .D(data), .SE(scan_enable), .SI(scan_data), .QN(scan_qn[5]));
  SDFHx1_ASAP7_75t_SL u_sdfh1_sl (.CLK(clk), .D(data), .SE(scan_enable), .SI(scan_data), .QN(scan_qn[6]));
  SDFHx2_ASAP7_75t_SL u_sdfh2_sl (.CLK(clk), .D(data), .SE(scan_enable), .SI(scan_data), .QN(scan_qn[7]));
  SDFHx3_ASAP7_75t_SL u_sdfh3_sl (.CLK(clk), .D(data), .SE(scan_enable), .SI(scan_data), .QN(scan_qn[8]));

  // Plain flops
  DFFHQNx1_ASAP7_75t_L  u_dffhqn1_l  (.CLK(clk), .D(data), .QN(plain_qn[0]));
  DFFHQNx2_ASAP7_75t_L  u_dffhqn2_l  (.CLK(clk), .D(data), .QN(plain_qn[1]));
  DFFHQNx3_ASAP7_75t_L  u_dffhqn3_l  (.CLK(clk), .D(data), .QN(plain_qn[2]));
  DFFHQNx1_ASAP7_75t_R  u_dffhqn1_r  (.CLK(clk), .D(data), .QN(plain_qn[3]));
  DFFHQNx2_ASAP7_75t_R  u_dffhqn2_r  (.CLK(clk), .D(data), .QN(plain_qn[4]));
  DFFHQNx3_ASAP7_75t_R  u_dffhqn3_r  (.CLK(clk), .D(data), .QN(plain_qn[5]));
  DFFHQNx1_ASAP7_75t_SL u_dffhqn1_sl (.CLK(clk), .D(data), .QN(plain_qn[6]));
  DFFHQNx2_ASAP7_75t_SL u_dffhqn2_sl (.CLK(clk), .D(data), .QN(plain_qn[7]));
  DFFHQNx3_ASAP7_75t_SL u_dffhqn3_sl (.CLK(clk), .D(data), .QN(plain_qn[8]));

  // Flops with asynchronous reset and set
  DFFASRHQNx1_ASAP7_75t_L  u_dffasr_l  (.CLK(clk), .D(data), .RESETN(reset_n), .SETN(set_n), .QN(reset_qn[0]));
  DFFASRHQNx1_ASAP7_75t_R  u_dffasr_r  (.CLK(clk), .D(data), .RESETN(reset_n), .SETN(set_n), .QN(reset_qn[1]));
  DFFASRHQNx1_ASAP7_75t_SL u_dffasr_sl (.CLK(clk), .D(data), .RESETN(reset_n), .SETN(set_n), .QN(reset_qn[2]));

  // Clock gates
  ICGx1_ASAP7_75t_L  u_icg1_l  (.CLK(clk), .ENA(gate_enable), .SE(gate_test), .GCLK(gated[0]));
  ICGx2_ASAP7_75t_L  u_icg2_l  (.CLK(clk), .ENA(gate_enable), .SE(gate_test), .GCLK(gated[1]));
  ICGx1_ASAP7_75t_R  u_icg1_r  (.CLK(clk), .ENA(gate_enable), .SE(gate_test), .GCLK(gated[2]));
  ICGx1_ASAP7_75t_SL u_icg1_sl (.CLK(clk), .ENA(gate_enable), .SE(gate_test), .GCLK(gated[3]));
  ICGx4DC_ASAP7_75t_L u_icg4dc_l (.CLK(clk), .ENA(gate_enable), .SE(gate_test), .GCLK(gated[4]));
  ICGx8DC_ASAP7_75t_R u_icg8dc_r (.CLK(clk), .ENA(gate_enable), .SE(gate_test), .GCLK(gated[5]));

  int errors = 0;
  logic expected_scan;
  logic expected_plain;
  logic expected_reset;
  logic open_gate;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected, input int cycle);
    if (got !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("CELLS mismatch %s cycle %0d: got %h expected %h", what, cycle, got, expected);
      end
    end
  endtask

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Inputs change while the clock is low, with the gate enable near the falling edge too
      data = 1'($urandom);
      scan_data = 1'($urandom);
      scan_enable = 1'($urandom);
      gate_enable = 1'($urandom);
      gate_test = 1'($urandom);
      reset_n = ($urandom % 8) != 0;
      set_n = 1'b1;
      open_gate = gate_enable | gate_test;
      #1;

      // Asynchronous reset acts at once, with the clock low
      if (!reset_n) begin
        check("DFFASRHQN reset", 32'(reset_qn), {RESET_FLOPS{1'b1}}, cycle);
      end
      check("ICG low", 32'(gated), '0, cycle);
      #4;
      clk = 1'b1;
      #1;

      // Rising edge
      expected_scan = ~(scan_enable ? scan_data : data);
      expected_plain = ~data;
      expected_reset = reset_n ? ~data : 1'b1;
      check("SDFH", 32'(scan_qn), {SCAN_FLOPS{expected_scan}}, cycle);
      check("DFFHQN", 32'(plain_qn), {PLAIN_FLOPS{expected_plain}}, cycle);
      check("DFFASRHQN", 32'(reset_qn), {RESET_FLOPS{expected_reset}}, cycle);
      check("ICG high", 32'(gated), {GATES{open_gate}}, cycle);

      // Enable changes while the clock is high must not reach the gated clock
      gate_enable = ~gate_enable;
      gate_test = 1'b0;
      #1;
      check("ICG held", 32'(gated), {GATES{open_gate}}, cycle);
      #3;
      clk = 1'b0;
    end

    // Set alone, then set and reset released in turn
    reset_n = 1'b1;
    set_n = 1'b0;
    #1;
    check("DFFASRHQN set", 32'(reset_qn), '0, CYCLES);
    set_n = 1'b1;
    #1;

    $display("CELLS %s: %0d mismatches in %0d cycles", errors == 0 ? "PASS" : "FAIL", errors, CYCLES);
    $finish;
  end

endmodule
