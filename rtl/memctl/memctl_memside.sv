// Memory side on the muxed clock. Commands are taken from the command FIFO
// and sent as nibble frames on mem_data, with the command code on mem_cmd in
// the first beat. Read data comes back a fixed latency after each RD and is
// gathered into a line for the read data FIFO.
module memctl_memside #(
  parameter int BW    = 3,
  parameter int FN    = 2,
  parameter int ROWN  = 2,
  parameter int COLN  = 1,
  parameter int LINE  = 128,
  parameter int TAGW  = 8,
  parameter int RL    = 3,
  parameter int CW    = 3 + BW + 4*FN + LINE + TAGW
) (
  input  logic            clk,
  input  logic            mem_rst_n,

  input  logic            cmd_empty,
  input  logic [CW-1:0]   cmd_word,
  output logic            cmd_pop,

  output logic            read_push,
  output logic [TAGW+LINE-1:0] read_word,

  output logic [2:0]      mem_cmd,
  output logic [3:0]      mem_data,
  input  logic [3:0]      mem_rdata
);

  localparam logic [2:0] CMD_NOP = 3'd0, CMD_ACT = 3'd1, CMD_RD = 3'd2, CMD_WR = 3'd3;
  localparam int BEATS = LINE / 4;
  localparam int SN    = FN + BEATS;
  localparam int BC    = $clog2(SN + 2);
  localparam int DELAY = RL + 2;

  logic [2:0]      code;
  logic [BW-1:0]   bank;
  logic [4*FN-1:0] field;
  logic [LINE-1:0] line;
  logic [TAGW-1:0] tag;
  assign {tag, line, field, bank, code} = cmd_word;

  logic [4*SN-1:0] shift;
  logic [BC-1:0]   beats_left;
  logic [BC-1:0]   rd_wait;
  logic            read_ok, start;
  logic [BC-1:0]   frame_beats;
  logic [4*SN-1:0] frame;

  // The field nibbles go out high first, the write data low first.
  always_comb begin
    frame = '0;
    for (int i = 0; i < FN; i++)
      frame[4*i +: 4] = field[4*(FN-1-i) +: 4];
    case (code)
      CMD_ACT: begin
        frame_beats = BC'(ROWN);
        for (int i = 0; i < FN; i++)
          frame[4*i +: 4] = (i < ROWN) ? field[4*(ROWN-1-i) +: 4] : 4'd0;
      end
      CMD_RD: begin
        frame_beats = BC'(COLN);
        for (int i = 0; i < FN; i++)
          frame[4*i +: 4] = (i < COLN) ? field[4*(COLN-1-i) +: 4] : 4'd0;
      end
      CMD_WR: begin
        frame_beats = BC'(COLN + BEATS);
        for (int i = 0; i < FN; i++)
          frame[4*i +: 4] = (i < COLN) ? field[4*(COLN-1-i) +: 4] : 4'd0;
        for (int i = 0; i < BEATS; i++)
          frame[4*(COLN+i) +: 4] = line[4*i +: 4];
      end
      default:
        frame_beats = '0;
    endcase
  end

  assign read_ok = (code != CMD_RD) || (rd_wait == 0);
  assign start   = !cmd_empty && read_ok && (beats_left == 0);
  assign cmd_pop = start;

  // command frames
  always_ff @(posedge clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      mem_cmd    <= CMD_NOP;
      mem_data   <= '0;
      shift      <= '0;
      beats_left <= '0;
      rd_wait    <= '0;
    end else begin
      if (rd_wait != 0)
        rd_wait <= rd_wait - 1'b1;
      if (start) begin
        mem_cmd    <= code;
        mem_data   <= 4'(bank);
        shift      <= frame;
        beats_left <= frame_beats;
        if (code == CMD_RD)
          rd_wait <= BC'(BEATS - 1);
      end else begin
        mem_cmd  <= CMD_NOP;
        mem_data <= shift[3:0];
        shift    <= shift >> 4;
        if (beats_left != 0)
          beats_left <= beats_left - 1'b1;
      end
    end

  // read capture
  logic [DELAY-1:0] pending;
  logic [TAGW-1:0]  pending_tag, capture_tag;
  logic [3:0]       rdata_q;
  logic             capturing;
  logic [BC-1:0]    captured;
  logic [LINE-1:0]  gathered;

  always_ff @(posedge clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      pending     <= '0;
      pending_tag <= '0;
      capture_tag <= '0;
      rdata_q     <= '0;
      capturing   <= 1'b0;
      captured    <= '0;
      gathered    <= '0;
    end else begin
      rdata_q <= mem_rdata;
      pending <= {pending[DELAY-2:0], start && code == CMD_RD};
      if (start && code == CMD_RD)
        pending_tag <= tag;
      if (pending[DELAY-1]) begin
        capturing   <= 1'b1;
        captured    <= '0;
        capture_tag <= pending_tag;
      end else if (capturing) begin
        gathered <= {rdata_q, gathered[LINE-1:4]};
        captured <= captured + 1'b1;
        if (captured == BC'(BEATS - 1))
          capturing <= 1'b0;
      end
    end

  assign read_push = capturing && captured == BC'(BEATS - 1);
  assign read_word = {capture_tag, rdata_q, gathered[LINE-1:4]};

endmodule
