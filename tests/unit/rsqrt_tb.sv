// Unit testbench of mmse_rsqrt against the expected results of model/rsqrt.py.
module rsqrt_tb #(
  parameter int LANES = 4
);

  localparam int LATENCY = 7;
  localparam int OPERANDS = 1 << 18;

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic [LANES-1:0]    req = '0;
  logic [LANES*18-1:0] operand = '0;
  logic [LANES-1:0]    grant;
  logic [LANES-1:0]    valid;
  logic [17:0]         mantissa;
  logic [4:0]          exponent;

  mmse_rsqrt #(.LANES(LANES)) unit (
    .clk(clk),
    .rst(rst),
    .req(req),
    .operand(operand),
    .grant(grant),
    .valid(valid),
    .mantissa(mantissa),
    .exponent(exponent)
  );

  always #1 clk = ~clk;

  // EXPECTED RESULTS
  logic [27:0] expected [0:OPERANDS-1];  // {mantissa[19:0], exponent[7:0]} per 18-bit operand
  string       expected_path;

  initial begin
    if (!$value$plusargs("expected=%s", expected_path)) begin
      $fatal(1, "FAIL no +expected=FILE given");
    end
    expected[OPERANDS-1] = '1;
    $readmemh(expected_path, expected);
    if (expected[OPERANDS-1] == '1) begin
      $fatal(1, "FAIL expected file %s is short or unreadable", expected_path);
    end
  end

  // SCOREBOARD
  logic [17:0]      due_operand [0:15] = '{default: '0};
  logic [LANES-1:0] due_lanes [0:15] = '{default: '0};
  int               cycle = 0;
  int               errors = 0;
  int               results = 0;
  int               grants_checked = 0;
  logic [LANES-1:0] priority_grant;

  always_comb begin
    priority_grant = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (req[l]) begin
        priority_grant = '0;
        priority_grant[l] = 1'b1;
      end
    end
  end

  function automatic void report_error(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  always @(posedge clk) begin
    automatic int slot = cycle % 16;
    automatic int future = (cycle + LATENCY) % 16;
    automatic logic [27:0] entry;
    automatic logic [17:0] granted_operand;

    // result due in this cycle
    if (valid !== due_lanes[slot]) begin
      report_error($sformatf("valid %b, expected %b", valid, due_lanes[slot]));
    end else if (|due_lanes[slot]) begin
      entry = expected[due_operand[slot]];
      results++;
      if (mantissa !== entry[25:8] || exponent !== entry[4:0]) begin
        report_error($sformatf("operand %05x gives %05x %0d, expected %05x %0d", due_operand[slot], mantissa,
                               $signed(exponent), entry[25:8], $signed(entry[4:0])));
      end
    end
    due_lanes[slot] <= '0;

    // grant in this cycle
    if (rst) begin
      if (grant !== '0) begin
        report_error($sformatf("grant %b in reset", grant));
      end
    end else begin
      grants_checked++;
      if (grant !== priority_grant) begin
        report_error($sformatf("req %b gives grant %b, expected %b", req, grant, priority_grant));
      end
    end
    granted_operand = '0;
    for (int l = 0; l < LANES; l++) begin
      if (grant[l]) begin
        granted_operand = operand[18*l +: 18];
      end
    end
    due_operand[future] <= granted_operand;
    due_lanes[future] <= grant;
    cycle <= cycle + 1;

    // reset drops every result in flight
    if (rst) begin
      for (int k = 0; k < 16; k++) begin
        due_lanes[k] <= '0;
      end
    end
  end

  // STIMULUS
  task automatic idle(int cycles);
    req = '0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic randomize_operands();
    for (int l = 0; l < LANES; l++) begin
      operand[18*l +: 18] = 18'($urandom);
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // every operand, one lane at a time, back to back
    for (int i = 0; i < OPERANDS; i++) begin
      randomize_operands();
      req = '0;
      req[i % LANES] = 1'b1;
      operand[18*(i % LANES) +: 18] = 18'(i);
      @(negedge clk);
    end
    idle(LATENCY + 2);

    // every request pattern, then random collisions with gaps
    for (int round = 0; round < 4; round++) begin
      for (int pattern = 0; pattern < (1 << LANES); pattern++) begin
        randomize_operands();
        req = LANES'(pattern);
        @(negedge clk);
      end
    end
    for (int i = 0; i < 20000; i++) begin
      randomize_operands();
      req = LANES'($urandom);
      @(negedge clk);
    end
    idle(LATENCY + 2);

    // reset with results in flight, then a request in the first cycle after it
    for (int i = 0; i < LATENCY - 2; i++) begin
      randomize_operands();
      req = LANES'($urandom) | LANES'(1);
      @(negedge clk);
    end
    rst = 1'b1;
    randomize_operands();
    req = '1;
    @(negedge clk);
    @(negedge clk);
    rst = 1'b0;
    randomize_operands();
    @(negedge clk);
    idle(LATENCY + 2);

    if (results < OPERANDS + 15000) begin
      report_error($sformatf("only %0d results checked", results));
    end
    if (errors == 0) begin
      $display("PASS rsqrt_tb LANES=%0d: %0d results, %0d grants checked, latency %0d", LANES, results,
               grants_checked, LATENCY);
      $finish;
    end else begin
      $fatal(1, "FAIL rsqrt_tb LANES=%0d: %0d errors in %0d results", LANES, errors, results);
    end
  end

endmodule
