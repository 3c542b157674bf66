// Radix-4 SRT divider for alpha, beta and mu, with a fixed latency of 12 cycles.
// We capture the operands, then shift the divisor left until its top bit is set and
// shift the dividend magnitude by the same amount, so the quotient bits always land in
// the same place. Eight cycles of two radix-4 digits each run on a carry-save remainder
// while the quotient builds up in on-the-fly form (Q and Q-1). The remainder sign then
// picks the truncated magnitude, and the last cycle restores the sign and clamps.
module qeq_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [63:0] dividend,
  input  logic [63:0] divisor,
  output logic        done,
  output logic [31:0] quotient,
  output logic        divisor_error
);

  localparam logic [3:0] STEP_IDLE = 4'd0;
  localparam logic [3:0] STEP_NORMALIZE = 4'd1;
  localparam logic [3:0] STEP_FIRST_DIGITS = 4'd2;
  localparam logic [3:0] STEP_LAST_DIGITS = 4'd9;
  localparam logic [3:0] STEP_REMAINDER_SIGN = 4'd10;
  localparam logic [3:0] STEP_RESULT = 4'd11;

  // Remainder bit i weighs 2^(i-71). The divisor fraction 0.1xxx spans bits
  // 70 to 8, and bits 7 to 0 keep the low dividend bits of a small divisor.
  localparam int REM_W = 72;

  logic [3:0] step;
  logic       load;
  logic       digit_step;

  logic                   dividend_negative;
  logic                   bad_divisor;
  logic                   overflow;
  logic [62:0]            divisor_fraction;
  logic [REM_W-1:0]       remainder_sum;
  logic [REM_W-1:0]       remainder_carry;
  logic [31:0]            quotient_value;
  logic [31:0]            quotient_minus_one;
  logic                   remainder_negative;

  // Sequencing
  assign load = start && (step == STEP_IDLE);
  assign digit_step = (step >= STEP_FIRST_DIGITS) && (step <= STEP_LAST_DIGITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      done <= 1'b0;
    end else begin
      done <= (step == STEP_RESULT);
      if (load) begin
        step <= STEP_NORMALIZE;
      end else if (step == STEP_RESULT) begin
        step <= STEP_IDLE;
      end else if (step != STEP_IDLE) begin
        step <= step + 4'd1;
      end
    end
  end

  // Normalization
  logic [5:0]       shift;
  logic [62:0]      divisor_shifted;
  logic [REM_W-1:0] dividend_shifted;
  logic             dividend_lost;
  logic             quotient_too_large;

  // The divisor is shifted by shift+1 overall. Its top bit is always zero for a
  // valid divisor, so the extra place is implied by reading it as 0.1xxx.
  qeq_leading_zero_count #(
    .WIDTH (64)
  ) u_divisor_zeros (
    .value ({divisor_fraction, 1'b1}),
    .count (shift)
  );

  assign divisor_shifted = divisor_fraction << shift;

  // The captured dividend is the one's complement of a negative value. We fill
  // with the sign as we shift and put the missing one into the carry vector.
  logic [REM_W-1:0] dividend_stage [7];
  logic             lost_stage [7];

  assign dividend_stage[6] = {{(REM_W-63){1'b0}}, remainder_sum[62:0]};
  assign lost_stage[6] = 1'b0;

  for (genvar level = 5; level >= 0; level--) begin : g_dividend_shift
    localparam int AMOUNT = 1 << level;
    assign dividend_stage[level] = shift[level]
                                 ? {dividend_stage[level+1][REM_W-1-AMOUNT:0], {AMOUNT{dividend_negative}}}
                                 : dividend_stage[level+1];
    assign lost_stage[level] = lost_stage[level+1]
                             | (shift[level] & (|dividend_stage[level+1][REM_W-1 -: AMOUNT]));
  end

  assign dividend_shifted = dividend_stage[0];
  assign dividend_lost = lost_stage[0];

  // A shifted dividend that reaches 2^-1 always clamps. Below that, comparing
  // its top four bits with the divisor's catches every quotient too large for
  // the digit loop's bound, and bit 31 of the result catches the rest.
  assign quotient_too_large = remainder_sum[69:66] > {1'b1, divisor_fraction[61:59]};

  // Digit selection on the 7-bit estimate of 4w, in sixteenths
  function automatic logic signed [2:0] select_digit(
    input logic [6:0] sum_top,
    input logic [6:0] carry_top,
    input logic [2:0] interval
  );
    logic signed [6:0] estimate;
    logic signed [6:0] two_from;
    logic signed [6:0] one_from;
    logic signed [6:0] zero_from;
    logic signed [6:0] minus_one_from;

    estimate = sum_top + carry_top;

    case (interval)
      3'd0: begin two_from = 7'sd12; one_from = 7'sd4; zero_from = -7'sd4; minus_one_from = -7'sd13; end
      3'd1: begin two_from = 7'sd14; one_from = 7'sd5; zero_from = -7'sd5; minus_one_from = -7'sd15; end
      3'd2: begin two_from = 7'sd15; one_from = 7'sd5; zero_from = -7'sd5; minus_one_from = -7'sd16; end
      3'd3: begin two_from = 7'sd17; one_from = 7'sd6; zero_from = -7'sd5; minus_one_from = -7'sd17; end
      3'd4: begin two_from = 7'sd19; one_from = 7'sd7; zero_from = -7'sd6; minus_one_from = -7'sd19; end
      3'd5: begin two_from = 7'sd20; one_from = 7'sd7; zero_from = -7'sd6; minus_one_from = -7'sd20; end
      3'd6: begin two_from = 7'sd22; one_from = 7'sd8; zero_from = -7'sd6; minus_one_from = -7'sd21; end
      default: begin two_from = 7'sd24; one_from = 7'sd9; zero_from = -7'sd7; minus_one_from = -7'sd23; end
    endcase

    if (estimate >= two_from) begin
      return 3'sd2;
    end else if (estimate >= one_from) begin
      return 3'sd1;
    end else if (estimate >= zero_from) begin
      return 3'sd0;
    end else if (estimate >= minus_one_from) begin
      return -3'sd1;
    end
    return -3'sd2;
  endfunction

  // One radix-4 step, w' = 4w - q*d
  function automatic logic [2*REM_W-1:0] digit_recurrence(
    input logic [REM_W-3:0] sum,
    input logic [REM_W-3:0] carry,
    input logic [62:0]      fraction,
    input logic signed [2:0] digit
  );
    logic [REM_W-1:0] shifted_sum;
    logic [REM_W-1:0] shifted_carry;
    logic [REM_W-1:0] multiple;
    logic [REM_W-1:0] next_sum;
    logic [REM_W-1:0] next_carry;
    logic             subtract;

    shifted_sum = {sum, 2'b00};
    shifted_carry = {carry, 2'b00};
    subtract = (digit > 0);

    case (digit)
      3'sd1, -3'sd1: multiple = {1'b0, fraction, 8'b0};
      3'sd2, -3'sd2: multiple = {fraction, 9'b0};
      default: multiple = '0;
    endcase
    multiple = multiple ^ {REM_W{subtract}};

    next_sum = shifted_sum ^ shifted_carry ^ multiple;
    next_carry = {(shifted_sum[REM_W-2:0] & shifted_carry[REM_W-2:0])
                | (shifted_sum[REM_W-2:0] & multiple[REM_W-2:0])
                | (shifted_carry[REM_W-2:0] & multiple[REM_W-2:0]), subtract};
    return {next_sum, next_carry};
  endfunction

  // Top seven bits of 4w - q*d, built from the eight bits below the top of w
  function automatic logic [13:0] trial_top(
    input logic [7:0]        sum,
    input logic [7:0]        carry,
    input logic [7:0]        fraction,
    input logic signed [2:0] digit
  );
    logic [7:0] multiple;
    logic [6:0] majority;
    logic [7:1] parity;

    case (digit)
      3'sd1, -3'sd1: multiple = {1'b0, fraction[7:1]};
      3'sd2, -3'sd2: multiple = fraction;
      default: multiple = '0;
    endcase
    multiple = multiple ^ {8{digit > 0}};

    parity = sum[7:1] ^ carry[7:1] ^ multiple[7:1];
    majority = (sum[6:0] & carry[6:0]) | (sum[6:0] & multiple[6:0]) | (carry[6:0] & multiple[6:0]);
    return {parity, majority};
  endfunction

  // On-the-fly conversion, two digits into Q and Q-1
  function automatic logic [63:0] append_digits(
    input logic [27:0]       value,
    input logic [27:0]       minus_one,
    input logic signed [2:0] first,
    input logic signed [2:0] second
  );
    logic [29:0] middle_value;
    logic [29:0] middle_minus_one;
    logic [31:0] next_value;
    logic [31:0] next_minus_one;

    middle_value = {(first >= 0) ? value : minus_one, first[1:0]};
    middle_minus_one = {(first > 0) ? value : minus_one, first[1:0] - 2'd1};
    next_value = {(second >= 0) ? middle_value : middle_minus_one, second[1:0]};
    next_minus_one = {(second > 0) ? middle_value : middle_minus_one, second[1:0] - 2'd1};
    return {next_value, next_minus_one};
  endfunction

  // Two digits a cycle
  logic signed [2:0]  first_digit;
  logic signed [2:0]  second_digit;
  logic signed [2:0]  second_choice [5];
  logic [13:0]        trial;
  // verilator lint_off UNUSEDSIGNAL
  logic [REM_W-1:0]   middle_sum;
  logic [REM_W-1:0]   middle_carry;
  // verilator lint_on UNUSEDSIGNAL
  logic [REM_W-1:0]   next_sum;
  logic [REM_W-1:0]   next_carry;
  logic [31:0]        next_value;
  logic [31:0]        next_minus_one;

  // The second digit is selected for all five first digits at once and then
  // picked, so the two selections run side by side instead of in series.
  always_comb begin
    first_digit = select_digit(remainder_sum[REM_W-1 -: 7], remainder_carry[REM_W-1 -: 7],
                               divisor_fraction[61:59]);

    for (int choice = 0; choice < 5; choice++) begin
      trial = trial_top(remainder_sum[REM_W-3 -: 8], remainder_carry[REM_W-3 -: 8],
                        divisor_fraction[62:55], 3'(choice - 2));
      second_choice[choice] = select_digit(trial[13:7], trial[6:0], divisor_fraction[61:59]);
    end

    case (first_digit)
      -3'sd2: second_digit = second_choice[0];
      -3'sd1: second_digit = second_choice[1];
      3'sd1: second_digit = second_choice[3];
      3'sd2: second_digit = second_choice[4];
      default: second_digit = second_choice[2];
    endcase

    {middle_sum, middle_carry} = digit_recurrence(remainder_sum[REM_W-3:0], remainder_carry[REM_W-3:0],
                                                  divisor_fraction, first_digit);
    {next_sum, next_carry} = digit_recurrence(middle_sum[REM_W-3:0], middle_carry[REM_W-3:0],
                                              divisor_fraction, second_digit);

    {next_value, next_minus_one} = append_digits(quotient_value[27:0], quotient_minus_one[27:0],
                                                 first_digit, second_digit);
  end

  // Remainder sign, a carry chain only
  logic carry_into_sign;
  logic [REM_W-1:0] low_total;

  assign low_total = {1'b0, remainder_sum[REM_W-2:0]} + {1'b0, remainder_carry[REM_W-2:0]};
  assign carry_into_sign = low_total[REM_W-1];

  // Datapath registers, no reset
  always_ff @(posedge clk) begin
    if (load) begin
      dividend_negative <= dividend[63];
      bad_divisor <= divisor[63] | ~|divisor;
      divisor_fraction <= divisor[62:0];
      remainder_sum <= {{(REM_W-63){1'b0}}, dividend[62:0] ^ {63{dividend[63]}}};
    end

    if (step == STEP_NORMALIZE) begin
      divisor_fraction <= divisor_shifted;
      remainder_sum <= dividend_shifted;
      remainder_carry <= {{(REM_W-1){1'b0}}, dividend_negative};
      overflow <= dividend_lost | (|dividend_shifted[REM_W-1:REM_W-2]);
    end

    if (step == STEP_FIRST_DIGITS) begin
      overflow <= overflow | quotient_too_large;
    end

    if (digit_step) begin
      remainder_sum <= next_sum;
      remainder_carry <= next_carry;
      quotient_value <= next_value;
      quotient_minus_one <= next_minus_one;
    end

    if (step == STEP_REMAINDER_SIGN) begin
      remainder_negative <= remainder_sum[REM_W-1] ^ remainder_carry[REM_W-1]
                          ^ carry_into_sign;
    end
  end

  // Sign fix-up and clamp
  logic [31:0] magnitude;
  logic        saturate;
  logic [31:0] result;

  always_comb begin
    magnitude = remainder_negative ? quotient_minus_one : quotient_value;
    saturate = overflow | magnitude[31];
    if (bad_divisor) begin
      result = '0;
    end else if (saturate) begin
      result = dividend_negative ? 32'h8000_0000 : 32'h7fff_ffff;
    end else if (dividend_negative) begin
      result = -magnitude;
    end else begin
      result = magnitude;
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_RESULT) begin
      quotient <= result;
      divisor_error <= bad_divisor;
    end
  end

endmodule
