// One Horner step of a lane, acc = sat(c + rnd(f * acc, 3 + g)), as a two-cycle pipeline that takes
// a new evaluation every cycle. The first cycle forms radix-4 Booth partial products of the factor
// times each 17-bit half and reduces them, with the coefficient and the rounding constant, to a
// carry-save pair per half. The second cycle does the final adds, drops the three fraction bits
// and saturates. The coefficient of a higher order carries g more fraction bits than
// the next lower one, which the step drops along with the factor's three. A determinant is a 33-bit value carried as a signed high half in the real path
// and an unsigned low half in the imaginary path, and the second cycle joins the two halves.

module minv_horner_step
  import minv_pkg::*;
#(
  parameter int unsigned FRACTION_SHIFT = HORNER_FRACTION_BITS
) (
  input  logic        clk,

  input  logic        in_determinant,
  input  logic [2:0]  in_tone,
  input  logic [33:0] in_acc,
  input  logic [31:0] coefficient,
  input  logic [3:0]  node_offset,

  output logic        out_determinant,
  output logic [2:0]  out_tone,
  output logic [33:0] out_acc
);

  // Rows of up to 25 bits and three 3:2 levels, so 28 bits keep the carry-save pair exact
  localparam int unsigned PATH_WIDTH = 28;
  localparam int unsigned ROWS = 6;
  localparam int unsigned FACTOR_WIDTH = NODE_OFFSET_WIDTH + TONE_INDEX_WIDTH;
  localparam int unsigned DIGITS = (FACTOR_WIDTH + 1) / 2;

  // Booth rows of one half
  function automatic logic [ROWS-1:0][PATH_WIDTH-1:0] product_rows(
    input logic signed [LANE_HALF_WIDTH-1:0] multiplicand,
    input logic [FACTOR_WIDTH-1:0]           factor,
    input logic [PATH_WIDTH-1:0]             addend
  );
    logic [2*DIGITS:0]           factor_bits;
    logic [2:0]                  triple;
    logic signed [PATH_WIDTH-1:0] magnitude;
    logic [PATH_WIDTH-1:0]       negation_row;
    factor_bits = {{(2 * DIGITS - FACTOR_WIDTH){factor[FACTOR_WIDTH-1]}}, factor, 1'b0};
    negation_row = '0;
    for (int unsigned digit = 0; digit < DIGITS; digit++) begin
      triple = factor_bits[2*digit +: 3];
      magnitude = PATH_WIDTH'(multiplicand);
      if (triple == 3'b011 || triple == 3'b100) begin
        magnitude = magnitude <<< 1;
      end
      if (triple == 3'b000 || triple == 3'b111) begin
        magnitude = '0;
      end
      if (triple[2] && triple != 3'b111) begin
        magnitude = ~magnitude;
        negation_row[2*digit] = 1'b1;
      end
      product_rows[digit] = magnitude << (2 * digit);
    end
    product_rows[DIGITS] = negation_row;
    product_rows[DIGITS+1] = addend;
  endfunction

  // Cycle one: partial products and carry-save sums
  logic [FACTOR_WIDTH-1:0]          factor;
  logic [PATH_WIDTH-1:0]            real_addend;
  logic [PATH_WIDTH-1:0]            imaginary_addend;
  logic [ROWS-1:0][PATH_WIDTH-1:0]  real_rows;
  logic [ROWS-1:0][PATH_WIDTH-1:0]  imaginary_rows;
  logic [PATH_WIDTH-1:0]            real_sum_next;
  logic [PATH_WIDTH-1:0]            real_carry_next;
  logic [PATH_WIDTH-1:0]            imaginary_sum_next;
  logic [PATH_WIDTH-1:0]            imaginary_carry_next;

  assign factor = {node_offset, in_tone};

  // The coefficient enters as c * 2^s + 2^(s-1), so that the final shift by s rounds half up.
  // For the determinant, that addend is split at bit 16 between the two halves.
  localparam logic [FRACTION_SHIFT-1:0] ROUND_HALF = {1'b1, {(FRACTION_SHIFT - 1){1'b0}}};

  always_comb begin
    if (in_determinant) begin
      real_addend = PATH_WIDTH'($signed(coefficient[31:16-FRACTION_SHIFT]));
      imaginary_addend = PATH_WIDTH'({coefficient[15-FRACTION_SHIFT:0], ROUND_HALF});
    end else begin
      real_addend = PATH_WIDTH'($signed({coefficient[15:0], ROUND_HALF}));
      imaginary_addend = PATH_WIDTH'($signed({coefficient[31:16], ROUND_HALF}));
    end
  end

  assign real_rows = product_rows(in_acc[16:0], factor, real_addend);
  assign imaginary_rows = product_rows(in_acc[33:17], factor, imaginary_addend);

  minv_carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (PATH_WIDTH)
  ) u_real_tree (
    .rows  (real_rows),
    .sum   (real_sum_next),
    .carry (real_carry_next)
  );

  minv_carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (PATH_WIDTH)
  ) u_imaginary_tree (
    .rows  (imaginary_rows),
    .sum   (imaginary_sum_next),
    .carry (imaginary_carry_next)
  );

  // For the determinant the imaginary pair's bits 16 and up join the real pair already here, so
  // the second cycle only adds. Its carry out of bit 15 comes in the second cycle.
  logic [3:0][PATH_WIDTH-1:0] joined_rows;
  logic [PATH_WIDTH-1:0]      joined_sum_next;
  logic [PATH_WIDTH-1:0]      joined_carry_next;

  always_comb begin
    joined_rows[0] = real_sum_next;
    joined_rows[1] = real_carry_next;
    joined_rows[2] = '0;
    joined_rows[3] = '0;
    if (in_determinant) begin
      joined_rows[2] = PATH_WIDTH'($signed(imaginary_sum_next[PATH_WIDTH-1:16]));
      joined_rows[3] = PATH_WIDTH'($signed(imaginary_carry_next[PATH_WIDTH-1:16]));
    end
  end

  minv_carry_save_tree #(
    .ROWS  (4),
    .WIDTH (PATH_WIDTH)
  ) u_joined_tree (
    .rows  (joined_rows),
    .sum   (joined_sum_next),
    .carry (joined_carry_next)
  );

  logic                  middle_determinant;
  logic [2:0]            middle_tone;
  logic [PATH_WIDTH-1:0] joined_sum;
  logic [PATH_WIDTH-1:0] joined_carry;
  logic [PATH_WIDTH-1:0] imaginary_sum;
  logic [PATH_WIDTH-1:0] imaginary_carry;

  always_ff @(posedge clk) begin
    middle_determinant <= in_determinant;
    middle_tone <= in_tone;
    joined_sum <= joined_sum_next;
    joined_carry <= joined_carry_next;
    imaginary_sum <= imaginary_sum_next;
    imaginary_carry <= imaginary_carry_next;
  end

  // Cycle two: imaginary or low half
  logic [PATH_WIDTH-1:0] imaginary_total;
  logic                  low_carry;

  minv_prefix_adder #(
    .WIDTH (PATH_WIDTH)
  ) u_imaginary_adder (
    .a   (imaginary_sum),
    .b   (imaginary_carry),
    .sum (imaginary_total)
  );

  assign low_carry = imaginary_total[16] ^ imaginary_sum[16] ^ imaginary_carry[16];

  // Real or high half, bits 16 and up of the 33-bit sum for the determinant. The carry row's
  // bit 0 is always 0, so the low half's carry can go in there. We add both ways at once and let
  // the low half's carry pick one, because waiting for it behind the imaginary adder missed
  // 1 ns at SS after placement.
  logic [PATH_WIDTH-1:0] real_total_without_carry;
  logic [PATH_WIDTH-1:0] real_total_with_carry;
  logic [PATH_WIDTH-1:0] real_total;

  minv_prefix_adder #(
    .WIDTH (PATH_WIDTH)
  ) u_real_adder (
    .a   (joined_sum),
    .b   ({joined_carry[PATH_WIDTH-1:1], 1'b0}),
    .sum (real_total_without_carry)
  );

  minv_prefix_adder #(
    .WIDTH (PATH_WIDTH)
  ) u_real_carry_adder (
    .a   (joined_sum),
    .b   ({joined_carry[PATH_WIDTH-1:1], 1'b1}),
    .sum (real_total_with_carry)
  );

  assign real_total = middle_determinant & low_carry ? real_total_with_carry : real_total_without_carry;

  // Rounding and saturation
  localparam int unsigned SHIFTED_WIDTH = PATH_WIDTH - FRACTION_SHIFT;
  localparam logic signed [LANE_HALF_WIDTH-1:0] HALF_MAX = {1'b0, {(LANE_HALF_WIDTH - 1){1'b1}}};
  localparam logic signed [LANE_HALF_WIDTH-1:0] HALF_MIN = {1'b1, {(LANE_HALF_WIDTH - 1){1'b0}}};

  function automatic logic [LANE_HALF_WIDTH-1:0] saturate_half(input logic [PATH_WIDTH-1:0] total);
    logic [SHIFTED_WIDTH-1:0] shifted;
    shifted = total[PATH_WIDTH-1:FRACTION_SHIFT];
    if (shifted[SHIFTED_WIDTH-1:LANE_HALF_WIDTH-1] == '0
        || shifted[SHIFTED_WIDTH-1:LANE_HALF_WIDTH-1] == '1) begin
      saturate_half = shifted[LANE_HALF_WIDTH-1:0];
    end else if (shifted[SHIFTED_WIDTH-1]) begin
      saturate_half = HALF_MIN;
    end else begin
      saturate_half = HALF_MAX;
    end
  endfunction

  localparam int unsigned DETERMINANT_WIDTH = 2 * LANE_HALF_WIDTH - 1;
  localparam logic [DETERMINANT_WIDTH-1:0] DETERMINANT_MAX = {1'b0, {(DETERMINANT_WIDTH - 1){1'b1}}};
  localparam logic [DETERMINANT_WIDTH-1:0] DETERMINANT_MIN = {1'b1, {(DETERMINANT_WIDTH - 1){1'b0}}};
  localparam int unsigned JOINED_TOP = DETERMINANT_WIDTH + FRACTION_SHIFT - 16;

  logic [DETERMINANT_WIDTH-1:0] determinant_result;
  logic [33:0]                  acc_next;

  always_comb begin
    if (real_total[PATH_WIDTH-1:JOINED_TOP-1] == '0 || real_total[PATH_WIDTH-1:JOINED_TOP-1] == '1) begin
      determinant_result = {real_total[JOINED_TOP-1:0], imaginary_total[15:FRACTION_SHIFT]};
    end else if (real_total[PATH_WIDTH-1]) begin
      determinant_result = DETERMINANT_MIN;
    end else begin
      determinant_result = DETERMINANT_MAX;
    end
    if (middle_determinant) begin
      acc_next = {1'b0, determinant_result[15:0], determinant_result[32:16]};
    end else begin
      acc_next = {saturate_half(imaginary_total), saturate_half(real_total)};
    end
  end

  always_ff @(posedge clk) begin
    out_determinant <= middle_determinant;
    out_tone <= middle_tone;
    out_acc <= acc_next;
  end

endmodule
