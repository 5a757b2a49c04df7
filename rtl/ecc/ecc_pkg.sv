// Parity-check matrix of the Hsiao SECDED code
package ecc_pkg;

  typedef logic [15:0][255:0] matrix_t;

  // Smallest number of check bits with enough odd-weight columns of weight three or more
  function automatic int check_width(input int data_width);
    int r;
    for (r = 4; (1 << (r - 1)) - r < data_width; r++) ;
    return r;
  endfunction

  // Row j of H, bit p: data bit i takes the i-th odd-weight value of weight
  // three or more, by weight and then by value; check bit j the unit column.
  function automatic matrix_t matrix(input int data_width, input int r);
    matrix_t h = '0;
    int      seen = 0;
    for (int weight = 3; weight <= r; weight += 2)
      for (int value = 0; value < (1 << r); value++)
        if ($countones(value) == weight && seen < data_width) begin
          for (int j = 0; j < r; j++) h[j][seen] = value[j];
          seen++;
        end
    for (int j = 0; j < r; j++) h[j][data_width + j] = 1'b1;
    return h;
  endfunction

  function automatic logic [15:0] column(input matrix_t h, input int p);
    logic [15:0] bits;
    for (int j = 0; j < 16; j++) bits[j] = h[j][p];
    return bits;
  endfunction

endpackage
