// Unit testbench for qeq_divider against a wide-integer reference
module qeq_divider_tb;

  localparam int LATENCY = 12;
  localparam int RANDOM_PAIRS = 40000;
  localparam int SOLVER_PAIRS = 6000;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [63:0] dividend = '0;
  logic [63:0] divisor = '0;
  logic        done;
  logic [31:0] quotient;
  logic        divisor_error;

  int passed = 0;
  int failed = 0;
  int reported = 0;
  bit floor_reference = 1'b0;

  qeq_divider u_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .dividend      (dividend),
    .divisor       (divisor),
    .done          (done),
    .quotient      (quotient),
    .divisor_error (divisor_error)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Reference: {divisor_error, quotient}
  function automatic logic [32:0] reference(input logic signed [63:0] numerator,
                                            input logic signed [63:0] denominator);
    logic signed [159:0] wide_numerator;
    logic signed [159:0] wide_denominator;
    logic signed [159:0] wide_quotient;

    if (denominator <= 0) begin
      return {1'b1, 32'd0};
    end

    wide_numerator = 160'(numerator) <<< 24;
    wide_denominator = 160'(denominator);
    wide_quotient = wide_numerator / wide_denominator;

    // +floor_reference rounds toward minus infinity, to show that the bench fails
    if (floor_reference && wide_numerator < 0 && wide_quotient * wide_denominator != wide_numerator) begin
      wide_quotient = wide_quotient - 1;
    end

    if (wide_quotient > 160'sh7fff_ffff) begin
      return {1'b0, 32'h7fff_ffff};
    end
    if (wide_quotient < -160'sh8000_0000) begin
      return {1'b0, 32'h8000_0000};
    end
    return {1'b0, wide_quotient[31:0]};
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] random_magnitude();
    logic [63:0] value;
    value = random_word() >> $urandom_range(63, 0);
    if ($urandom_range(1, 0) == 1) begin
      value = -value;
    end
    return value;
  endfunction

  // Positive divisors, with one in sixteen zero or negative
  function automatic logic [63:0] random_divisor();
    if ($urandom_range(15, 0) == 0) begin
      return random_magnitude();
    end
    return random_word() >> $urandom_range(63, 1);
  endfunction

  task automatic report_failure(input string what, input logic [63:0] numerator,
                                input logic [63:0] denominator);
    if (reported < 20) begin
      $display("FAIL %s: dividend %h divisor %h quotient %h error %b", what, numerator,
               denominator, quotient, divisor_error);
    end
    reported++;
  endtask

  // One division. Inputs change at the falling edge and outputs are sampled
  // there too. The operands are scrambled after the start cycle, and the
  // previous result must hold for the whole latency.
  task automatic divide(input logic [63:0] numerator, input logic [63:0] denominator);
    logic [32:0] expected;
    logic [31:0] held_quotient;
    logic        held_error;
    bit          good;

    expected = reference(numerator, denominator);
    held_quotient = quotient;
    held_error = divisor_error;
    good = 1'b1;

    start = 1'b1;
    dividend = numerator;
    divisor = denominator;
    @(negedge clk);
    start = 1'b0;
    dividend = random_word();
    divisor = random_word();

    for (int cycle = 1; cycle < LATENCY; cycle++) begin
      if (done !== 1'b0) begin
        report_failure($sformatf("done in cycle %0d", cycle), numerator, denominator);
        good = 1'b0;
      end
      if (rst_n && (quotient !== held_quotient || divisor_error !== held_error)) begin
        report_failure($sformatf("result changed in cycle %0d", cycle), numerator, denominator);
        good = 1'b0;
      end
      @(negedge clk);
      dividend = random_word();
      divisor = random_word();
    end

    if (done !== 1'b1) begin
      report_failure("no done in cycle 12", numerator, denominator);
      good = 1'b0;
    end else if ({divisor_error, quotient} !== expected) begin
      report_failure($sformatf("expected %h error %b", expected[31:0], expected[32]),
                     numerator, denominator);
      good = 1'b0;
    end

    if (good) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  // Idle cycles after a result: done low, result held
  task automatic idle(input int cycles);
    logic [31:0] held_quotient;
    logic        held_error;

    held_quotient = quotient;
    held_error = divisor_error;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (done !== 1'b0 || quotient !== held_quotient || divisor_error !== held_error) begin
        report_failure("idle output changed", '0, '0);
        failed++;
      end
    end
  endtask

  // Operands from a target quotient, as alpha, beta and mu come out of CG
  task automatic divide_near(input real target, input int divisor_bits);
    logic [63:0] denominator;
    longint      numerator;

    denominator = (random_word() >> (64 - divisor_bits)) | 64'd1;
    numerator = longint'(real'(denominator) * target) + longint'($urandom_range(2047, 0)) - 64'sd1024;
    divide(numerator, denominator);
  endtask

  localparam logic [63:0] MAX_POSITIVE = 64'h7fff_ffff_ffff_ffff;
  localparam logic [63:0] MIN_NEGATIVE = 64'h8000_0000_0000_0000;
  localparam logic [63:0] ONE = 64'h0000_0001_0000_0000;

  initial begin
    if ($test$plusargs("floor_reference")) begin
      floor_reference = 1'b1;
    end

    // Reset
    repeat (16) @(negedge clk);
    if (done !== 1'b0) begin
      report_failure("done after reset", '0, '0);
      failed++;
    end
    rst_n = 1'b1;

    // Divisor zero or negative
    divide(ONE, 64'd0);
    divide(ONE, -64'sd1);
    divide(ONE, MIN_NEGATIVE);
    divide(MIN_NEGATIVE, -ONE);
    divide(64'd0, 64'd0);

    // Divisor one, maximum, dividend zero and extremes
    divide(64'd0, 64'd1);
    divide(64'd0, MAX_POSITIVE);
    divide(64'd1, 64'd1);
    divide(-64'sd1, 64'd1);
    divide(MAX_POSITIVE, 64'd1);
    divide(MIN_NEGATIVE, 64'd1);
    divide(MAX_POSITIVE, MAX_POSITIVE);
    divide(MIN_NEGATIVE, MAX_POSITIVE);
    divide(-MAX_POSITIVE, MAX_POSITIVE);
    divide(64'd1, MAX_POSITIVE);
    divide(-64'sd1, MAX_POSITIVE);
    divide(MAX_POSITIVE, 64'h4000_0000_0000_0000);
    divide(MIN_NEGATIVE, 64'h4000_0000_0000_0000);
    divide(MIN_NEGATIVE, 64'h7000_0000_0000_0000);
    divide(MIN_NEGATIVE, 64'h0000_0100_0000_0000);
    divide(MIN_NEGATIVE, 64'h0000_0100_0000_0001);

    // Exact and simple quotients
    divide(ONE, ONE);
    divide(-ONE, ONE);
    divide(64'h0000_0003_0000_0000, 64'h0000_0002_0000_0000);
    divide(64'h0000_0006_0000_0000, 64'h0000_0003_0000_0000);
    divide(-64'sh0000_0001_0000_0000, 64'h0000_0003_0000_0000);
    divide(64'h0000_0001_0000_0000, 64'h0000_0003_0000_0000);
    divide(64'd3, 64'd7);
    divide(-64'sd3, 64'd7);

    // Quotients at and just past the clamp bounds. With the divisor 2^24 the
    // quotient equals the dividend.
    divide(64'h0000_0000_7fff_ffff, 64'h0000_0000_0100_0000);
    divide(64'h0000_0000_8000_0000, 64'h0000_0000_0100_0000);
    divide(-64'sh0000_0000_8000_0000, 64'h0000_0000_0100_0000);
    divide(-64'sh0000_0000_8000_0001, 64'h0000_0000_0100_0000);
    divide(64'h0000_0000_7fff_ffff, 64'h0000_0000_0100_0001);
    divide(64'h0000_0000_8000_0000, 64'h0000_0000_00ff_ffff);
    divide(-64'sh0000_0000_8000_0000, 64'h0000_0000_00ff_ffff);
    divide(-64'sh0000_0000_8000_0000, 64'h0000_0000_0100_0001);
    divide(64'h007f_ffff_ff80_0000, 64'h0000_ffff_ffff_0000);
    divide(64'h0080_0000_0000_0000, 64'h0001_0000_0000_0000);
    divide(-64'sh0080_0000_0000_0000, 64'h0001_0000_0000_0000);
    divide(-64'sh0080_0000_0000_0001, 64'h0001_0000_0000_0000);

    // Every divisor shift, with dividends at the edges of their range
    for (int place = 0; place < 63; place++) begin
      divide(MAX_POSITIVE >> place, 64'd1 << place);
      divide($signed(MIN_NEGATIVE) >>> place, 64'd1 << place);
      divide(MAX_POSITIVE >> place, (64'd1 << (place + 1)) - 64'd1);
      divide(-(64'd1 << place), (64'd1 << place) | 64'd1);
      divide(64'h0000_0000_8000_0000 << place >> 7, 64'd1 << place);
    end

    // Back to back and with gaps
    for (int count = 0; count < 200; count++) begin
      idle($urandom_range(2, 0));
      divide(random_magnitude(), random_divisor());
    end

    // Reset in mid-division, then a start in the first cycle out of reset
    start = 1'b1;
    dividend = ONE;
    divisor = ONE;
    @(negedge clk);
    start = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    if (done !== 1'b0) begin
      report_failure("done in reset", '0, '0);
      failed++;
    end
    rst_n = 1'b1;
    divide(64'h0000_0005_0000_0000, 64'h0000_0002_0000_0000);
    idle(LATENCY + 2);

    // Values like alpha, beta and mu
    for (int count = 0; count < SOLVER_PAIRS; count++) begin
      case (count % 3)
        0: divide_near(0.01 + 9.99 * real'($urandom()) / 4294967296.0, 48);
        1: divide_near(real'($urandom()) / 4294967296.0, 40);
        default: divide_near(-20.0 + 40.0 * real'($urandom()) / 4294967296.0, 44);
      endcase
    end

    // Random magnitudes
    for (int count = 0; count < RANDOM_PAIRS; count++) begin
      if (count % 8 == 0) begin
        divide(random_word(), random_word());
      end else begin
        divide(random_magnitude(), random_divisor());
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
