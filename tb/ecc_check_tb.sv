// Unit testbench of ecc_check: every syndrome, and every error of one to three bits
`timescale 1ns/1ps

module ecc_check_tb;

`ifdef ECC_SMALL
  localparam int DATA_W = 32;
`else
  localparam int DATA_W = 128;
`endif

  function automatic int check_bits(input int data_width);
    int r = 1;
    while ((1 << (r - 1)) - r < data_width) r++;
    return r;
  endfunction

  localparam int R = check_bits(DATA_W);
  localparam int N = DATA_W + R;

  typedef logic [N-1:0] code_t;

  logic [N-1:0] word, corrected;
  logic [R-1:0] syndrome;
  logic         single, uncorrectable;

  ecc_check #(.DATA_W(DATA_W)) dut (.*);

  int errors = 0;

  task automatic fail(input string what);
    $display("BENCH FAIL %s", what);
    errors++;
    if (errors > 5) $finish;
  endtask

  // reference code, built from the specification's rule
  logic [R-1:0] columns [N];

  function automatic logic [R-1:0] syndrome_of(input code_t code);
    logic [R-1:0] s = '0;
    for (int p = 0; p < N; p++)
      if (code[p]) s ^= columns[p];
    return s;
  endfunction

  function automatic code_t random_codeword();
    code_t code;
    for (int i = 0; i < N; i += 32) code[i +: 32] = $urandom;
    code[N-1:DATA_W] = '0;
    code[N-1:DATA_W] = syndrome_of(code);
    return code;
  endfunction

  // Applies codeword ^ error and checks the outcome against the decoding
  // table. Returns 0 for clean, 1 for a data column, 2 for a check column
  // and 3 for uncorrectable.
  task automatic apply(input code_t codeword, input code_t error, output int outcome);
    logic [R-1:0] s = syndrome_of(error);
    code_t        expected = codeword ^ error;
    int           column = -1;
    for (int p = 0; p < N; p++)
      if (columns[p] == s) column = p;
    if (s != 0 && column >= 0) expected[column] = !expected[column];
    word = codeword ^ error;
    #1;
    outcome = s == 0 ? 0 : column >= DATA_W ? 2 : column >= 0 ? 1 : 3;
    if (syndrome !== s) fail($sformatf("error %h: syndrome %h, expected %h", error, syndrome, s));
    if (corrected !== expected) fail($sformatf("error %h: corrected %h, expected %h", error, corrected, expected));
    if (single !== (outcome == 1 || outcome == 2)) fail($sformatf("error %h: single %b", error, single));
    if (uncorrectable !== (outcome == 3)) fail($sformatf("error %h: uncorrectable %b", error, uncorrectable));
  endtask

  initial begin
    int seen = 0, outcome;
    int triples [4];
    code_t base;
    for (int weight = 3; weight <= R && seen < DATA_W; weight += 2)
      for (int value = 0; value < (1 << R) && seen < DATA_W; value++)
        if ($countones(value) == weight) columns[seen++] = R'(value);
    for (int j = 0; j < R; j++) columns[DATA_W + j] = R'(1) << j;

    // every syndrome, as an error in the check bits
    for (int s = 0; s < (1 << R); s++) begin
      apply(random_codeword(), code_t'(s) << DATA_W, outcome);
      if ($countones(s) % 2 == 0 && s != 0 && outcome != 3) fail($sformatf("even syndrome %h not uncorrectable", s));
    end

    // every single and double error
    for (int p = 0; p < N; p++) begin
      base = random_codeword();
      apply(base, code_t'(1) << p, outcome);
      if (outcome != 1 + (p >= DATA_W)) fail($sformatf("single error at bit %0d gives outcome %0d", p, outcome));
      for (int q = p + 1; q < N; q++) begin
        apply(base, (code_t'(1) << p) | (code_t'(1) << q), outcome);
        if (outcome != 3) fail($sformatf("double error at bits %0d and %0d gives outcome %0d", p, q, outcome));
      end
    end

    // every triple error, counted by outcome
    triples = '{0, 0, 0, 0};
    for (int p = 0; p < N; p++) begin
      base = random_codeword();
      for (int q = p + 1; q < N; q++)
        for (int t = q + 1; t < N; t++) begin
          apply(base, (code_t'(1) << p) | (code_t'(1) << q) | (code_t'(1) << t), outcome);
          triples[outcome]++;
        end
    end
    if (triples[0] != 0) fail("a triple error gave a zero syndrome");
    $display("FIGURE triples %0d", triples[1] + triples[2] + triples[3]);
    $display("FIGURE triples_data_column %0d", triples[1]);
    $display("FIGURE triples_check_column %0d", triples[2]);
    $display("FIGURE triples_uncorrectable %0d", triples[3]);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
