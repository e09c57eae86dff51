// Testbench that checks mmse_cmac on random and extreme operands against wide integer arithmetic.
module lane_cmac_tb;

  localparam int OPS = 200000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        issue = 1'b0;
  logic [17:0] a_real;
  logic [17:0] a_imag;
  logic [17:0] b_real;
  logic [17:0] b_imag;
  logic        conjugate;
  logic        subtract;
  logic        init;
  logic [39:0] base_real;
  logic [39:0] base_imag;
  logic        base_carry_real;
  logic        base_carry_imag;
  logic [39:0] accumulator_real;
  logic [39:0] accumulator_imag;

  always #5 clk = ~clk;

  mmse_cmac cmac (
    .clk              (clk),
    .rst              (rst),
    .issue            (issue),
    .a_real           (a_real),
    .a_imag           (a_imag),
    .b_real           (b_real),
    .b_imag           (b_imag),
    .conjugate        (conjugate),
    .subtract         (subtract),
    .init             (init),
    .base_real        (base_real),
    .base_imag        (base_imag),
    .base_carry_real  (base_carry_real),
    .base_carry_imag  (base_carry_imag),
    .accumulator_real (accumulator_real),
    .accumulator_imag (accumulator_imag)
  );

  function automatic logic [17:0] operand();
    case ($urandom_range(7))
      0: operand = 18'h20000;
      1: operand = 18'h1FFFF;
      2: operand = 18'h00000;
      3: operand = 18'h3FFFF;
      default: operand = 18'($urandom);
    endcase
  endfunction

  // REFERENCE
  longint expected_real;
  longint expected_imag;
  longint want_real [$];
  longint want_imag [$];
  int     failures = 0;
  int     checked = 0;

  initial begin
    longint ar;
    longint ai;
    longint br;
    longint bi;
    longint pr;
    longint pi;
    longint start_real;
    longint start_imag;
    expected_real = 0;
    expected_imag = 0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int op = 0; op < OPS; op++) begin
      @(negedge clk);
      issue = $urandom_range(9) != 0;
      a_real = operand();
      a_imag = operand();
      b_real = operand();
      b_imag = operand();
      conjugate = 1'($urandom);
      subtract = 1'($urandom);
      init = $urandom_range(3) == 0;
      if (issue) begin
        ar = longint'($signed(a_real));
        ai = longint'($signed(a_imag));
        br = longint'($signed(b_real));
        bi = longint'($signed(b_imag));
        if (conjugate) begin
          ai = -ai;
        end
        pr = ar * br - ai * bi;
        pi = ar * bi + ai * br;
        if (subtract) begin
          pr = -pr;
          pi = -pi;
        end
      end
      // base values belong to the op issued in the cycle before
      @(posedge clk);
      #1;
      base_real = {$urandom, $urandom};
      base_imag = {$urandom, $urandom};
      base_carry_real = 1'($urandom);
      base_carry_imag = 1'($urandom);
      if (issue) begin
        if (init) begin
          start_real = longint'($signed(base_real)) + longint'(base_carry_real);
          start_imag = longint'($signed(base_imag)) + longint'(base_carry_imag);
        end else begin
          start_real = expected_real;
          start_imag = expected_imag;
        end
        expected_real = longint'($signed(40'(start_real + pr)));
        expected_imag = longint'($signed(40'(start_imag + pi)));
        want_real.push_back(expected_real);
        want_imag.push_back(expected_imag);
      end
      issue = 1'b0;
    end
    repeat (4) @(negedge clk);
    $display("cmac test: %0d ops checked, %0d failed", checked, failures);
    if (failures != 0 || checked == 0) begin
      $fatal(1, "FAIL cmac test");
    end
    $finish;
  end

  // CHECK
  // An op issued in cycle t is in the accumulator from cycle t+3.
  bit issued [4];

  always @(posedge clk) begin
    issued[3] <= issued[2];
    issued[2] <= issued[1];
    issued[1] <= issue && !rst;
  end

  always @(negedge clk) begin
    if (issued[3]) begin
      checked++;
      if (longint'($signed(accumulator_real)) != want_real[0] || longint'($signed(accumulator_imag)) != want_imag[0]) begin
        failures++;
        if (failures <= 5) begin
          $display("FAIL op %0d: %h %h, expected %h %h", checked, accumulator_real, accumulator_imag,
                   40'(want_real[0]), 40'(want_imag[0]));
        end
      end
      void'(want_real.pop_front());
      void'(want_imag.pop_front());
    end
  end

endmodule
