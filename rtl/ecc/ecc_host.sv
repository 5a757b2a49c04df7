// Host port of the ECC datapath. A frame is a header byte, up to two 16-bit
// flip positions and the write data, each byte taking 8 / HOST_W beats, and
// a write goes to the store in the cycle after its last beat, which
// write_next announces. A read waits in read_waiting until the checker and
// the return are free, and holds off the next header meanwhile, so no frame
// overtakes it.
module ecc_host #(
  parameter int WORD_W = 512,
  parameter int LANES  = 4,
  parameter int HOST_W = 8,
  parameter int DEPTH  = 4,
  parameter int AW     = 3
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              host_valid,
  output logic              host_ready,
  input  logic [HOST_W-1:0] host_data,
  output logic              host_rvalid,
  output logic [HOST_W-1:0] host_rdata,

  output logic              read_request,
  output logic              write_request,
  output logic              write_next,
  output logic [AW-1:0]     address,
  output logic [WORD_W-1:0] write_data,
  output logic [15:0]       position_a,
  output logic [15:0]       position_b,
  input  logic              read_busy,
  input  logic              return_load,
  input  logic [WORD_W-1:0] return_data,
  input  logic [2*LANES-1:0] return_status
);

  localparam int FB = 8 / HOST_W;
  localparam int PB = 2 * FB;
  localparam int DB = WORD_W / HOST_W;
  localparam int SB = (2 * LANES + HOST_W - 1) / HOST_W;
  localparam int RB = SB + DB;

  typedef enum logic [1:0] {HEADER, FIRST, SECOND, DATA} field_t;

  field_t                      field;
  logic [$clog2(DB)-1:0]       beat;
  logic [15:0]                 partial, field_in;
  logic [1:0]                  operation;
  logic                        read_waiting, return_free, take, field_end;
  logic [WORD_W+SB*HOST_W-1:0] return_shift;
  logic [$clog2(RB+1)-1:0]     return_count;

  assign return_free  = !read_busy && return_count == 0;
  assign read_request = read_waiting && return_free;
  assign host_ready   = rst_n && !(field == HEADER && read_waiting && !return_free);
  assign take         = host_valid && host_ready;
  assign field_in     = 16'({partial, host_data});
  assign field_end    = beat == (field == HEADER ? FB : PB) - 1;
  assign write_next   = take && field == DATA && beat == DB - 1;

  // frames
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      field         <= HEADER;
      beat          <= '0;
      partial       <= '0;
      operation     <= '0;
      address       <= '0;
      position_a    <= '0;
      position_b    <= '0;
      write_data    <= '0;
      read_waiting  <= 1'b0;
      write_request <= 1'b0;
    end else begin
      write_request <= 1'b0;
      if (read_request) read_waiting <= 1'b0;
      if (take) begin
        partial <= field_in;
        beat    <= beat + 1'b1;
        case (field)
          HEADER:
            if (field_end) begin
              beat       <= '0;
              operation  <= field_in[7:6];
              address    <= AW'(field_in[5:0] % DEPTH);
              position_a <= 16'hffff;
              position_b <= 16'hffff;
              case (field_in[7:6])
                2'd0:    read_waiting <= 1'b1;
                2'd1:    field <= DATA;
                default: field <= FIRST;
              endcase
            end
          FIRST:
            if (field_end) begin
              beat       <= '0;
              position_a <= field_in;
              field      <= operation == 2'd3 ? SECOND : DATA;
            end
          SECOND:
            if (field_end) begin
              beat       <= '0;
              position_b <= field_in;
              field      <= DATA;
            end
          default: begin
            write_data <= {host_data, write_data[WORD_W-1:HOST_W]};
            if (beat == DB - 1) begin
              beat          <= '0;
              field         <= HEADER;
              write_request <= 1'b1;
            end
          end
        endcase
      end
    end

  // read return: status, then the data lowest beat first
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      return_shift <= '0;
      return_count <= '0;
    end else if (return_load) begin
      return_shift <= {return_data, (SB * HOST_W)'(return_status)};
      return_count <= RB;
    end else if (return_count != 0) begin
      return_shift <= return_shift >> HOST_W;
      return_count <= return_count - 1'b1;
    end

  assign host_rvalid = return_count != 0;
  assign host_rdata  = return_shift[HOST_W-1:0];

endmodule
