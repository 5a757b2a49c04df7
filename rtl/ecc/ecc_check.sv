// Syndrome, decoding and single-error correction of one codeword
module ecc_check #(
  parameter int DATA_W = 128,
  parameter int R      = ecc_pkg::check_width(DATA_W),
  parameter int N      = DATA_W + R
) (
  input  logic [N-1:0] word,
  output logic [N-1:0] corrected,
  output logic [R-1:0] syndrome,
  output logic         single,
  output logic         uncorrectable
);

  localparam ecc_pkg::matrix_t H = ecc_pkg::matrix(DATA_W, R);

  logic [N-1:0] flip;

  for (genvar j = 0; j < R; j++) begin : g_syndrome
    assign syndrome[j] = ^(word & H[j][N-1:0]);
  end

  for (genvar p = 0; p < N; p++) begin : g_flip
    assign flip[p] = syndrome == R'(ecc_pkg::column(H, p));
  end

  assign corrected     = word ^ flip;
  assign single        = |flip;
  assign uncorrectable = |syndrome && !single;

endmodule
