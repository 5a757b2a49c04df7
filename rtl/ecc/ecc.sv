// ECC datapath: a store of words in flip-flops, each word LANES SECDED
// codewords side by side, with a scrubber. Every store access reads a word
// into the read stage, and the next cycle one checker per lane corrects it.
// The scrubber reads the word at its pointer whenever the host neither reads
// nor is about to write, so its write-back a cycle later never meets a host
// write and never carries a word that the host has just replaced.
module ecc #(
  parameter int DATA_W = 128,
  parameter int LANES  = 4,
  parameter int DEPTH  = 4,
  parameter int HOST_W = 8
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              host_valid,
  output logic              host_ready,
  input  logic [HOST_W-1:0] host_data,
  output logic              host_rvalid,
  output logic [HOST_W-1:0] host_rdata,

  input  logic              reg_valid,
  input  logic              reg_write,
  input  logic [3:0]        reg_data,
  output logic              reg_ready,
  output logic [3:0]        reg_rdata
);

  localparam int R      = ecc_pkg::check_width(DATA_W);
  localparam int N      = DATA_W + R;
  localparam int WORD_W = LANES * DATA_W;
  localparam int AW     = $clog2(DEPTH);
  localparam int LANE_W = $clog2(LANES);

  logic                  rst_sync_n;
  logic                  read_request, write_request, write_next;
  logic [AW-1:0]         address;
  logic [WORD_W-1:0]     write_data, return_data;
  logic [15:0]           position_a, position_b;
  logic [LANES*N-1:0]    flips;
  logic [N-1:0]          host_word [LANES];

  logic [N-1:0]          store [DEPTH][LANES];
  logic [N-1:0]          stage_word [LANES];
  logic                  stage_scrub, stage_host;
  logic [AW-1:0]         stage_address, scrub_address, read_address;
  logic [LANE_W-1:0]     first_lane;
  logic [N-1:0]          corrected [LANES];
  logic [R-1:0]          syndrome [LANES];
  logic [LANES-1:0]      single, uncorrectable, reported, in_error;
  logic                  scrub_read, writeback;
  logic [DEPTH-1:0]      known_bad;

  logic                  scrub_enable;
  logic [7:0]            scrub_gap, gap_count;
  logic [LANE_W:0]       scrub_corrected, scrub_uncorrectable;
  logic [LANE_W:0]       host_corrected, host_uncorrectable;
  logic                  pass_end;
  logic [AW+LANE_W-1:0]  error_address;
  logic [R-1:0]          error_syndrome;
  logic                  error_uncorrectable, error_held, error_release;

  ecc_reset_sync u_reset_sync (
    .clk,
    .rst_in_n  (rst_n),
    .rst_out_n (rst_sync_n)
  );

  ecc_host #(.WORD_W(WORD_W), .LANES(LANES), .HOST_W(HOST_W), .DEPTH(DEPTH), .AW(AW)) u_host (
    .clk,
    .rst_n         (rst_sync_n),
    .host_valid,
    .host_ready,
    .host_data,
    .host_rvalid,
    .host_rdata,
    .read_request,
    .write_request,
    .write_next,
    .address,
    .write_data,
    .position_a,
    .position_b,
    .read_busy     (stage_host),
    .return_load   (stage_host),
    .return_data,
    .return_status ({uncorrectable, single})
  );

  // host word: each lane encoded, with the asked-for bits inverted
  for (genvar q = 0; q < LANES * N; q++) begin : g_flip
    assign flips[q] = position_a == q || position_b == q;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_encode
    logic [R-1:0] check;
    ecc_encode #(.DATA_W(DATA_W), .R(R)) u_encode (
      .data  (write_data[l*DATA_W +: DATA_W]),
      .check
    );
    assign host_word[l] = {check, write_data[l*DATA_W +: DATA_W]} ^ flips[l*N +: N];
  end

  // Read port and read stage. The scrubber gives way to a host read, and
  // also to a host write in the cycle of its last beat and the cycle after,
  // so that its write-back never meets the write.
  assign scrub_read = scrub_enable && gap_count == 0 && !read_request && !write_next && !write_request;
  assign read_address = read_request ? address : scrub_address;

  always_ff @(posedge clk or negedge rst_sync_n)
    if (!rst_sync_n) begin
      for (int l = 0; l < LANES; l++) stage_word[l] <= '0;
      stage_scrub <= 1'b0;
      stage_host  <= 1'b0;
      stage_address <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) stage_word[l] <= store[read_address][l];
      stage_scrub   <= scrub_read;
      stage_host    <= read_request;
      stage_address <= read_address;
    end

  // scrub pointer and pace
  always_ff @(posedge clk or negedge rst_sync_n)
    if (!rst_sync_n) begin
      scrub_address <= '0;
      gap_count     <= '0;
    end else if (scrub_read) begin
      scrub_address <= scrub_address == AW'(DEPTH - 1) ? '0 : scrub_address + 1'b1;
      gap_count <= scrub_gap;
    end else if (gap_count != 0)
      gap_count <= gap_count - 1'b1;

  // checkers
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ecc_check #(.DATA_W(DATA_W), .R(R)) u_check (
      .word          (stage_word[l]),
      .corrected     (corrected[l]),
      .syndrome      (syndrome[l]),
      .single        (single[l]),
      .uncorrectable (uncorrectable[l])
    );
  end

  // write port
  assign writeback = stage_scrub;

  always_ff @(posedge clk or negedge rst_sync_n)
    if (!rst_sync_n) begin
      for (int a = 0; a < DEPTH; a++)
        for (int l = 0; l < LANES; l++)
          store[a][l] <= '0;
    end else
      for (int a = 0; a < DEPTH; a++)
        if (write_request ? address == AW'(a) : writeback && stage_address == AW'(a))
          for (int l = 0; l < LANES; l++)
            store[a][l] <= write_request ? host_word[l] : corrected[l];

  for (genvar l = 0; l < LANES; l++) begin : g_return
    assign return_data[l*DATA_W +: DATA_W] = corrected[l][DATA_W-1:0];
  end

  // A word's uncorrectable lanes change only when the host writes it, so the
  // scrubber reports them on the first pass after the write and not again.
  always_ff @(posedge clk or negedge rst_sync_n)
    if (!rst_sync_n)
      known_bad <= '0;
    else
      for (int a = 0; a < DEPTH; a++)
        if (write_request && address == AW'(a)) known_bad[a] <= 1'b0;
        else if (writeback && stage_address == AW'(a) && uncorrectable != 0) known_bad[a] <= 1'b1;

  // events for the counters, and the first word in error since the last clear
  assign reported = known_bad[stage_address] ? '0 : uncorrectable;
  assign in_error = single | reported;

  always_comb begin
    first_lane = '0;
    for (int l = LANES - 1; l >= 0; l--)
      if (in_error[l]) first_lane = LANE_W'(l);
  end

  always_ff @(posedge clk or negedge rst_sync_n)
    if (!rst_sync_n) begin
      scrub_corrected     <= '0;
      scrub_uncorrectable <= '0;
      host_corrected      <= '0;
      host_uncorrectable  <= '0;
      pass_end            <= 1'b0;
      error_address       <= '0;
      error_syndrome      <= '0;
      error_uncorrectable <= 1'b0;
      error_held          <= 1'b0;
    end else begin
      scrub_corrected     <= writeback ? ($bits(scrub_corrected))'($countones(single)) : '0;
      scrub_uncorrectable <= writeback ? ($bits(scrub_uncorrectable))'($countones(reported)) : '0;
      host_corrected      <= stage_host ? ($bits(host_corrected))'($countones(single)) : '0;
      host_uncorrectable  <= stage_host ? ($bits(host_uncorrectable))'($countones(uncorrectable)) : '0;
      pass_end            <= scrub_read && scrub_address == AW'(DEPTH - 1);
      if (writeback && in_error != 0 && (error_release || !error_held)) begin
        error_held          <= 1'b1;
        error_address       <= {stage_address, first_lane};
        error_syndrome      <= syndrome[first_lane];
        error_uncorrectable <= uncorrectable[first_lane];
      end else if (error_release)
        error_held <= 1'b0;
    end

  ecc_regs #(.AW(AW + LANE_W), .R(R), .LANE_W(LANE_W)) u_regs (
    .clk,
    .rst_n (rst_sync_n),
    .reg_valid,
    .reg_write,
    .reg_data,
    .reg_ready,
    .reg_rdata,
    .scrub_enable,
    .scrub_gap,
    .scrub_corrected,
    .scrub_uncorrectable,
    .host_corrected,
    .host_uncorrectable,
    .pass_end,
    .error_address,
    .error_syndrome,
    .error_uncorrectable,
    .error_held,
    .error_release
  );

endmodule
