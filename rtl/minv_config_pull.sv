// Core side of the configuration pull
//
// On request we raise a level to the register file, wait for its acknowledge through a
// synchronizer, and capture the snapshot, which the register file holds stable until we drop the
// request. A new pull starts only once the acknowledge is low again and, after our own reset,
// once the hold-off below has run out.

module minv_config_pull
  import minv_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        pull,
  output logic                        pull_done,
  output logic                        config_request,
  input  logic                        config_acknowledge,
  input  logic                        snapshot_load_enable,
  input  logic [NOISE_VAR_WIDTH-1:0]  snapshot_noise_var,
  input  logic [TONE_COUNT_WIDTH-1:0] snapshot_tone_count,
  output logic                        load_enable,
  output logic [NOISE_VAR_WIDTH-1:0]  noise_var,
  output logic [TONE_COUNT_WIDTH-1:0] tone_count
);

  // A reset that cuts a pull leaves the register side free to answer it, up to two reg_clk
  // periods and three core_clk cycles after our request falls. We start no pull until that
  // answer must have arrived, so that it can never be taken for the next pull's.
  localparam int unsigned HOLD_OFF_CYCLES = 32;

  logic                    config_acknowledge_sync;
  logic                    start;
  logic                    capture;
  logic [5:0]              hold_off;

  minv_sync #(.WIDTH(1)) u_config_acknowledge_sync (
    .clk (clk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_sync)
  );

  always_comb begin
    start = pull & ~config_request & ~config_acknowledge_sync & (hold_off == '0);
    capture = config_request & config_acknowledge_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_request <= 1'b0;
      pull_done <= 1'b0;
    end else begin
      if (start) begin
        config_request <= 1'b1;
      end else if (capture) begin
        config_request <= 1'b0;
      end
      pull_done <= capture;
    end
  end

  // hold-off after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_off <= 6'(HOLD_OFF_CYCLES);
    end else if (hold_off != '0) begin
      hold_off <= hold_off - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      load_enable <= snapshot_load_enable;
      noise_var <= snapshot_noise_var;
      tone_count <= snapshot_tone_count;
    end
  end

endmodule
