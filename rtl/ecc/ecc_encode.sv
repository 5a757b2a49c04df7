// Check bits of a data word
module ecc_encode #(
  parameter int DATA_W = 128,
  parameter int R      = ecc_pkg::check_width(DATA_W)
) (
  input  logic [DATA_W-1:0] data,
  output logic [R-1:0]      check
);

  localparam ecc_pkg::matrix_t H = ecc_pkg::matrix(DATA_W, R);

  for (genvar j = 0; j < R; j++) begin : g_row
    assign check[j] = ^(data & H[j][DATA_W-1:0]);
  end

endmodule
